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
ECO: report of each mode                            14:26        13
finish and GDS                                      (running)
==================================================  ===========  ========

The flow started at 09:10 UTC; the ECO stage started at 11:39, twelve
minutes after detailed routing ended.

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

Sign-off (``signoff run signoff/duc2.toml -j 10 --record``), the hand-off
views and the own checks were running on the final database when this
record was first written; their results follow in this section.
