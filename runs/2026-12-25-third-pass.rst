Third full pass: clean make signoff with the clock and hold ECO
===============================================================

The third pass is one ``make signoff`` in a fresh clone of main with an
empty ``build/`` (variant ``base``, eight threads). It was started at
commit c3216a2 and ran synthesis, floorplan, placement, the clock stage,
global and detailed routing from that commit. Its ECO stage stopped four
times on faults of the new stage (listed below), each fixed in
``flow/eco.tcl`` alone, and ``make signoff`` was started again in the same
clone after each fix; it took the routed database as it stood and ran the
ECO stage, finish, the hand-off views, sign-off and the own checks from
commit 2bef1b6. No input of the stages before the ECO changed between the
two commits. This first run's sign-off found three more faults (below).
A second run, in a fresh clone whose build folder held the first run's
results up to placement, ran ``make signoff`` from the clock stage on at
commits ff64014 (clock stage) and ae62f14 (ECO stage to own checks); its
results are in the last section, and they are the ones that the README
reports.

Flow
----

==========================  ==========  ================
stage                       wall time   peak memory
==========================  ==========  ================
synthesis                   2:32        0.8 GB
floorplan                   0:35        1.2 GB
global placement            3:28        2.2 GB
resize, detailed placement  2:16        1.6 GB
clock stage (with repair)   12:58       3.0 GB
global route (with repair)  11:44       3.7 GB
detailed route              42:42       34.7 GB
==========================  ==========  ================

The clock stage put one BUFx12 at each clock pin and aimed the root delay
at 350 ps of routed insertion, with the estimates' measured excess
subtracted (40 ps on the core root, 56 ps on the sample root)::

    [INFO FLW-0732] core_w: 12944 sinks, mean insertion 350.0 ps estimated, 310.0 ps expected routed
    [INFO FLW-0732] smp_w: 140 sinks, mean insertion 357.2 ps estimated, 301.2 ps expected routed
    [INFO FLW-0736] root delay target 350.0 ps expected routed
    ...
    [INFO FLW-0732] core_w: 12944 sinks, mean insertion 388.3 ps estimated, 348.3 ps expected routed
    [INFO FLW-0732] smp_w: 140 sinks, mean insertion 415.5 ps estimated, 359.5 ps expected routed

It added 3,049 hold buffers. The scan reorder cut the hops between leaf
clusters from 9,214 to 1,695. Global routing had no overflow; its repair
left setup at -22.8 ps on global-route parasitics (u_sched.window_location),
and detailed routing ended with 0 violations in 43 minutes.

Clock tree on the routed database
---------------------------------

Extracted before the ECO (``make clock-report`` on 5_3_fillcell.odb with
its own extraction), the roots met the insertion target and missed skew by
5.7 ps in both modes, with a few leaves 12 to 20 ps ahead of the rest::

    clock core_w  sinks  12932  mean  352.3 ps  min  306.0 ps  max  391.7 ps
    clock smp_w   sinks    138  mean  361.4 ps  min  334.7 ps  max  387.5 ps
    core and sample flops together: 13070  mean insertion 352.4 ps  skew 85.7 ps
    core and sample flops together: 13070  mean insertion 348.7 ps  skew 85.7 ps   (func_n)

The ECO stage's clock pass lifted the ten leaves whose earliest flop lay
more than 74 ps under the latest flop, each with one BUFx2 SLVT in front of
its leaf buffer (launch setup slack of their flops 327 ps or more), and
routed them with 0 violations. Extracted after it::

    clock core_w  sinks  12932  mean  352.4 ps  min  317.9 ps  max  391.7 ps
    clock smp_w   sinks    138  mean  361.4 ps  min  334.7 ps  max  387.5 ps
    core and sample flops together: 13070  mean insertion 352.5 ps  skew 73.8 ps
    core and sample flops together: 13070  mean insertion 348.8 ps  skew 73.8 ps   (func_n)

Faults of the ECO stage seen in this run
----------------------------------------

#. The first hold repair ended with one M2 short between a held 39-pin net
   and a hold buffer's net by the south pins; the stage failed on it, as it
   must, and ``make signoff`` stopped (commit 98c97ed adds a second route
   with the nets of a violation free).
#. The clock pass looked the lift buffer up by name, but ``insert_buffer``
   appends a number to the buffer's and the net's names (fixed in 24f1e31
   and 344d6bd).
#. The second route converted the first route's wires into held wires with
   the wire decoder, whose patch records (RECT) cannot be read from Tcl
   (fixed in 87a455b with the wire path iterator).
#. The same short came back, and releasing the held net for the second
   route gave DRT-0218 (guide not connected). Commit 2bef1b6 frees every
   signal net with M1 or M2 wires over a new or changed cell before the
   global route, whatever its pin count.
#. Sign-off then showed two faults of the stage itself, and one of the
   clock stage (next section), fixed in commits ae62f14 and ff64014 for
   the next run.

Sign-off
--------

``signoff run signoff/duc.toml -D variant=base -j 8 --record`` (from
``make signoff``) ended SIGNOFF FAIL: 16 checks passed (lock, size,
structure, design, grid, bench, coverage, crossings, parasitics, corners,
macros, constrained, exceptions, sdc, mutants, goals)::

    FAIL  rebuilt      2 of 8 items passed      views/ holds the second pass's Liberty models
    FAIL  placement    3 of 4 items passed      taps: 37.368 um (at most 30), 39 cells are too far
    FAIL  equiv        6 of 7 items passed      nothing fails under the pending row duc:equiv: remove the row
    FAIL  lvs          6 of 7 items passed      gds/wires: 14 wires, vias or pins of the database are missing from the GDS
    FAIL  electrical  19 of 20 items passed     nothing fails under the pending row duc:electrical
    FAIL  slack       63 of 64 items passed     nothing fails under the pending row duc:slack
    FAIL  clocks      21 of 22 items passed     nothing fails under the pending row duc:clocks
    FAIL  power        7 of 8 items passed      nothing fails under the pending row duc:power
    FAIL  rtl          6 of 7 items passed      nothing fails under the pending row duc:rtl
    FAIL  gatesim     16 of 17 items passed     nothing fails under the pending row duc:gatesim
    FAIL  ir           2 of 3 items passed      nothing fails under the pending row duc:ir
    FAIL  routing      5 of 19 items passed     Min_Area/M2: 29951, Corner_Spacing/M3: 4587, ...
    FAIL  drc          2 of 9 items passed      V1.M2.EN.2: 42080, M3.S.6: 2768, M2.S.6: 406, ...

Timing is met in every mode and corner: setup +2.9 ps (func_w, SS), +327.8
ps (func_n and shift, SS); hold +5.2 ps (shift, FF), +5.6 ps (func_w, FF),
+6.0 ps (func_n, FF) and +20.6 ps at SS. Power 97.7 mW in the workload
(macros 64.7 mW, clock 9.8 mW, leakage 2.4 mW), IR drop 0.83% (5.25 mV).
Placed cells 79,258, utilization 53.4% by sign-off's count.

The routing, drc and lvs failures have one cause: every ECO session
extracted parasitics in its own database and then saved it.
``extract_parasitics`` drops the router's patch records from every wire it
reads ("no wire has a patch", sign-off's note), so all min-area patches of
the block were lost, and it orders each wire into one path through its
segments, which the DEF writer gives one extension at each end, so 14
stub ends lost a few nm of M2 in the GDS. The placement failure comes from
the clock stage: its two loops that release the tree's locked cells also
released the taps and end caps, and global-route repair moved some of them
between rows. The pending rows of eight checks had nothing left under them.

The project's own checks on the same database all pass but the hand-off
read-back::

    CHECK insertion_func_w          352.5  350 +- 17.5    PASS
    CHECK skew_func_w                74.0  <= 80          PASS
    CHECK insertion_func_n          348.8  350 +- 17.5    PASS
    CHECK skew_func_n                74.0  <= 80          PASS
    CHECK shift_SS_hold_slack_ps 20.6 >=0 PASS
    CHECK shift_FF_hold_slack_ps 6.0 >=0 PASS
    CHECK utilization_final 53.1% <=65% PASS
    CHECK slvt_share 9.2% <=25% PASS
    SCAN SHIFT PASS
    RESET X PASS
    u_core_switch: shortest high pulse 406.9 ps, ..., limit 396.9 ps
    clock-switch-sim: PASS
    liberty read-back func_n FF: FAIL, 326 figures miss or differ by more than 5 ps (434 compared, 24 bounded by exceptions)

Before and after
----------------

=======================================  ====================  ====================  ====================
figure                                   first pass            second pass (v2)      third pass
=======================================  ====================  ====================  ====================
setup, worst of all modes (ps)           +7.7                  -3.2                  +2.9
hold, worst of all modes (ps)            -8.0                  -22.1                 +5.2
mean insertion W / N (ps)                448.0 / 481.2         314.0 / 310.5         352.5 / 348.8
skew W / N (ps)                          153.1 / 153.1         81.8 / 80.0           74.0 / 74.0
clock-pin slew at TT (ps)                264.8                 53.6                  passes
clock ports without a pin buffer         scan_in[0]            5                     0
rtl check                                1,564 unproved        1 differs             passes
equiv, gatesim                           pass                  fail (scan reorder)   pass
power (mW), IR drop                      94.5, 0.67%           not measured          97.7, 0.83%
hold buffers at the clock stage          8,631 (whole flow)    2,843                 3,049
placed cells                             .                     78,805                79,258
=======================================  ====================  ====================  ====================

Second run
----------

The clock stage now keeps the taps locked, and the ECO stage extracts in a
session of its own, so the saved database keeps the router's patches. The
clock stage gave the same tree (3,049 hold buffers, root delay to 348.3 and
359.5 ps expected routed); global-route repair ended at -22.8 ps on
estimates, and detailed routing with 0 violations. In the ECO stage the
clock pass lifted seven leaves (spread 84.7 ps before), the repair passes
added 94 (func_w), 4 (func_n) and 2 (shift) BUFx2, each route ended with 0
violations, and the report pass read::

    ECO before func_w slow: setup WNS 1.8 ps, 0 failing; hold WNS 20.3 ps, 0 failing, 0 under 6 ps
    ECO before func_w fast: setup WNS 229.2 ps, 0 failing; hold WNS 5.7 ps, 0 failing, 2 under 6 ps
    ECO before func_n fast: setup WNS 534.6 ps, 0 failing; hold WNS 6.0 ps, 0 failing, 0 under 6 ps
    ECO before shift fast: setup WNS 534.6 ps, 0 failing; hold WNS 6.0 ps, 0 failing, 0 under 6 ps

``make clock-report``, ``make shift-timing`` and ``make layout-checks`` on
its final database::

    CHECK insertion_func_w          351.7  350 +- 17.5    PASS
    CHECK skew_func_w                73.8  <= 80          PASS
    CHECK insertion_func_n          348.0  350 +- 17.5    PASS
    CHECK skew_func_n                73.8  <= 80          PASS
    CHECK shift_SS_hold_slack_ps 20.3 >=0 PASS
    CHECK shift_FF_hold_slack_ps 6.0 >=0 PASS
    CHECK utilization_final 53.1% <=65% PASS
    CHECK slvt_share 9.2% <=25% PASS

Sign-off (``signoff run signoff/duc.toml -D variant=base -j 8 --record``
from ``make signoff``) ended SIGNOFF FAIL: 26 checks passed, among them
placement, lvs, equiv, rtl, gatesim, power (97.7 mW), ir (0.83%), slack,
clocks and electrical::

    FAIL  routing      5 of 9 items passed      Corner_Spacing/M2: 21, Corner_Spacing/M3: 34, Lef58EolKeepOut/M3: 3, Lef58SpacingEndOfLine/M3: 1
    FAIL  drc          3 of 5 items passed      M2.S.6: 8, M3.S.6: 22 (corner-to-corner spacing)
    OPEN  rebuilt      2 of 8 items passed      views/ held the first run's models

Timing: setup +1.8 ps (func_w, SS) and +328.6 ps (func_n, shift); hold
+5.4 ps (shift, FF), +5.7 ps (func_w, FF), +6.0 ps (func_n, FF), +20.3 ps
at SS. The routing and drc markers lie where the ECO routed new or changed
nets beside nets that it held as fixed special wiring, most of them by the
south pins at y 5 to 9 um, where the hold buffers of the input ports went;
the router likely does not hold corner spacing and end-of-line rules to
special wiring. The full route before the ECO had 0 violations. The views
that this run wrote were then committed (967961f), and ``signoff run
--only rebuilt`` passed every view (8 of 9 items; the ninth asked to remove
the pending row, which is removed).

=======================================  ====================  ====================
figure                                   first run             second run
=======================================  ====================  ====================
setup, worst of all modes (ps)           +2.9                  +1.8
hold, worst of all modes (ps)            +5.2                  +5.4
mean insertion W / N (ps)                352.5 / 348.8         351.7 / 348.0
skew W / N (ps)                          74.0 / 74.0           73.8 / 73.8
sign-off checks passed                   16                    26
router-rule misses, deck markers         38,505, 45,290        59, 30
=======================================  ====================  ====================
