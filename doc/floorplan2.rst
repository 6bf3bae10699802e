Bernau-DUC release 2.0 floorplan and clock tree
===============================================

Release 2.0 adds the staging store, an eleventh fakeram7_2048x39, to the ten
macros of release 1.x (Bernau-DUC release 2.0: staging store). The
block keeps the floorplan of release 1.x (doc/floorplan.rst): one macro row
against the north core edge, a logic band below it over the full width, the
wide buses on the south edge, AHB-Lite and scan on the west edge, clocks and
resets at the north centre, and our own clock tree. This document gives
what changes with the eleventh macro and the larger outline. The scripts
that change are in ``duc2/flow/`` and ``duc2/scripts/``, and every other
script is read from ``flow/`` and ``scripts/``.

Outline
-------

The outline comes from release 2.0's synthesis at a starting utilization of
52%, counted as cell and macro area over the core area, as for release 1.x:

=====================================  ==============
item                                   area (um2)
=====================================  ==============
eleven macros, 20.33 by 166.6 um each  37,256.8
logic after synthesis (84,171 cells)   10,625.0
scan flops replacing plain flops       1,003.3
total at the floorplan                 48,885.1
=====================================  ==============

The scan figure is 13,763 flops at 0.0729 um2 each, the difference between
SDFHx1 and DFFHQNx1. At 52% the total asks for a core of 94,010 um2. We set
the height first, for an aspect of about 1.45, which stays clear of both
ends of the range of 1.2 to 1.5: 943 rows of 0.27 um, or 254.61 um. The
width is then 6,836 sites of 0.054 um, or 369.144 um, for a core of 93,988
um2 and an aspect of 1.450. The die adds the margin of 1.62 um of release
1.x on every side and measures 372.384 by 257.85 um (96,019 um2, aspect
1.444). The floorplan check measures 51.7% on the floorplan database,
where synthesis's buffers have been removed again.

The macros take 166.6 um of the height, so the logic band is 87.98 um high,
8.3 um more than in release 1.x. The plan's estimate of 378 by 259 um
counted 12,600 um2 of logic; the synthesis gives 11,628 um2 with the scan
flops. When the synthesized area moves by more than a point of utilization,
the width is recomputed the same way, and the floorplan check fails until
it is. The outline is set as ``DIE_AREA`` and ``CORE_AREA`` in
``duc2/flow/config.mk``.

Macro row
---------

Each half of the row starts in its core corner, neighbours whose pins face
each other share a 12 um channel, and neighbours back to back abut, as in
release 1.x. With eleven macros one half has six. The staging macro is the
sixth of the west half, beside u_tbuf1, with which it shares a channel. Its
bus side runs at a tenth of the core rate, but its copy into the transform
macros runs at the core rate, and from there the copy reaches u_tbuf0 and
u_tbuf1 within 55 um and u_tbuf2 across the centre gap.

===========  ======  ======  =========  ===================================
macro        pins    orient  band end   neighbour to the east
===========  ======  ======  =========  ===================================
u_obuf0_0    east    R180    clock      12 um channel
u_obuf0_1    west    MX      clock      abutting
u_obuf0_2    east    R180    clock      12 um channel
u_tbuf0      west    R0      read data  abutting
u_tbuf1      east    R180    clock      12 um channel
u_stage      west    R0      read data  centre gap
u_tbuf2      west    R0      read data  abutting
u_tbuf3      east    R180    clock      12 um channel
u_obuf1_0    west    MX      clock      abutting
u_obuf1_1    east    R180    clock      12 um channel
u_obuf1_2    west    MX      clock      core edge
===========  ======  ======  =========  ===================================

The west half is six macros and three channels, 158.08 um wide, the east
half five macros and two channels, 125.77 um wide, and the centre gap
between u_stage and u_tbuf2 is 85.29 um. Its middle, at x = 202.35 um,
carries the clock corridor and the clock and reset pins, 16.2 um east of the
die's centre. Only u_tbuf2 faces the gap now.

The master has its read data pins at its south end (0 to 68 um up its
pin edge), then its write data, and its address, control and clock pins at
its north end (141 to 165 um). A mirrored macro (MX, R180) turns its clock
end to the band, and one standing R0 its read data end. Release 1.x
mirrored all of them. In release 2.0's first pass u_tbuf0's read data ran
99 to 166 um up its channel, largely on Metal3, to the readout and the
engine 55 um east of the channel's mouth: up to 7 kOhm and 48.8 fF a net,
and setup missed by 60.8 ps once routed, while placement's estimate had it
at +41 ps on the same database. So u_tbuf0, u_stage and u_tbuf2 stand R0.
Their clock pins move to the north end, which suits u_stage and u_tbuf2,
whose clock pins were the earliest of the eleven (40 and 28 ps before the
flops' mean). A macro not mirrored has its pins at the same offsets from
its south edge, so these three stand 32 nm lower than the others, which
keeps their pins on the M4 tracks (``duc2/flow/setup.tcl``,
``macro_read_south``).

Keep-outs
---------

The channels and the clock corridor have the placement blockages of release
1.x (``duc2/flow/keepouts.tcl``): five channels over the full macro height,
and the corridor, 8 um wide, with 24 by 14 um at its top for the switches,
now in the middle of the narrower gap.

Accumulator regions
-------------------

Each accumulator reads and writes only its own three output macros. In
release 1.x they spread over about 150 um of the band, partly into the
centre gap, and release 1.0 tried a region for the flops of each under its
own macros, which stopped global placement with GPL-0307 (run record
Designed clock tree). In release 2.0's first placement without regions the
accumulators spread in the same way (u_accum0 over x = 29 to 188 um), and
the worst path of the block ran inside u_accum0, from a lane register to
``ram_wdata``: -432 ps before repair and -198 ps after it.

We tried the regions again and found why global placement stops. It adds
the area of every placement blockage to the fixed area of each region,
wherever the blockage lies. The channel and corridor blockages are 11,614
um2, so a region under three macros (6,426 um2) was left with less than no
free area, its density went negative and placement diverged (GPL-0307, and
GPL-0305 with other settings). Without blockages the same regions
converged. So for global placement alone (``duc2/flow/regions.tcl``, before
it):

* each accumulator gets an inclusive region, a strip 24 um high along the
  top of the band under its three output macros, 5 um clear of the core
  edge. Its members are the accumulator's flops and every cell whose loads
  are all members (the exclusive fan-in cones, found through the netlist,
  since flat synthesis leaves unit names on flops only): 1,420 flops and
  about 3,300 cells, 817 um2, half the strip.
* each keep-out becomes an exclusive region in place of its blockage, with
  one tap cell as its only member, because a region without members stops
  global placement (GPL-0304).

After global placement (``duc2/flow/place_global.tcl``) every region and
its tap cell goes again, and the keep-outs are soft blockages as in release
1.x, so that legalization, the clock tree and repair may put their cells
anywhere and repair's buffers may use the channels. Global placement leaves
a few hundred cells in the keep-outs and over the macros, near the read
data pins at their far end. These move down into the band below, spread
over its top 40 rows (1,333 cells in the run below). Left in place, the
legalizer put 178 logic cells into the channels up to 150 um above the band,
and with all of them in the band's top row it crowded the channel mouths.

The result after placement and its repair:

========================================  ==================  ===============
placement                                 func_w setup (SS)   logic cells in
                                                               the channels
========================================  ==================  ===============
no regions, blockages in placement        -198.3 ps           not counted
regions, keep-outs as regions             +0.1 ps             0
========================================  ==================  ===============

The regions are kept. The corridor, which the floorplan check does not
cover, still holds about 90 logic cells after placement, as it held about
110 in release 1.x.

Pins
----

The pin order is release 1.x's, read from ``flow/pin_order.tsv``: names,
edges and layers, in that sequence. ``duc2/flow/pins.tcl`` spreads each group
evenly over its stretch of the edge, and the pin placer snaps each pin to a
track. It writes the positions as placed into the results folder
(``pin_order.tsv``), and the layout check holds the final database to that
file and its order to ``flow/pin_order.tsv``.

===========  =====  ===============================================  ==========
edge         layer  stretch                                          pitch (um)
===========  =====  ===============================================  ==========
south        M5     ``tx_data[0..31]``, ``tx_valid``, ``tx_sync``:   2.09
                    2 um inside the core to the east edge of
                    u_obuf0_2
south        M5     subcarrier bus (69 pins): west edge of u_tbuf0   2.88
                    to east edge of u_tbuf3
south        M5     ``tx_data[32..63]``: west edge of u_obuf1_0 to   2.22
                    2 um inside the core
west         M4     AHB-Lite and scan (104 pins), beside the band,   0.81
                    2 um clear of its ends
north        M5     clocks and resets (8 pins), 2 um apart over the  2.00
                    middle of the centre gap
===========  =====  ===============================================  ==========

A top must take release 2.0's pin positions, since they move with the
outline, while the order stays.

Power grid
----------

The grid is release 1.x's (``flow/pdn.tcl``), on the new outline. Sign-off's
feed points (``signoff/duc2.power.toml``) are written from the final
database by ``duc2/scripts/power_sources.tcl``, where the top's assumed M8
straps cross the block's M7 straps.

Clock tree
----------

The clock structure is release 1.x's (doc/floorplan.rst, section Clock
tree), built by the same procedures on the new outline: the switches under
the clock pins at the top of the corridor, one trunk buffer, eight-way
nodes to 64 taps, the gate level, leaves of 16 registers and a buffer for
each macro clock pin, fed by the nearest tap. The staging macro's clock pin
is a core sink like the other ten. ``flow/cts_pre.tcl`` reads release
2.0's row geometry from ``FLOW_SETUP_TCL``, which ``duc2/flow/config.mk``
sets to ``duc2/flow/setup.tcl``. The root delay
loop of ``flow/cts_post.tcl`` aims at 350 ps routed with release 1.x's
estimate offsets (40 ps on the core root, 56 ps on the sample root).

The clock report (``make duc2-clock-report``, ``duc2/scripts/clock_report.tcl``)
measures insertion over the core and sample flops, and skew over those
flops and the eleven macro clock pins together, from the extracted final
database.

Flow
----

``make duc2-synth``, ``duc2-floorplan``, ``duc2-place``, ``duc2-cts``,
``duc2-grt``, ``duc2-route`` and ``duc2-final`` run release 1.x's stages
(``mk/flow.mk``) with ``FLOW_VARIANT=duc2``, ``duc2/flow/config.mk`` and the
sources of ``duc2/design.json``, into
``build/flow/results/asap7/duc/duc2``. Each list of a stage's inputs is
mapped so that a file under ``duc2/`` replaces the one of the same name,
and a stage reruns when the content of its inputs changes. ``make
duc2-ci-place`` runs the placement checks and ``duc2/scripts/check_floorplan.tcl``.
Every stage reads release 1.1's ``eco/switches.sdc`` beside release 1.x's
constraints, as sign-off does in every mode, because release 2.0 has
release 1.1's clock switches: the stages through
``duc2/constraints/flow.sdc``, the ECO passes and the mode reports through
``MODE_SDC_EXTRA``.

First full pass
---------------

The first pass ran the flow from synthesis to GDS on eight threads, with
release 2.0's RTL as of its first full synthesis. The routed block went to
finish as it was: the stage after routing ran only its report of each mode,
without release 1.x's clock, hold, mend and setup passes or their
whole-block route, which are left to closure. Timing at SS is setup of
func_w; func_n and shift keep over 329 ps in every stage.

=========  ========  ==========================================================
stage      time      result
=========  ========  ==========================================================
synthesis  4:33      84,171 cells, 47,881.8 um2 with the macros
floorplan  2:16      51.7% utilization, 76,362 cells
placement  11:05     73,634 cells; setup +0.1 ps (func_w), +330.0 ps (func_n),
                     +329.7 ps (shift); hold -8.4 ps at FF before the tree
clock      15:00     setup +5.1 ps, hold +10.0 ps (flow constraints, placement
tree                 parasitics)
global     15:27     no overflow; setup +5.3 ps, hold +10.0 ps after repair
route
detailed   79:50     0 violations after seven iterations, 34.5 GB at the peak
route
reports,   22:33     extracted: setup -60.8 ps in func_w, 31 endpoints; hold at
finish               FF +3.6 ps (func_w, func_n), -1.3 ps (shift)
=========  ========  ==========================================================

Every placement figure above is from ``make duc2-place`` (``modes.rpt``), with
placement parasitics and ideal clocks, 5% OCV and the setup uncertainty.
The routed misses start at the transform macros' read data: u_tbuf0's
``rd_out`` to ``u_sched.u_readout.ro_data`` (-60.8 ps) and to ``u_fft.in_re``
(-51.3 ps), where 240 ps of the macro's clock to output and about 150 um of
wire down the channel leave no room for the four-way select before the
first register.

The clock report on the extracted final database:

==========  ==============  =========================  ========================
mode        insertion (ps)  skew, flops and macros     u_stage clock pin
==========  ==============  =========================  ========================
func_w      342.9           83.1 ps                    -40.2 ps from the mean
func_n      336.7           84.9 ps                    -40.2 ps from the mean
==========  ==============  =========================  ========================

Insertion is within 350 ps +- 5% in both modes, and skew misses 80 ps by
3 to 5 ps, as in release 1.x before the clock pass of its ECO stage, which
took the skew from 84.7 to 73.8 ps there.

On the same database the scan shift through all eight chains, the
four-state reset, the clock switch sweep at SS and FF and the layout checks
pass (``make duc2-own-checks``). Shift timing with ``scan_en`` free misses
hold at FF by 0.1 ps on one scan hop, which the hold passes after routing
are there to repair. Sign-off itself was not run on this pass.

Second pass
-----------

The second pass (run record Release 2.0, second pass) stood u_tbuf0,
u_stage and u_tbuf2 R0 and ran release 1.x's ECO passes. u_tbuf0's read
data then met setup at SS with 114.7 ps once routed, against -30.9 ps in the
first pass, and the clock report on the extracted final database:

==========  ==============  =========================  ========================
mode        insertion (ps)  skew, flops and macros     u_stage clock pin
==========  ==============  =========================  ========================
func_w      347.8           71.1 ps                    +6.4 ps from the mean
func_n      341.7           71.1 ps                    +6.4 ps from the mean
==========  ==============  =========================  ========================

The ECO's clock pass found nothing to lift (the flops spread over 70.0 ps
against its aim of 74 ps). u_tbuf1's clock pin is now the earliest of the
eleven, 34.8 ps before the flops' mean, and the latest are u_obuf0_0's
(+20.1 ps).
