Release 1.1 ECO, second run: the select path's wire and the hold margin
=======================================================================

The first run of the release 1.1 ECO (record Release 1.1 ECO) ended
SIGNOFF FAIL on electrical: the patch had placed the switches' new select
logic beside the switches, so ``u_ctrl.mode_sel``, an SDFHx1, drove 180 um
of wire itself (9 pins at 0.407 ns against 0.32 ns at SS). This run
changes the ECO stage (flow/eco_release.tcl, mk/release_eco.mk) and runs it
again on release 1.0's final database, then ``make eco-final`` and ``make
signoff``. The RTL patch, the constraints and the sign-off configuration
are those of the first run, with eco/switches.sdc as corrected after it.

What changed in the ECO stage
-----------------------------

- Long wires into the new logic. Where a new cell stands more than
  ``ECO_REACH`` (90 um) from the database cell that drives one of its
  inputs, a chain of buffers runs from beside that driver to the new loads,
  each driving at most 90 um. Port nets keep their own buffer chains.
- New cells that drive more than eight pins take the x3 size of their cell:
  synthesis sized them without wires.
- Each timing pass counts slew and capacitance violations against the
  Liberty limits at both corners, and the stage stops when its last round
  leaves any. On the first run's last round it counts the 9 pins that
  sign-off found::

      ECO timing func_w: 9 slew, 0 capacitance violations
      eco__134191_/A1                       320.00  407.30  -87.30 (VIOLATED)
      eco__126849_/A1                       320.00  407.28  -87.28 (VIOLATED)

  The stop's recipe, run on copies of the timing logs with those counts,
  fails (``eco: slew or capacitance violations after round 3``), and fails
  again with one mode's count line taken out (``eco: a mode of round 3 has
  no slew and capacitance count``).
- Hold aim 10 ps (was 8) for every delay buffer, and another round where
  hold at FF reads under 7 ps (was 6.5), since routes of later rounds moved
  unlisted macro pins by 2 ps in the first run.
- Patch sessions route with 12 threads (was 8).

A first trial and its cause
---------------------------

The first form of the chain used four BUFx4f_R, one every 60 um. Slew was
then clean in every mode, but round 1's timing missed setup at SS in
func_w (the run was stopped there, before round 2)::

    ECO timing func_w slow: setup WNS -43.1 ps, hold WNS 7.4 ps, 2 hold endpoints under 10.0 ps
    ECO timing func_w: 0 slew, 0 capacitance violations

The path leaves ``u_ctrl.mode_sel`` at a tree leaf (389 ps of latency) and
ends at ``u_core_switch.a_stage0``, which is clocked at the switch itself
(27 ps), so it has about 260 ps for 180 um of wire; the four buffers took
201 ps of it::

      7   14.1  182.4  138.3  527.4 ^ u_ctrl.mode_sel$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      1    6.0   34.5   69.7  597.1 ^ eco_reach1_2/Y (BUFx4f_ASAP7_75t_R)
      1    5.9   29.5   45.6  642.7 ^ eco_reach1_3/Y (BUFx4f_ASAP7_75t_R)
      1    5.3   26.9   44.4  687.1 ^ eco_reach1_4/Y (BUFx4f_ASAP7_75t_R)
      2    6.6   32.0   41.1  728.2 ^ eco_reach1_5/Y (BUFx4f_ASAP7_75t_R)
      1   14.7  125.9   87.9  816.1 ^ eco__126849_/Y (OA21x2_ASAP7_75t_R)
                 132.1   15.8  832.0 ^ u_core_switch.a_stage0$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_L)
                                      -43.1   slack (VIOLATED)

Six chains were compared on that round's database, each rebuilt and
legalized in a scratch session and timed on placement estimates (which read
the clock tree about 150 ps late, so only the differences count): four
BUFx4f_R at 60 um -236.1 ps, three BUFx8_L -162.6, one BUFx16f_L -159.9,
three BUFx12f_R -171.6, three BUFx12f_L -128.0. The stage now uses
BUFx12f_L at 90 um. The same trial showed the patched reset's inverter
(INVx1 from synthesis, 14 pins) at 306.5 ps of slew routed, 4% under the
limit, which is why new cells over eight pins now take the x3 size.

ECO stage
---------

``make eco-release`` at commit 98bf585 (whose ECO stage inputs are those of
this record), in the build folder that held release 1.0's released
database, from 15:24 to 16:15 UTC: 52 minutes, two routed rounds. Round 0
listed the endpoints under 10 ps at FF on release 1.0's database (191 in
func_w, 190 in func_n, 186 in shift; 236 in all). Round 1 made the
functional change as in the first run (6 flops replaced, 12 added, 20 logic
cells, the same 37 cells removed), with one chain of three BUFx12f_L from
``u_ctrl.mode_sel`` and the reset inverter at INVx3, and a delay buffer at
each listed endpoint::

    ECO patch: 3 buffers from u_ctrl.mode_sel$_SDFFE_PN0P_ to 2 new loads over 182.0 um
    ECO patch: 1 long nets into the new logic buffered
    ECO patch: eco__126848_ drives 14 pins, INVx1_ASAP7_75t_R -> INVx3_ASAP7_75t_R
    ECO timing func_w slow: setup WNS 14.9 ps, hold WNS 7.4 ps, 2 hold endpoints under 10.0 ps
    ECO timing func_w fast: setup WNS 228.6 ps, hold WNS -9.3 ps, 82 hold endpoints under 10.0 ps
    ECO timing func_w: 0 slew, 0 capacitance violations

As in the first run, the ``a_wait`` flops beside the ``smp_w`` pin moved
the sample clock's port budgets, and round 2 sized chains to the 96
endpoints that round 1 left under 10 ps (193 buffers). It left hold at FF
at 8.9 ps or more in every mode, over the 7 ps under which a third round
would run, so round 3 is round 2's database again::

    ECO timing func_w fast: setup WNS 228.6 ps, hold WNS 9.7 ps, 4 hold endpoints under 10.0 ps
    ECO timing func_n fast: setup WNS 522.9 ps, hold WNS 9.8 ps, 1 hold endpoints under 10.0 ps
    ECO timing shift fast: setup WNS 545.6 ps, hold WNS 8.9 ps, 22 hold endpoints under 10.0 ps
    eco: hold at FF 8.9 ps over every mode after round 3
    ECO timing func_n: 0 slew, 0 capacitance violations
    ECO timing func_w: 0 slew, 0 capacitance violations
    ECO timing shift: 0 slew, 0 capacitance violations

=====  ====================  =============  ==========  =========  ===========
round  endpoints (buffers)   nets rerouted  violations  wall time  peak memory
=====  ====================  =============  ==========  =========  ===========
1      236 (236), the        512            0           20:45      36.7 GB
       functional patch and
       one chain of 3
2      96 (193)              286            0           20:24      36.4 GB
3      none (hold 8.9 ps)    .              .           .          .
=====  ====================  =============  ==========  =========  ===========

Each timing round (extraction and three modes side by side) took about
three minutes. ``make eco-final`` then took 5 minutes.

Sign-off
--------

``make signoff`` at commit 7971b5b (98bf585 with the stale pending row of
the first run taken out) wrote release 1.1's views from the new database,
ran sign-off on signoff/duc_eco.toml and the own checks. A first ``make
signoff`` at 98bf585 was stopped after its first 18 checks, since
electrical failed only on that stale row (``nothing fails under the
pending row duc-eco:electrical:slew/*: remove the row``); it is not counted.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  coverage     9 of 9 items passed, 218 s
    PASS  placement    4 of 4 items passed, 278 s
    PASS  crossings    16 of 16 items passed, 308 s
    PASS  lvs          7 of 7 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 403 s
    PASS  electrical   19 of 19 items passed, 403 s
    PASS  slack        63 of 63 items passed, 405 s
    PASS  corners      14 of 14 items passed, 405 s
    PASS  macros       7 of 7 items passed, 441 s
    PASS  constrained  26 of 26 items passed, 933 s
    PASS  clocks       21 of 21 items passed, 933 s
    PASS  exceptions   3 of 3 items passed, 933 s
    PASS  sdc          34 of 34 items passed, 933 s
    PASS  power        7 of 7 items passed, 1272 s
    PASS  routing      6 of 6 items passed, 1666 s
    PASS  rtl          6 of 6 items passed, 1761 s
    PASS  ir           2 of 2 items passed, 1900 s
    PASS  gatesim      16 of 16 items passed, 2075 s
    PASS  mutants      2 of 2 items passed, 2112 s
    PASS  drc          3 of 3 items passed, 2264 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS duc-eco: 30 passed; not applicable: antenna, levels, faults, record
    make signoff: every step passed

The own checks on the same database, each as its make target printed it::

    core and sample flops together: 13070  mean insertion 354.3 ps  skew 74.9 ps   (func_w)
    core and sample flops together: 13070  mean insertion 347.8 ps  skew 74.9 ps   (func_n)
    clock-switch-sim: SS u_core_switch: window count 0, outside the specification 1 (not counted), shortest pulses high 408.6 ps, low 405.2 ps, PASS
    clock-switch-sim: SS u_smp_switch: window count 0, outside the specification 0 (not counted), shortest pulses high 4070.7 ps, low 4067.3 ps, PASS
    clock-switch-sim: FF u_core_switch: window count 0, outside the specification 1 (not counted), shortest pulses high 406.5 ps, low 407.3 ps, PASS
    clock-switch-sim: FF u_smp_switch: window count 0, outside the specification 1 (not counted), shortest pulses high 4068.6 ps, low 4069.4 ps, PASS
    clock-switch-sim: PASS
    SCAN SHIFT PASS
    CHECK shift_SS_hold_slack_ps 22.9 >=0 PASS
    CHECK shift_FF_hold_slack_ps 8.9 >=0 PASS
    CHECK shift_FF_scan_hop_hold_slack_ps 10.0 >=0 PASS
    CHECK slvt_share 9.2% <=25% PASS
    liberty read-back func_w SS: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back shift FF: PASS, 44 figures within 5 ps, 0 bounded by exceptions
    make signoff: every step passed

Sign-off's frozen check counts 468 cells added (18 flops, 20 logic cells,
3 chain buffers and 429 delay buffers, less the two ``sel_b_active`` flops,
which keep their names and places), 37 removed, none resized or moved, and
878 nets rerouted.

Worst setup path at SS (func_w), release 1.0's own path in the scheduler,
with the same slack as release 1.0::

    Startpoint: u_sched.u_pair.t0_macro[0]$_SDFFCE_PN0P_ (rising edge-triggered flip-flop clocked by core_w)
    Endpoint: u_sched.u_pair.t1_high[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_w)
                        0.0285    0.0012    0.3798 ^ u_sched.u_pair.t0_macro[0]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         5    4.4821    0.0673    0.0882    0.4680 ^ u_sched.u_pair.t0_macro[0]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        25   20.9628    0.0508    0.0450    0.5130 ^ place8312/Y (BUFx6f_ASAP7_75t_L)
       ... 14 cells ...
         1    0.6395    0.0109    0.0180    1.1176 v _087097_/Y (OA21x2_ASAP7_75t_SL)
                        0.0109    0.0001    1.1177 v u_sched.u_pair.t1_high[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1326   data required time
                                            0.0149   slack (MET)

Worst hold path at FF (shift, a scan hop through release 1.0's hold
buffers)::

    Startpoint: u_regs.cfg_data[14]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_ctrl.carrier_count[2]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by scan_clk)
         1    0.5501    0.0050    0.0110    0.2350 ^ hold10645/Y (BUFx2_ASAP7_75t_R)
         2    2.6540    0.0153    0.0086    0.2436 v _108331_/Y (INVx1_ASAP7_75t_R)
         4    4.1078    0.0150    0.0193    0.2629 v hold10646/Y (BUFx2_ASAP7_75t_R)
         1    0.6108    0.0076    0.0231    0.2860 v _109359_/Y (OA211x2_ASAP7_75t_R)
                        0.0076    0.0000    0.2860 v u_ctrl.carrier_count[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2771   data required time
                                            0.0089   slack (MET)

In func_w the worst hold at FF is +9.7 ps, on a loader register fed from
the sample clock (``u_loader.beat_data[7]`` to ``u_loader.fifo[7]``), the
kind of path that the port budgets' move had taken under the margin.

Before and after
----------------

=============================  ==========================  ==========================  ==========================
figure                         release 1.0                 1.1, first run              1.1, this run
=============================  ==========================  ==========================  ==========================
verdict                        SIGNOFF PASS (duc)          SIGNOFF FAIL (electrical,   SIGNOFF PASS (duc-eco),
                                                           constrained)                30 checks passed
hold at FF, func_w             +4.8 ps                     +6.0 ps                     +9.7 ps
hold at FF, func_n             +4.9 ps                     +6.0 ps                     +9.8 ps
hold at FF, shift              +4.8 ps                     +6.0 ps                     +8.9 ps
hold at FF, shift timing       +4.8 ps                     +6.0 ps                     +8.9 ps
(``scan_en`` free)
hold at TT / SS                .                           +13.6 / +22.2 ps            +16.2 / +22.9 ps
C1 window count, SS            16 (core), 11 (sample)      0, 0                        0, 0
C1 window count, FF            12 (core), 10 (sample)      0, 0                        0, 0
setup at SS, func_w            +14.9 ps                    +7.2 ps                     +14.9 ps
setup at SS, func_n and shift  +333.0 ps                   +181.3 ps                   +320.9 ps
slew over the limit            none                        9 pins, 0.407 ns worst      none
insertion delay, W / N         352.0 / 348.2 ps            354.3 / 347.8 ps            354.3 / 347.8 ps
skew, W / N                    74.8 / 74.8 ps              74.9 / 74.9 ps              74.9 / 74.9 ps
clock-pin slew at TT           53.1 ps                     53.1 ps                     53.1 ps
cells added / removed          .                           277 / 37                    468 / 37
cells resized / moved          .                           0 / 0                       0 / 0
nets rerouted                  .                           505                         878
placed cells                   79,261                      79,501                      79,692
power, IR drop                 97.7 mW, 0.83%              97.7 mW, 0.83%              97.7 mW, 0.83%
ECO stage                      .                           98 min, 3 routed rounds     52 min, 2 routed rounds
=============================  ==========================  ==========================  ==========================

Left open or not run
--------------------

- ``make signoff`` did not run from an empty build folder: it took release
  1.0's released database, which a clean ``make signoff`` of release 1.0's
  commit had repeated. From the parts timed here, one run from a clean
  checkout would take about 5.5 hours: release 1.0's flow to its final
  database about 3.6 hours, the ECO stage 52 minutes, finish 5 minutes,
  views, sign-off and own checks about 55 minutes. That sum was not run
  as one command.
- The ECO stage's detailed route still passes over the whole die twice in
  each round (about 8.5 minutes an iteration at 12 threads, 36.7 GB), and
  the port budgets' move still costs a second round. Routing only the
  regions of the changed nets, and predicting the move, were not tried.
- Round 3's timing ran again on round 2's database copied (3 minutes),
  since make had decided to rebuild its lists before the copy.
- The chain rule buffers a far load from its driver only; a new cell's own
  output that runs far (the OA21 to the switch flop, 77 um) is left to its
  synthesized size, and passed the slew limit here.
- The netlist sweep runs the switches cut out of the netlist with the
  libraries' delays and no wires, and cannot show metastability itself.
