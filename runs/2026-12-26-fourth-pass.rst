Fourth full pass: whole-block route after the hold ECO
======================================================

The fourth pass is a ``make route`` and then a ``make signoff`` in a fresh
clone of main with an empty ``build/`` (variant ``base``, eight threads).
``make route`` ran synthesis, floorplan, placement, the clock stage and
global and detailed routing at commit bba888a. The clone was then brought
to commit 250c0bd, whose only change to the flow is the ECO stage, and
``make signoff`` took the routed database as it stood and ran the ECO
stage, finish, the hand-off views, sign-off and the own checks. Three more
commits came into the clone while its ECO stage ran, before the steps that
read them: b4aa34a (hand-off sessions side by side), dbc7eb8 (the views
that sign-off compares, below) and 7011ba8 (pending rows removed). No input
of the stages before the ECO changed between the commits.

Flow
----

==========================  ==========  ================
stage                       wall time   peak memory
==========================  ==========  ================
synthesis                   2:21        0.8 GB
floorplan                   0:33        1.2 GB
global placement            3:38        2.2 GB
resize, detailed placement  2:07        1.6 GB
clock stage (with repair)   11:44       3.0 GB
global route (with repair)  10:18       3.7 GB
detailed route              46:52       34.5 GB
ECO stage                   86:44       32.5 GB
finish and GDS              5:02        4.6 GB
==========================  ==========  ================

The detailed route was held for 6 minutes while a trial of the new ECO
route ran beside it, to stay inside the machine's memory, so its wall time
is 6 minutes over the third pass's. Up to the ECO stage the results are
those of the third pass: the clock stage added 3,049 hold buffers and aimed
the roots at 348.3 ps (core) and 359.5 ps (sample) expected routed, global
routing had no overflow, and detailed routing ended with 0 violations.

ECO stage
---------

The clock, repair and mend passes are the third pass's and gave the same
log line for line: seven leaves lifted (spread 84.7 ps before), 94 (func_w),
6 (func_n) and 2 (shift) delay buffers, each pass's own route with 0
violations. Two passes are new. The *route* pass took the wires off all
79,744 nets and routed the block again from its guides::

    ECO route: wires of 79744 nets taken off, routing the block from its guides
    ECO route: 0 routing violations after the route
    ECO route: 2443 s, peak memory 32.5 GB

It moved setup at SS in func_w by 5 ps, past zero on one path, and the
*setup* pass moved the cells of that path one threshold voltage faster::

    ECO before func_w slow: setup WNS -3.2 ps, 1 failing; hold WNS 20.9 ps, 0 failing, 0 under 6 ps
    ECO func_w: setup round 1, 1 paths under 2.0 ps, 9 cells swapped, worst setup 14.9 ps
    ECO after func_w slow: setup WNS 14.9 ps, 0 failing; hold WNS 20.9 ps, 0 failing, 0 under 6 ps
    ECO after func_w fast: setup WNS 228.6 ps, 0 failing; hold WNS 4.8 ps, 0 failing, 16 under 6 ps

The nine cells are five RVT gates of the path (OA21x2, AO21x1, OA211x2,
NAND2x1) that became LVT, and three LVT buffers and the launching scan flop
(u_sched.new_slot[1]) that became SLVT. The report pass then read hold at
FF of +4.8 ps (func_w), +4.9 ps (func_n) and +4.8 ps (shift). The whole-block
route had been tried first on the third pass's second-run ECO database,
with the same result to the line; that trial's final database gave
``signoff run --only routing`` a pass on every item, and the hand-off
views written from it are the ones that this run's sign-off compared
(commit dbc7eb8).

Sign-off
--------

``signoff run signoff/duc.toml -D variant=base -j 8 --record`` (from
``make signoff``, 39 minutes) ended SIGNOFF PASS::

    PASS  rebuilt      14 of 14 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    ...
    SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Timing at SS, TT and FF in every mode: setup +14.9 ps (func_w, SS), +333.0
ps (func_n and shift, SS); hold +4.8 ps (func_w and shift, FF), +4.9 ps
(func_n, FF), +13.6 ps at TT and +20.9 ps at SS. The router's rules found
nothing on the whole block. The deck ran, as sign-off samples it, on 180
of the die's 900 windows and found no marker outside the 17 rules that
stock blocks break too (60,558 markers there, not judged). Power 97.7 mW in the workload (macros
64.7 mW, clock 9.8 mW, leakage 2.4 mW), IR drop 0.83% (5.26 mV), placed
cells 79,261, utilization 53.4% by sign-off's count. The views that
sign-off compared were committed from the trial's database before the run
(dbc7eb8) and equal the ones that this run wrote from its own; the
committed copies were then replaced by this run's, which differ only in
their comment line (318c0d7).

Every own check passed (``make signoff: every step passed``, 145 minutes
for the whole ``make signoff``)::

    clock core_w  sinks  12932  mean  351.9 ps  min  316.3 ps  max  391.2 ps
    clock smp_w   sinks    138  mean  356.8 ps  min  329.6 ps  max  382.9 ps
    core and sample flops together: 13070  mean insertion 352.0 ps  skew 74.8 ps
    clock core_n  sinks  12932  mean  348.2 ps  min  312.6 ps  max  387.4 ps
    clock smp_n   sinks    138  mean  354.5 ps  min  327.4 ps  max  380.7 ps
    core and sample flops together: 13070  mean insertion 348.2 ps  skew 74.8 ps
    SCAN SHIFT PASS
    RESET X PASS
    u_core_switch: shortest high pulse 406.9 ps, shortest low pulse 406.9 ps, half the fastest input period 406.9 ps, limit 396.9 ps
    clock-switch-sim: PASS
    CHECK shift_SS_hold_slack_ps 20.9 >=0 PASS
    CHECK shift_FF_hold_slack_ps 4.8 >=0 PASS
    CHECK shift_FF_scan_hop_hold_slack_ps 6.7 >=0 PASS
    CHECK utilization_final 53.1% <=65% PASS
    CHECK slvt_share 9.2% <=25% PASS
    liberty read-back func_w SS: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back shift FF: PASS, 44 figures within 5 ps, 0 bounded by exceptions
    make handoff-check: every view read back

With the figures recorded and the views replaced, ``signoff run
signoff/duc.toml --release -j 8`` on the same database at commit 318c0d7
applied the release bars, under which an open item fails, and ended::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS duc: 30 passed; not applicable: frozen, antenna, levels, faults

Hold at FF is 4.8 ps, under the ECO's 6 ps margin that allows for the top
(hold inside a block read 4 to 6 ps worse when timed flat in a top): the
whole-block route moved it from 5.4 ps, and no hold pass follows the
route. The integration notes give the figure.

Before and after
----------------

=======================================  ====================  ====================
figure                                   third pass, second    fourth pass
=======================================  ====================  ====================
setup, worst of all modes (ps)           +1.8                  +14.9
hold, worst of all modes (ps)            +5.4                  +4.8
mean insertion W / N (ps)                351.7 / 348.0         352.0 / 348.2
skew W / N (ps)                          73.8 / 73.8           74.8 / 74.8
router-rule misses, deck markers         59, 30                0, 0
hand-off read-back over 5 ps             321 / 327, 26         0, 0
sign-off checks passed, verdict          26, FAIL              29, PASS
=======================================  ====================  ====================

.. image:: 2026-12-26-fourth-route.png

The routed block of this run (its GDS).
