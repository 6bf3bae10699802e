First detailed route: macro pins off the M4 tracks
==================================================

The first database through the clock tree and global routing (commit
333796a) had no global-route overflow, but detailed routing stopped in its
first iteration after 6 minutes on 10 threads::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_tbuf3.u_macro/wd_in[9]
    ...
    [ERROR DRT-0255] Maze Route cannot find path of net net7348 in worker of routeBox ( 71820 87780 ) ( 75810 91770 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_tbuf2.rdata\[0\] in worker of routeBox ( 223440 247380 ) ( 227430 249480 ).
    Error: detail_route.tcl, 54 DRT-0255

DRT-0419 came for all 92 signal pins of each of the ten macros, and all 45
DRT-0255 failures lay in route boxes on a macro's pin edge (x = 71.8 to 75.8
um is the east edge of ``u_obuf0_2``, x = 223.4 to 227.4 um the west edge of
``u_tbuf2``).

Cause
-----

The macro's pins are 24 nm squares on M4 whose centres lie on the 48 nm M4
track grid in the master (``rd_out[0]`` at y = 0.060 um, the grid at 0.012 +
0.048k). Every macro in the row is flipped in y, by R180 or MX, so that its
clock end faces the logic band, and the row hung flush from the north core
edge at y = 247.860 um. A flipped pin then lies at 81.260 + 166.600 - 0.060
= 247.800 um, a quarter pitch (12 nm) off its track, and the router found
no access to it once its neighbours were routed.

Fix
---

The floorplan now lowers the row by the part of an M4 pitch that puts the
flipped pins back on their tracks, derived from the track grid and the
master's pin (flow/setup.tcl): the macros stand at y = 81.248 um, 12 nm below
the core edge. The floorplan check allows an offset of less than one M4
pitch. The flow was rerun from the floorplan (commit e664616).
