Release 2.0, fifth pass
=======================

One ``make signoff`` of release 2.0 from an empty build folder, in a clean
clone of commit b0ba166 beside the project's checkout (so sign-off found the
locked limits), on eight threads and twelve for the detailed routes. Its
RTL has the mends of two defects (a silent symbol passed over
only within ``HORIZON``, and the register file's reset levels taken through
a flop each); its ECO hold pass also measures the port budgets that
sign-off sets at FF alone and has a step in shift. The committed views were
the fourth pass's, so rebuilt fails by construction.

What changed since the fourth pass
----------------------------------

=============================================  ==================================================
change                                         reason
=============================================  ==================================================
``take`` passes a silent symbol only within    silent-symbol horizon: a silent carrier's start
``HORIZON`` (``duc_sched``)                    ran ahead of the drain and wrapped
``ahb_rst_level``, ``radio_rst_level`` in      reset levels: a reset inside a write's last
front of the write strobes and wait states     cycle could commit part of it
(``duc_regs``, release 2.0's own copy)
hold pass: sign-off's FF reference register    fourth pass: scan_in[0] at +5.6 ps at sign-off,
for port budgets, and a step in shift          +7.6 ps in the ECO's timing
=============================================  ==================================================

Stages
------

==================================================  ===========  ========
stage                                               ended (UTC)  minutes
==================================================  ===========  ========
synthesis                                           16:26        3
floorplan                                           16:28        2
placement                                           16:36        8
clock tree                                          16:46        10
global route                                        17:03        17
detailed route (12 threads, 0 violations)           17:47        44
ECO: clock, hold repair and mend of each mode       18:30        43
ECO: whole-block route (0 violations, 33.5 GB)      19:13        43
ECO: setup, slew and hold passes                    19:28        15
ECO: report of each mode                            19:37        9
finish and GDS                                      19:45        8
hand-off views, sign-off and own checks             21:07        82
==================================================  ===========  ========

The run started at 16:23 UTC, reached GDS in 3 hours 22 minutes and ended
at 21:07 UTC, 4 hours 44 minutes in all, with "make signoff: failed:
signoff". Both
detailed routes took longer than in the third pass (44 and 43 minutes
against 33 and 34), while CI, a helper's simulations and timing sessions
on copies ran beside them; that was not looked into further.

Timing
------

The ECO stage met hold but not setup. Routed, before the ECO, setup at SS
in func_w read -44.1 ps on 30 endpoints (third pass: -14.6 ps); after the
whole-block route -49.3 ps on 52; the setup pass swapped 213 cells to a
faster threshold voltage and left -33.0 ps on four endpoints, which no
swap could help. The hold passes took hold at FF from 2.5 to 7.0 ps
(twelve swaps in func_w); the new shift step found its port budgets equal
to sign-off's (reference registers differ, arrival at FF not later) and
nothing under the aim.

Sign-off's timing of this database:

====================  ==========  ==========  ==========
mode                  setup SS    hold TT     hold FF
====================  ==========  ==========  ==========
func_w                -33.1 ps    +13.4 ps    +7.0 ps
func_n                +371.7 ps   +13.4 ps    +7.0 ps
shift                 +368.9 ps   +13.4 ps    +7.0 ps
====================  ==========  ==========  ==========

Setup at SS in func_w fails on four endpoints (-62.7 ps in all). Hold at SS is +23.7 ps in every mode. The worst setup path at SS (sign-off,
func_w), shortened::

    0.3673 ^ u_sched.new_slot[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.5030 v place5981/Y (BUFx6f_ASAP7_75t_SL)          26 loads
    0.6028 v _078860_/Y (OA211x2_ASAP7_75t_SL)
    ...
    1.0328 v _123960_/Y (OA211x2_ASAP7_75t_SL)          13.7 fF
    1.1062 v _123961_/Y (AO21x2_ASAP7_75t_SL)           19.5 fF
    1.1334 v u_sched.tbuf_addr[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    1.1221 ^ u_sched.tbuf_addr[30]$_DFFE_PP_/CLK     capture clock, leaf clock_core_leaf_8_0
             -0.0331 slack (VIOLATED)

The launch clock arrives 45 ps after the capture clock on this path, and
every cell on it is SLVT already. The worst hold path at FF (sign-off,
func_w) is a scan hop, ``u_fft.u_s3.delay_im[5][0]`` to
``u_fft.u_s3.delay_re[5][0]/SI`` through four hold buffers, +7.0 ps.

Cause and fix
-------------

The capture flops ``u_sched.tbuf_addr[26,29,30,31]`` sit on an early leaf
(308 ps at SS against 367 ps at the launch), and their own paths have room:
the paths they launch keep 443 to 477 ps of setup, and hold into their data
pins at FF is 114 to 133 ps. A later clock at those flops meets the miss
without touching the logic. The ECO stage now has a skew pass (commit
38c6869) that puts a chain of BUFx2 between such a flop's leaf net and its
clock pin; the mend passes after it buffer the scan inputs, whose hold the
lift takes. On a copy of this run's ECO database after its setup pass, run
by hand:

==========================================  ==============  ==============
step                                        setup SS        hold FF
==========================================  ==============  ==============
after the setup pass                        -33.0 ps (4)    +2.5 ps
skew (3 BUFx2 to four flops)                -1.9 ps (1)     -11.7 ps (2)
mend func_w (2 buffers on scan inputs)      -1.9 ps (1)     +2.5 ps
skew (1 BUFx2, tbuf_addr[28])               +4.9 ps         +2.5 ps
hold func_w (14 swaps), hold shift          +4.7 ps         +7.0 ps
==========================================  ==============  ==============

These are the ECO's own figures (its extraction, both corners in one
session). Sign-off's timing of that database (``signoff run
signoff/duc2.toml -D variant=skewtest --only slack,electrical,clocks``, with
the copy as the variant's final database): slack 63 of 63, electrical and
clocks pass; setup at SS +4.7 ps in func_w (now on
``u_sched.tbuf_addr[23]``), +371.7 ps in func_n and +368.9 ps in shift; hold
at FF +7.0 ps, at TT +13.4 ps, at SS +23.7 ps in every mode. The first skew
pass counted a buffer at 12 ps and gave 31 ps with three; the committed pass
counts 10 ps, so it puts four on the first chain, and it runs twice, with
both mend passes after it. The committed steps (skew, skew, mend func_w,
mend shift, slew, hold func_w, hold shift, at commit 38c6869) then ran in
order on another copy of the same database: four BUFx2 to the four flops
(-1.4 ps), one more to ``tbuf_addr[28]`` (+5.1 ps), delay buffers on the
scan inputs of ``tbuf_addr[29]`` and ``[31]`` in func_w and again in shift
(hold at SS -15.2 ps there after the lifts, +21.6 ps after), 14 Vt swaps in
the hold pass: setup at SS +5.1 ps, hold at FF +7.0 ps in func_w and shift
(the ECO's own timing; its mode reports were stopped, and this copy went
through no sign-off). The next full pass runs these steps as part of its
ECO stage.

Sign-off
--------

``signoff run signoff/duc2.toml -j 8 --record`` in the run (its last
line)::

    SIGNOFF FAIL duc2 (not signed off): 27 passed; failed: slack, rebuilt;
    not applicable: frozen, antenna, levels, faults, record

Lock passed, since the clone stood beside the locked limits. Passed among
others: equiv, rtl, crossings (with the two new level flops), bench (20 of
20), coverage (99.9% of lines and branches), mutants (93.3% and 95.0%),
gatesim (24 of 24), lvs, drc, routing, electrical, clocks, constrained, ir
(1.02%, 6.4 mV), power (104.8 mW in the workload, macros 71.2 mW, clock
9.1 mW, leakage 2.5 mW), size (83,880 synthesized, 78,966 placed cells) and
goals (die 96,019 um², 52.7% final utilization). slack failed on the setup
miss above, rebuilt on the fourth pass's views.

Every own check passed: clock report (skew 73.2 ps in func_w and in
func_n over the flops and the eleven macro clock pins, mean insertion 351.1
and 345.2 ps), scan shift (8 chains, 0 errors), reset X, clock switch sweep
(window count 0 at SS and FF on every switch, shortest pulse 405.2 ps),
shift timing with ``scan_en`` free (hold +7.0 ps at FF, +23.7 ps at SS),
layout checks (51.7% at the floorplan, 52.3% final, aspect 1.444, SLVT
8.8%, nothing above M7) and the views' read-back (every Liberty figure
within 5 ps, LEF and pin order exact).

What failed or went unchecked
-----------------------------

- Setup at SS in func_w misses by 33.1 ps at sign-off, so this database is
  not a release candidate. The skew pass was tried only on a copy, and its
  database was not finished or written as views.
- rebuilt fails, because the committed views are the fourth pass's. This
  pass's views were not committed, since the database that they describe
  misses setup.
- The lengths of the two detailed routes (44 and 43 minutes, against 33
  and 34 in the third pass) were not looked into.
