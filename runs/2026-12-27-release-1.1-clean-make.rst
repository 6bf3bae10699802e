Release 1.1 from an empty build folder: one make signoff
=========================================================

One ``make signoff`` in a fresh clone of main at commit dfff8f3 (the
second ECO run's scripts and inputs; the commits after 7971b5b change
documents and run records only), with an empty build folder, on a machine
of this kind (15 cores, 47 GB). It rebuilt release 1.0's database to GDS,
ran the release 1.1 ECO stage on it, finished the ECO's database, wrote its
hand-off views, and ran sign-off on signoff/duc_eco.toml and the own
checks. It started at 18:11 UTC and ended at 00:26 UTC the next day: 6 hours
15 minutes, 15 minutes over the six hours that a clean rebuild should
take. For the first 17 minutes CI
ran beside it on a second clean clone (.ci/run, 1,026 s).

Stage times
-----------

Times from the build folder's results and the run's log.

==========================================  ===========  ========
stage                                       ended (UTC)  minutes
==========================================  ===========  ========
synthesis and floorplan                     18:17        6
placement                                   18:25        8
clock tree                                  18:41        15
global route                                18:55        14
detailed route                              19:52        58
release 1.0 ECO stage (clock, hold, mend,   21:43        111
whole-block route, setup)
finish and GDS of release 1.0               21:51        8
release 1.1 ECO stage (patched synthesis,   22:59        68
round 0, two routed rounds, round 3)
finish and GDS of the ECO's database        23:07        8
views, sign-off and own checks              00:26        79
==========================================  ===========  ========

Release 1.0's flow to its final database took 3 hours 40 minutes, as
the earlier estimate had it. Its ECO stage printed the fourth pass's
figures line for line (setup at SS in func_w -3.2 ps before the setup
pass, +14.9 ps after it with 9 cells swapped; hold at FF 4.8, 4.9 and
4.8 ps in func_w, func_n and shift). The release 1.1 ECO stage printed
the second ECO run's figures line for line: round 0 191, 190 and 186
endpoints under 10 ps; round 1 setup +14.9 ps at SS and hold -9.3 ps at FF
in func_w; round 2 hold at FF 9.7, 9.8 and 8.9 ps; round 3 changes
nothing; no slew or capacitance violation in any mode. The ECO stage took
68 minutes here against 52 in the second run, whose time did not count the
patched RTL's synthesis and the round 0 timing that make had already done.

Sign-off
--------

The clone stood outside the project's usual folder, so sign-off found no
locked limits beside it and reported lock as not applicable; the lock
check alone, run in the project's checkout at the same content (``signoff
run signoff/duc_eco.toml --only lock``), passed (1 of 1). The run's lines::

    N/A   lock         [its reason, shortened here: no locked limits beside the clone]
    PASS  rebuilt      14 of 14 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  bench        16 of 16 items passed, 202 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  frozen       7 of 7 items passed, 328 s
    PASS  macros       7 of 7 items passed, 333 s
    PASS  coverage     9 of 9 items passed, 336 s
    PASS  crossings    16 of 16 items passed, 441 s
    PASS  parasitics   3 of 3 items passed, 514 s
    PASS  electrical   19 of 19 items passed, 514 s
    PASS  slack        63 of 63 items passed, 520 s
    PASS  corners      14 of 14 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 568 s
    PASS  rtl          6 of 6 items passed, 1434 s
    PASS  exceptions   3 of 3 items passed, 1598 s
    PASS  clocks       21 of 21 items passed, 1598 s
    PASS  constrained  26 of 26 items passed, 1598 s
    PASS  sdc          34 of 34 items passed, 1598 s
    PASS  power        7 of 7 items passed, 1606 s
    PASS  gatesim      16 of 16 items passed, 2349 s
    PASS  ir           2 of 2 items passed, 2439 s
    PASS  routing      6 of 6 items passed, 2535 s
    PASS  mutants      2 of 2 items passed, 2784 s
    PASS  drc          3 of 3 items passed, 3183 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS duc-eco: 29 passed; not applicable: lock, antenna, levels, faults, record
    make signoff: every step passed

The own checks on the same database, as their make targets printed them::

    core and sample flops together: 13070  mean insertion 354.3 ps  skew 74.9 ps
    core and sample flops together: 13070  mean insertion 347.8 ps  skew 74.9 ps
    SCAN SHIFT PASS
    clock-switch-sim: SS u_core_switch: window count 0, outside the specification 1 (not counted), shortest pulses high 408.6 ps, low 405.2 ps, PASS
    clock-switch-sim: SS u_smp_switch: window count 0, outside the specification 0 (not counted), shortest pulses high 4070.7 ps, low 4067.3 ps, PASS
    clock-switch-sim: SS u_ahb_switch: window count 0, outside the specification 0 (not counted), shortest pulses high 2001.7 ps, low 1998.3 ps, PASS
    clock-switch-sim: FF u_core_switch: window count 0, outside the specification 1 (not counted), shortest pulses high 406.5 ps, low 407.3 ps, PASS
    clock-switch-sim: FF u_smp_switch: window count 0, outside the specification 1 (not counted), shortest pulses high 4068.6 ps, low 4069.4 ps, PASS
    clock-switch-sim: FF u_ahb_switch: window count 0, outside the specification 0 (not counted), shortest pulses high 1999.7 ps, low 2000.3 ps, PASS
    clock-switch-sim: PASS
    CHECK shift_SS_setup_slack_ps 320.9 >=0 PASS
    CHECK shift_SS_hold_slack_ps 22.9 >=0 PASS
    CHECK shift_SS_scan_hop_hold_slack_ps 22.9 >=0 PASS
    CHECK shift_FF_setup_slack_ps 545.6 >=0 PASS
    CHECK shift_FF_hold_slack_ps 8.9 >=0 PASS
    CHECK shift_FF_scan_hop_hold_slack_ps 10.0 >=0 PASS
    CHECK slvt_share 9.2% <=25% PASS
    layout checks passed
    liberty read-back func_w SS: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back shift FF: PASS, 44 figures within 5 ps, 0 bounded by exceptions
    make handoff-check: every view read back
    make signoff: every step passed

Figures
-------

Every figure of the README's table for release 1.1 came out as in the
second ECO run: sign-off wrote the same 16
figures to runs/signoff.csv (the file came out unchanged), and the own
checks printed the same values: insertion 354.3 / 347.8 ps, skew 74.9 ps
in both modes, clock switch window count 0 at SS and FF, shift timing hold
+22.9 ps at SS and +8.9 ps at FF (scan hop +10.0 ps), SLVT share 9.2%,
every hand-off model within 5 ps of flat timing.

Left open
---------

- The ECO stage took 68 minutes. Its two detailed routes pass over the
  whole die, and the port budgets' move costs the second round.
- Release 1.0's ECO stage, with its whole-block route (41 minutes), is
  part of the rebuild, since release 1.1 stands on that database.
- The whole run took 6 hours 15 minutes, over the six hours. Sign-off
  with its views and own checks took 79 minutes here against 55 in the
  second ECO run, most of the difference in drc (3,183 s against 2,264 s)
  and gatesim (2,349 s against 2,075 s); the ECO stage took 68. Shortening the ECO stage's two routes to
  the regions of the changed nets is the nearest saving; it was not tried.
- CI shared the machine for the run's first 17 minutes (synthesis to the
  clock tree).
