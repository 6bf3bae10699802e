Release 2.0, second pass
========================

The second pass of release 2.0 through synthesis, floorplan, placement,
clock tree, routing, the ECO stage with release 1.x's passes, and GDS, in
the project's build folder (variant ``duc2``) on eight threads. Its RTL has
the ring bound of 2,042 words (commit 3832e3d); its flow is that of commit
1a11cf4, whose changes each answer a miss of the first pass (run record
Release 2.0, first full pass). The ECO stage's setup pass aborted in the
timer; the rest of that stage ran by hand on the saved database with the
fix of commit 938f3f0, as described below.

What changed, and why
---------------------

=============================================  ==================================================
change                                         miss of the first pass it answers
=============================================  ==================================================
``RING_BOUND`` 1,536 to 2,042 words            six envelope splits of the schedule model
u_tbuf0, u_stage, u_tbuf2 stand R0, read data  u_tbuf0's read data, -60.8 ps at SS after routing
pins at the band's end of their channels
``eco/switches.sdc`` in every stage            the flow's ECO and reports read fewer constraints
                                               than sign-off
``SLEW_MARGIN`` 20 to 30                       24 pins up to 0.338 ns against 0.32 ns
release 1.x's ECO passes (clock, hold repair,  hold -0.9 ps at FF in shift; skew 83.1 ps
mend, whole-block route, setup)
=============================================  ==================================================

Placement's estimate against the routed extraction
--------------------------------------------------

On the first pass's final database, with its own tree, we timed the 729
worst endpoints at SS in func_w twice: with placement's wire estimate
(``estimate_parasitics -placement``, the platform's 32.3 ohm and 0.173 fF
a micron) and with sign-off's extraction. The estimate came out 3.2 ps
optimistic on average, but from 118.5 ps pessimistic to 98.6 ps optimistic
on single endpoints, and 94 ps optimistic on the read data of u_tbuf0:

===============================  =============  ===========  ================
estimate scaled (R, C)           mean (ps)      worst (ps)   read data (ps)
===============================  =============  ===========  ================
1.0, 1.0 (the flow's)            +3.2           +98.6        +94.0
1.0, 1.2                         -20.9          +66.0        +36.6
1.2, 1.2                         -27.9          +54.7        under 0
1.3, 1.3                         -44.0          +32.3        under 0
===============================  =============  ===========  ================

(estimate minus routed slack; positive is optimistic.) No single scale fits
both: one that covers the read data costs every other path 28 ps or more.
The error sat in the channel nets: u_tbuf0's ``rd_out[3]`` ran 162 um of
Metal3 and 59 um of Metal4, 7 kOhm and 48.8 fF once extracted, from a
macro whose model has no drive resistance, so the whole delay is the
wire's. The estimate is kept, and the wire is shortened instead. The read
data paths of each transform macro, placement's estimate against the routed
extraction (the flow's extraction in the ECO stage, before its passes; the
first pass's figures on its final database):

==========  =======================  ========================
macro       first pass, placed /     second pass, placed /
            routed (ps)              routed (ps)
==========  =======================  ========================
u_tbuf0     +41.1 / -30.9            +124.2 / +114.7
u_tbuf1     +111.8 / +87.2           +77.9 / +29.9
u_tbuf2     +262.9 / +253.0          +286.4 / +295.8
u_tbuf3     +281.3 / +275.4          +281.0 / +310.5
==========  =======================  ========================

u_tbuf1 keeps its read data at the far end and loses 48 ps between the
estimate and the route, still with 29.9 ps in hand.

Stages
------

==================================================  ===========  ========
stage                                               ended (UTC)  minutes
==================================================  ===========  ========
synthesis (83,971 cells)                            09:15        4
floorplan                                           09:21        2
placement and its reports                           09:39        18
clock tree                                          09:58        17
global route                                        10:18        19
detailed route (0 violations, 34.6 GB)              11:27        69
ECO: clock, hold repair and mend of each mode       12:29        50
ECO: whole-block route (0 violations, 32.4 GB)      13:57        71
ECO: setup pass (aborted; by hand after the fix)    14:13        5
ECO: report of each mode                            14:24        11
finish and GDS                                      14:34        9
hand-off views (six sessions of two threads)        14:42        8
sign-off (``-j 10``) and own checks beside it       15:25        43
==================================================  ===========  ========

The flow started at 09:10 UTC; the ECO stage started at 11:39, twelve
minutes after detailed routing ended, and the setup pass aborted at 14:03.
The stages add up to 4 hours 45 minutes, and with the views and sign-off to
5 hours 36 minutes, which leaves little room in the six hours that a clean
``make signoff`` of release 2.0 is to take (review case F5): the two
detailed routes (69 and 71 minutes on eight threads) are most of it.

Placement: setup at SS -3.5 ps in func_w (one endpoint, from the loader's
prefetch head to the scheduler's write data), +319.4 ps in func_n and
shift; hold -7.9 ps at FF before the tree; RUDY peak 0.35; 7.1% SLVT. The
clock tree stage ended at +5.2 ps setup and +9.8 ps hold (placement
parasitics), global route with no overflow (9.65% of the M2 to M7
resources) at +5.0 ps and +10.0 ps after repair. Detailed route took eight
iterations (25,242, 3,232, 2,279, 85, 8, 5, 5, 0 violations).

ECO stage
---------

The routed, extracted block before the ECO::

    ECO before func_w slow: setup WNS -20.6 ps, 38 failing; hold WNS 11.5 ps, 0 failing, 0 under 6 ps
    ECO before func_w fast: setup WNS 208.3 ps, 0 failing; hold WNS -3.1 ps, 2 failing, 35 under 6 ps
    ECO clock: 13183 flops, latency 314.7 to 384.7 ps, spread 70.0 ps, aim 74.0 ps

The setup misses start at the scheduler's wide control nets
(``u_sched.new_slot``, ``u_loader.prefetch_head``, ``u_sched.u_pair``) and
end in the scheduler and the loader; the worst ran through a BUFx10 with 95
loads (73.8 fF, 225 ps of slope at the far load), four RVT gates, and a
capture flop 33 ps earlier than its launch. Hold repair added 35 buffers in
func_w, 2 in func_n and 1 in shift; the mend passes found nothing under
2 ps; the whole-block route ended with no violation. The setup pass then
aborted in OpenSTA: it searched hold paths through each pin while it still
walked the setup paths of an earlier search, which the new search had
freed. With the pins collected first (commit 938f3f0), the pass and the
three reports ran by hand on the saved database, as the stage's loop would
have run them::

    ECO func_w: setup round 1, 86 paths under 2.0 ps, 222 cells swapped, worst setup 2.7 ps
    ECO after func_w slow: setup WNS 2.7 ps, 0 failing; hold WNS 24.5 ps, 0 failing, 0 under 6 ps
    ECO after func_w fast: setup WNS 208.8 ps, 0 failing; hold WNS 6.4 ps, 0 failing, 0 under 6 ps
    ECO before func_n fast: setup WNS 531.4 ps, 0 failing; hold WNS 6.4 ps, 0 failing, 0 under 6 ps
    ECO before shift fast: setup WNS 527.6 ps, 0 failing; hold WNS 6.4 ps, 0 failing, 0 under 6 ps

Sign-off
--------

``make duc2-power-sources``, ``make duc2-handoff`` and ``make
duc2-handoff-commit``, then ``signoff run signoff/duc2.toml -j 10 --record``
with ``make duc2-own-checks`` and ``make duc2-handoff-check`` beside it, on
the final database of 14:25 UTC. Sign-off's lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  bench        20 of 20 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  coverage     9 of 9 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  macros       7 of 7 items passed, 627 s
    PASS  parasitics   3 of 3 items passed, 741 s
    OPEN  electrical   16 of 19 items passed, 741 s
    PASS  corners      14 of 14 items passed, 746 s
    FAIL  slack        63 of 64 items passed, 746 s
    PASS  power        7 of 7 items passed, 1110 s
    PASS  constrained  26 of 26 items passed, 1512 s
    PASS  clocks       21 of 21 items passed, 1512 s
    PASS  exceptions   3 of 3 items passed, 1512 s
    PASS  sdc          34 of 34 items passed, 1512 s
    PASS  crossings    16 of 16 items passed, 1562 s
    PASS  ir           2 of 2 items passed, 1947 s
    FAIL  gatesim      22 of 24 items passed, 2131 s
    PASS  rtl          6 of 6 items passed, 2146 s
    PASS  routing      6 of 6 items passed, 2149 s
    PASS  mutants      2 of 2 items passed, 2513 s
    PASS  drc          3 of 3 items passed, 2552 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL duc2 (not signed off): 26 passed; failed: gatesim, slack; open: electrical; not applicable: frozen, antenna, levels, faults, record

The failing and open items::

    slack pending/* nothing fails under the pending row duc2:slack: remove the row
    gatesim synth/test=restart fails from seed1, seed3, ones: BENCH FAIL: sc_ready never stayed low for 64 sample periods in mid-load (at 62116.540 ns)
    gatesim final/test=restart fails from ones: (the same)
    electrical slew/func_w/SS 3 pins over; worst place6300/A 0.3322 ns (at most 0.32), _124834_/A1 0.3297 ns (at most 0.32)

(and the same slew item in func_n and shift). Every timing item passed:
setup +2.7 ps at SS in func_w, +258.9 ps in func_n, +252.9 ps in shift;
hold +6.4 ps at FF, +13.8 ps at TT and +24.5 ps at SS in every mode. The
slack check failed only on the row duc2:slack of the first pass, which has
since left signoff/pending. The restart run, whose check of the ring's fill
at the stop came with the bound of 2,042 words, fails on the netlists for
some initial values, while every run passes on the RTL; the three slew
pins are one net, whose INVx1 stands in the centre gap 70 um from two of
its loads. Both stand in signoff/pending. Sign-off's figures (runs/signoff.csv,
duc2): power 104.9 mW in the workload (macros 71.2 mW, clock 9.3 mW,
leakage 2.5 mW), IR drop 1.07% (6.76 mV), 78,482 placed cells, utilization
52.6% by its count, 571,737 um of wire, no router violation and no deck
marker beyond a stock block's rules; the outline goal (95,000 to 97,000
um²) passed at 96,019 um².

The worst setup path at SS in func_w, from sign-off's report (ns; the clock
paths shortened)::

    Startpoint: u_core_reset.rst_n$_DFF_PN0_
    Endpoint: u_sched.slot_layout[21]$_DFFE_PN_
       0.3810 ^ u_core_reset.rst_n$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
       0.4685 v u_core_reset.rst_n$_DFF_PN0_/QN
       0.8440 ^ load_slew10291/Y (BUFx16f_ASAP7_75t_R)      82 loads
       0.9535 v place4970/Y (BUFx10_ASAP7_75t_L)            29 loads
       1.1023 ^ u_sched.slot_layout[21]$_DFFE_PN_/D
       1.1180 ^ u_sched.slot_layout[21]$_DFFE_PN_/CLK (capture edge 0.8138)
       1.1050   data required time
       0.0027   slack (MET)

The core reset's synchronized release fans out through a tree of buffers to
the scheduler's slot registers, whose clock comes 37 ps earlier than the
reset flop's. The worst hold path at FF (the same in every mode)::

    Startpoint: u_fft.u_s2.delay_re[1][9]$_DFF_P_
    Endpoint: u_fft.u_s2.delay_re[2][9]$_DFF_P_
       0.2395 ^ u_fft.u_s2.delay_re[1][9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.2715 ^ u_fft.u_s2.delay_re[1][9]$_DFF_P_/QN
       0.2796 v u_fft.u_s2.delay_re[2][9]$_DFF_P_/D
       0.2777 ^ u_fft.u_s2.delay_re[2][9]$_DFF_P_/CLK
       0.2732   data required time
       0.0064   slack (MET)

Own checks (``make duc2-own-checks``): every one passed. Clock report:
skew 71.1 ps in func_w and func_n over 13,183 flops and the eleven macro
clock pins (first pass 83.1 and 84.9 ps), insertion 347.8 and 341.7 ps;
u_stage's clock pin now 6.4 ps after the flops' mean (first pass -40.2 ps),
u_tbuf2's -18.0 ps (-27.9 ps), u_tbuf1's the earliest at -34.8 ps. Scan
shift through the eight chains, the four-state reset, the clock switch
sweep (window count 0 at SS and FF on every switch, shortest pulse 405.2
ps), shift timing with ``scan_en`` free (hold +24.5 ps at SS, +6.4 ps at
FF, scan hop +8.3 ps) and the layout checks (51.7% at the floorplan, 52.3%
final, aspect 1.444, SLVT 9.2%, nothing above M7, macros as planned, pins
in order at their recorded positions) passed.

Hand-off read-back (``make duc2-handoff-check``): LEF, pin order and pin
sequence exact; the Liberty models of shift at SS and FF and of every mode
at FF within 5 ps; func_w and func_n at SS each miss on scan_mode, setup by
6.25 ps and hold by 5.77 ps against 5 ps (release 1.1's worst was 4.93 ps
on the same input). The views are committed in duc2/views/ with their
manifest.

After the run, a slew pass for the ECO stage (flow/eco.tcl, pass slew, after
the setup pass in release 2.0's steps) swaps the driver of each net with a
pin over the slew limit one threshold voltage faster. On a copy of this
pass's final database it swapped the one INVx1 to LVT and left no pin over
the limit in the flow's extraction, with setup and hold unchanged (+2.7 ps,
+6.4 ps)::

    ECO func_w: _069180_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L (slew)
    ECO func_w: slew round 1, 3 pins over the limit, 1 drivers swapped
    ECO func_w: 0 pins over the slew limit after the pass

The layout picture of this pass is runs/2026-12-27-release-2.0-second-pass.png.

After the run, the restart run's failure on the netlists was traced to an
early first launch after a reset from a random state (review case G8): the
ring reached its bound only after the run's wait of 60 us. The run now
waits up to 180 us and passes, rerun by hand, on both netlists from ones
and seeds 1 to 3 and on the RTL. ``signoff run signoff/duc2.toml --only
gatesim -j 12`` on the same final database at commit fa9ff48 then passed
all 24 runs on both netlists (898 s), and row duc2:gatesim left
signoff/pending.
