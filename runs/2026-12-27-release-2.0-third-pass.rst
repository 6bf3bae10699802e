Release 2.0, third pass
=======================

One ``make signoff`` of release 2.0 from an empty build folder, in a clean
clone of commit 1ab2524, on eight threads and twelve for the detailed
routes. Its RTL has the fix of review case G8 (commit 1ab2524); its flow is
the second pass's with the slew pass and the detailed routes on twelve
threads (commit 1f4b9b5). The run was meant as the deciding run of review
case F5, but it cannot be one: sign-off compares the committed views with
the ones that it builds, and the committed views were the second pass's.
It is the run that shows where the flow stands with the new RTL, and it
found one more miss (hold at FF after the whole-block route), for which the
ECO stage has had a hold pass since.

What changed since the second pass
----------------------------------

=============================================  ==================================================
change                                         reason
=============================================  ==================================================
launch check blocked for two cycles after a    review case G8: transforms launched up to 1,044
push into an empty queue (``duc_sched``)       samples before the ``TAIL_LIMIT`` rule
detailed routes on 12 threads                  the two routes took 69 and 71 minutes on eight,
(``FLOW_ROUTE_CORES``)                         most of the six hours of review case F5
slew pass after the setup pass                 three pins over the slew limit in the second pass
=============================================  ==================================================

Stages
------

==================================================  ===========  ========
stage                                               ended (UTC)  minutes
==================================================  ===========  ========
synthesis (83,584 cells, 47,852 um²)                17:36        3
floorplan                                           17:38        1
placement                                           17:46        8
clock tree                                          17:56        10
global route                                        18:09        12
detailed route (12 threads, 0 violations, 35.4 GB)  18:41        33
ECO: clock, hold repair and mend of each mode       19:04        23
ECO: whole-block route (0 violations, 33.8 GB)      19:38        34
ECO: setup and slew passes                          19:44        6
ECO: report of each mode                            19:53        9
finish and GDS                                      19:59        6
hand-off views (six sessions of two threads)        20:05        6
sign-off (``-j 8``)                                 21:06        60
own checks and the views' read-back                 21:26        20
==================================================  ===========  ========

The run started at 17:34 UTC. The flow took 2 hours 25 minutes to GDS,
against 4 hours 45 minutes in the second pass: twelve threads halved both
detailed routes (33 and 34 minutes, at a peak of 35.4 GB). Placement, clock
tree and global route took 30 minutes on the same eight threads against 54
in the second pass, whose placement stage included its reports; the rest
of that difference was not looked into.
Sign-off and the own checks ran beside another run's synthesis,
placement, global route and detailed route (the fourth pass, below), from
20:10 on, which slowed them; the whole ``make signoff`` took
3 hours 52 minutes (13,923 s, 17:34:09 to 21:26:12 UTC), and ended with
"make signoff: failed: signoff duc2-handoff-check".

Placement: setup at SS -1.7 ps in the flow's constraints. The clock tree
stage ended at +4.7 ps setup and +9.6 ps hold (placement parasitics), global
route with no overflow (9.84% of the M2 to M7 resources) at +5.2 ps and
+10.0 ps after repair. Detailed route took eight iterations (26,608, 3,046,
2,289, 59, 19, 1, 1, 0 violations).

ECO stage
---------

The routed, extracted block before the ECO::

    ECO before func_w slow: setup WNS -14.6 ps, 49 failing; hold WNS 26.8 ps, 0 failing, 0 under 6 ps
    ECO before func_w fast: setup WNS 254.7 ps, 0 failing; hold WNS 2.4 ps, 0 failing, 14 under 6 ps
    ECO clock: 13185 flops, latency 313.6 to 372.4 ps, spread 58.7 ps, aim 74.0 ps

The clock pass found nothing to lift (spread 58.7 ps against its aim of 74
ps). Hold repair added 14 buffers in func_w and none in func_n or shift,
which left hold at FF +6.2 ps; the mend passes found nothing under 2 ps.
The whole-block route (eight iterations, 0 violations) then moved setup at
SS to -29.1 ps and hold at FF to +5.4 ps. The setup pass moved 130 cells one
threshold voltage faster (102 to LVT, 28 to SLVT) and left +3.1 ps; the
slew pass found no pin over the limit. Nothing after the route mends hold,
so the stage ended with::

    ECO before func_w slow: setup WNS 3.1 ps, 0 failing; hold WNS 27.3 ps, 0 failing, 0 under 6 ps
    ECO before func_w fast: setup WNS 256.0 ps, 0 failing; hold WNS 5.4 ps, 0 failing, 3 under 6 ps
    ECO before func_n fast: setup WNS 550.7 ps, 0 failing; hold WNS 5.4 ps, 0 failing, 1 under 6 ps
    ECO before shift fast: setup WNS 550.3 ps, 0 failing; hold WNS 5.4 ps, 0 failing, 1 under 6 ps

The three endpoints under 6 ps were u_tbuf2's address pin (5.4 ps) and the
loader's beat registers of ``sc_data[1]`` and ``sc_data[0]`` (5.8 and 5.9
ps). Sign-off needs zero slack over its 8 ps of hold uncertainty, which
these keep; the 6 ps that a top timing the block flat needs they miss.

Sign-off
--------

``signoff run signoff/duc2.toml -j 8 --record`` inside ``make signoff``, on
the final database of 19:59 UTC::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      2 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  crossings    16 of 16 items passed, 144 s
    PASS  bench        20 of 20 items passed, 150 s
    PASS  coverage     9 of 9 items passed, 205 s
    PASS  macros       7 of 7 items passed, 297 s
    PASS  lvs          7 of 7 items passed, 347 s
    FAIL  electrical   19 of 20 items passed, 652 s
    PASS  parasitics   3 of 3 items passed, 656 s
    PASS  corners      14 of 14 items passed, 658 s
    PASS  slack        63 of 63 items passed, 659 s
    PASS  power        7 of 7 items passed, 721 s
    PASS  rtl          6 of 6 items passed, 1473 s
    PASS  clocks       21 of 21 items passed, 1492 s
    PASS  exceptions   3 of 3 items passed, 1492 s
    PASS  constrained  26 of 26 items passed, 1492 s
    PASS  sdc          34 of 34 items passed, 1492 s
    PASS  ir           2 of 2 items passed, 1862 s
    PASS  routing      6 of 6 items passed, 2426 s
    PASS  gatesim      24 of 24 items passed, 2867 s
    PASS  mutants      2 of 2 items passed, 3567 s
    PASS  drc          3 of 3 items passed, 3587 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL duc2 (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Sign-off found no locked limits beside the clone (it looks for them
outside the checkout) and reported lock as not applicable, as in release
1.1's clean run. rebuilt failed as it had to: the LEF and the pin order
equal the committed ones, and every Liberty model differs from the second
pass's, since the RTL and the routing changed. electrical failed only on the
second pass's row duc2:electrical, under which nothing failed: no pin is
over a limit (the row has left signoff/pending). Every timing item passed:
setup +3.1 ps at SS in func_w, hold +5.4 ps at FF. gatesim passed all 24
runs on both netlists, the restart run among them, and mutants and coverage
kept release 1.1's bars (93.3% and 95.0%; 99.9% of lines and branches).
Sign-off's figures (runs/signoff.csv of the clone, not committed): power
104.8 mW in the workload (macros 71.2 mW, clock 9.2 mW, leakage 2.5 mW), IR
drop 1.01% (6.39 mV), 77,870 placed cells, utilization 52.6% by its count,
582,757 um of wire, clock slew 51.0 ps, no router violation and no deck
marker beyond a stock block's rules; the outline goal passed at 96,019 um².

The worst setup path at SS in func_w, from sign-off's report (ns; the clock
paths shortened)::

    Startpoint: u_sched.slot_layout[65]$_DFFE_PN_
    Endpoint: u_sched.head_run[11]$_DFF_P_
       0.3511 ^ u_sched.slot_layout[65]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_L)
       0.4991 ^ u_sched.slot_layout[65]$_DFFE_PN_/QN        10 loads, 0.191 ns slew
       0.6242 v place5890/Y (BUFx2_ASAP7_75t_L)             8 loads
       0.8179 v _069957_/Y (OR2x2_ASAP7_75t_SL)             12 loads
       1.1096 v u_sched.head_run[11]$_DFF_P_/D              (11 more gates)
       1.1279 ^ u_sched.head_run[11]$_DFF_P_/CLK (capture edge 0.8138)
       1.1127   data required time
       0.0031   slack (MET)

The engine's start check (``head_run``) from the slot table, through
fourteen gates; the capture flop's clock is 2.3 ps later than the launch
flop's. The worst hold path at FF (the same in every mode)::

    Startpoint: u_sched.tbuf_addr[28]$_DFFE_PP_
    Endpoint: u_tbuf2.u_macro/addr_in[6]
       0.2244 ^ u_sched.tbuf_addr[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.2593 v u_sched.tbuf_addr[28]$_DFFE_PP_/QN
       0.2875 ^ place6159/Y (BUFx6f_ASAP7_75t_L)
       0.2936 ^ u_tbuf2.u_macro/addr_in[6]
       0.2603 ^ u_tbuf2.u_macro/clk
       0.2882   data required time (50 ps of macro hold time)
       0.0054   slack (MET)

The hold pass below swaps place6159 to RVT.

Own checks
----------

The own checks ran after sign-off, as ``make signoff`` runs them:

====================================  =========================================================
check                                 result
====================================  =========================================================
clock report (``duc2-clock-report``)  skew 63.4 ps (W) and 65.3 ps (N) over 13,185 flops and the
                                      eleven macro clock pins, insertion 339.5 and 333.3 ps: PASS
scan shift                            eight chains, 13,613 scan flops, 0 errors: PASS
four-state reset                      PASS
clock switch sweep                    window count 0 at SS and FF on every switch, shortest
                                      pulse 405.2 ps: PASS
shift timing, ``scan_en`` free        hold +27.3 ps at SS, +5.4 ps at FF, scan hop +7.6 ps at FF:
                                      PASS (the check needs zero slack; the 6 ps is missed)
layout checks                         51.7% at the floorplan, 52.2% final, aspect 1.444, SLVT
                                      9.2%, nothing above M7, macros and pins as planned: PASS
views' read-back                      LEF, pin order and sequence exact; shift's models and every
                                      mode's at FF within 5 ps; func_w and func_n at SS miss on
                                      scan_mode by 7.02 ps (setup) and 6.43 ps (hold), written
                                      without the input correction of d785c97: FAIL
====================================  =========================================================

After the run
-------------

The ECO stage now ends with a hold pass (flow/eco.tcl, pass hold, after
the slew pass): a cell on a hold path at FF under 7 ps moves one threshold
voltage slower where every path through it keeps 15 ps of setup above the
aim at SS. On a copy of this run's ECO database it swapped seven cells and
left::

    ECO func_w: place6159 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R (hold)
    ECO func_w: input161 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (hold)
    ... five more sc_data input buffers, LVT to RVT
    ECO func_w: hold round 1, 7 paths under 7.0 ps, 7 cells swapped, worst hold 7.3 ps, worst setup 3.1 ps
    ECO after func_w fast: setup WNS 256.0 ps, 0 failing; hold WNS 7.3 ps, 0 failing, 0 under 6 ps
    ECO before func_n fast: setup WNS 550.7 ps, 0 failing; hold WNS 7.6 ps, 0 failing, 0 under 6 ps
    ECO before shift fast: setup WNS 550.3 ps, 0 failing; hold WNS 7.6 ps, 0 failing, 0 under 6 ps

Its first draft checked setup only through the swapped cell's output and
cost 2.6 ps of setup through a slower flop's setup time; the pass now
counts every signal pin. Six of the swaps are ``sc_data``'s input buffers,
so the views change with it. The hand-off models also have the input
correction of commit d785c97 since, so the fourth pass (commit e5520b0)
runs the whole flow again to write the views that a deciding run can
reproduce.

The layout picture of this pass is runs/2026-12-27-release-2.0-third-pass.png.
