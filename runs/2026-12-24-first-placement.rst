First placement of the full RTL
===============================

The first run of the complete RTL through ``make place`` (commit 4476617 of
the flow, RTL as of commit bc377b7). It fixed the outline and showed that
the floorplan holds: global routing finds no overflow, and the worst paths
are long wires between units, not crowding.

Synthesis and outline
---------------------

Yosys (ORFS, SS libraries, LVT, RVT and SLVT, no adder map) gave::

    80180 4.41E+04 cells
    Chip area for module '\duc': 44068.712560
      of which used for sequential elements: 3825.733680 (8.68%)

Of the 80,180 cells, 8,947 are BUFx2 that ABC adds and global placement
removes again, 13,115 are flops and 10,766 (13.4%) are SLVT. The scan swap
adds 0.073 um2 to each of the 13,101 flops that enter the chains, so the
floorplan holds about 45,000 um2. The core of 349.218 by 246.24 um puts
that at 52.2%, as the floorplan check measured.

Placement
---------

Global placement took 332 s, repair 184 s and detailed placement 196 s on
six threads. The first attempt failed in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 122 instances:
    [ERROR DPL-0036] Detailed placement failed.

All 122 were buffers that timing-driven placement and repair had put on the
long nets from the macros' read data pins, inside the hard channel
blockages or over the macros, too far from a legal site. The blockages now
turn soft after global placement (``flow/place_global.tcl``), which the
legalizer lets the buffers use, and the second attempt placed every cell.
Two logic cells of the read path of u_obuf0_2 stand at the mouth of a
channel, which the floorplan check allows.

Results at SS with ideal clocks, before any timing repair:

======  ========  ==========  ========  ===========
mode    WNS (ps)  TNS (ps)    failing   hold at FF
======  ========  ==========  ========  ===========
func_w  -146.0    -5,141.7    132       -11.5
func_n  +475.0    0           0         -11.5
shift   +474.6    0           0         -11.5
======  ========  ==========  ========  ===========

The failing endpoints of mode W by unit::

    start -> end unit                  endpoints   worst ps  worst endpoint
    u_accum1 -> u_accum0                      35     -146.0  u_accum0.drain_data[12]$_DFF_P_/D
    u_accum1 -> u_accum1                      51     -142.2  u_accum1.g_lane[1].stored[3]$_SDFF_PP0_/D
    u_accum0 -> u_accum0                      27      -90.3  u_accum0.ram_wdata[17]$_SDFF_PN0_/D
    u_ctrl -> u_accum0                        19      -30.8  u_accum0.ram_wdata[33]$_SDFF_PN0_/D

The worst path starts at ``u_accum1.drain_macro[0]`` and ends in u_accum0:
flat synthesis found the drain's macro select equal in both accumulators
and kept one register for the two antennas. Its fanout then spans the
block, and the path is 360 ps of buffers. The placement picture shows the
consequence: antenna 1's accumulator is pulled west, and the band under
antenna 1's macros is nearly empty.

Congestion
----------

Global routing (M2 to M7, layer adjustment 0.25) found no overflow::

    Total          9328165        802215            8.60%             0 /  0 /  0
    RUDY: peak 0.23 of the M2 to M7 tracks, 0 of 3550 tiles above 0.50
    cells by Vt: LVT 17361, RVT 47866, SLVT 6563 (9.1% of 71790)

M2 and M3 carry most of the demand (17.6% and 16.1%), M7 almost none.

Checks
------

``flow/place_checks.tcl`` passed (no unconstrained endpoint under the flow's
constraints, no constraint that matches nothing in any mode, ten legal
macros, every supply pin connected, both supply nets in one piece).
``scripts/check_floorplan.tcl`` passed on this database and failed on a copy
with u_tbuf0 turned to R0 and two south pins swapped::

    FAIL: u_tbuf0.u_macro is R0, its pins face west only as MX
    FAIL: u_tbuf0.u_macro is not flush with the north core edge
    FAIL: no blockage over the channel at x 74.7 um
    FAIL: pin tx_data[4] is out of order on the south edge
    floorplan and scan check: 4 failures

The scan stitch made eight chains: one of 437 flops on the AHB root, six of
2,077 to 2,081 on the core root and one of 136 on the sample root.

Not checked here: timing after the clock tree, hold, the AHB root in the
functional modes (OpenSTA passes no clock through the AHB switch's gate
when scan_mode is held at 0, so the report leaves those registers untimed;
the flow's own mode times them).
