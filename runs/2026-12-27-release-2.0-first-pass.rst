Release 2.0, first full pass
============================

The first pass of release 2.0 (Bernau-DUC release 2.0: staging store)
through synthesis, floorplan, placement, clock tree, routing and GDS, and
the whole sign-off of level ``duc2`` with the project's own checks, on the
frozen RTL of commit 2d08d6f (duc2/rtl has not changed since). It ran in
the project's build folder, variant ``duc2``, on 8 threads, with the
floorplan and clock scripts of commit 26a164b and later; the ECO stage ran
only its report of each mode, since release 1.x's clock, hold, mend and
whole-block route passes are left to closure.

Before the flow
---------------

The RTL adds the staging store to release 1.1's loader and scheduler: an
admission queue of two symbols in ``duc_sched``, and the bus side, the ring
and the copy in ``duc_loader`` (``u_stage`` is the eleventh macro). On it,
release 1.1's eight testbench runs pass unchanged and bit-exact, and the
four new runs (wide_w, wide_n, restart, counts) pass; wide_w and wide_n
fail on release 1.1's RTL. ``FIGURE cycles_per_point`` of the workload run
is 2.0585, as in release 1.1. The ring and scheduler unit tests pass and
catch each of their broken copies of the RTL.

``signoff run signoff/duc2.toml --only lock,design,bench,mutants,coverage``
(CI's function lane) passed: bench 20 of 20 items, coverage 9 of 9,
mutants 93.3% (28 of 30) and 95% of control (19 of 20), which meets
release 1.1's bars. The three survivors are release 1.1's three (the
pair predictor's estimate of j / 10, the scan clock inverted at a switch's
output cell, and the readout's slot order), none of which the ports can
show (Bernau-DUC verification, section Coverage and mutants). The lane took
13 minutes on five jobs beside the flow.

The schedule model with the ring passes 113 of its 119 cases (Bernau-DUC
release 2.0: staging store, section Supported splits):

=============================  ======  ======  =====  ======
case (per antenna)             start   steady  ring   verdict
=============================  ======  ======  =====  ======
W 2940+288 (90+10 MHz)         258     258     1280   ok
N 15 kHz 2940+288 (45+5 MHz)   263     263     1280   ok
N 30 kHz 1470+144 (45+5 MHz)   3130    3130    968    ok
W 1650+1650 at +-25 MHz        721     721     1536   ok
W 3000+300                     198     198     1402   ok
W 3100+200                     98      -135    1536   miss
W 3200+100                     -2      -188    1536   miss
=============================  ======  ======  =====  ======

Floorplan and placement
-----------------------

The outline comes from the first synthesis at 52% (Bernau-DUC release 2.0
floorplan and clock tree, section Outline): 84,171 cells, 47,882 um² with
the eleven macros, a die of 372.384 by 257.85 um (96,019 um², aspect 1.44)
and 51.7% at the floorplan. The staging macro stands sixth in the west half
of the row, beside u_tbuf1. The first placement without regions repeated
release 1.x's spread of the accumulators over about 160 um of the band, and
its worst path ran inside u_accum0, from a lane register to ``ram_wdata``,
at -198.3 ps after repair. Global placement had stopped on release 1.0's
accumulator regions because it counts the area of every placement blockage
into each region's fixed area; with the keep-outs turned into regions for
global placement alone, both accumulator strips converged, and the placed
block met setup at SS::

    mode func_w: setup WNS 0.1 ps, TNS 0.0 ps, 0 failing endpoints at SS; hold WNS -8.4 ps at FF
    mode func_n: setup WNS 330.0 ps, TNS 0.0 ps, 0 failing endpoints at SS; hold WNS -8.4 ps at FF
    mode shift: setup WNS 329.7 ps, TNS 0.0 ps, 0 failing endpoints at SS; hold WNS -8.4 ps at FF
    RUDY: peak 0.47 of the M2 to M7 tracks, 0 of 3900 tiles above 0.50
    cells by Vt: LVT 17203, RVT 50293, SLVT 6138 (8.3% of 73634)

Placement left 73,730 cells beside 11,301 tap cells. The global route
after the clock tree had no overflow.

Clock tree and routing
----------------------

The clock tree is release 1.x's structure on the new outline, with the
staging macro's clock pin a core sink (Bernau-DUC release 2.0 floorplan
and clock tree, section Clock tree). Global route had no overflow (9.8% of
the M2 to M7 resources), and detailed route ended with no violation after
seven iterations (24,609, 3,036, 2,044, 51, 11, 11, 0), in 79 minutes on
eight threads with a peak of 34.5 GB, against 58 minutes and 21,515,
2,288 and 1,319 for release 1.0. The ECO stage ran only the report of each
mode on the routed, extracted block::

    ECO before func_w slow: setup WNS -60.8 ps, 31 failing; hold WNS 16.7 ps, 0 failing, 0 under 6 ps
    ECO before func_w fast: setup WNS 54.3 ps, 0 failing; hold WNS 3.6 ps, 0 failing, 5 under 6 ps
    ECO before func_n fast: setup WNS 571.1 ps, 0 failing; hold WNS 3.6 ps, 0 failing, 3 under 6 ps
    ECO before shift fast: setup WNS 571.1 ps, 0 failing; hold WNS -1.3 ps, 1 failing, 5 under 6 ps

Setup at SS fell from +0.1 ps placed to -60.8 ps routed in func_w, where
release 1.0's first pass had gone from +1.6 to +7.7 ps, and release 1.x's
clock, hold and mend passes, which brought its hold at FF from -8.0 to
+4.8 ps, did not run.

Stage times
-----------

Times of each stage from its own log, on eight threads. Between the stages
the flow waited for reviews of its results and, after the first
floorplan, for a second and third placement with the accumulator regions
(not counted).

==========================================  ===========  ========
stage                                       ended (UTC)  minutes
==========================================  ===========  ========
synthesis                                   03:54        5
floorplan                                   03:57        3
placement and its reports                   04:55        13
clock tree                                  05:20        15
global route                                05:41        16
detailed route                              07:05        79
ECO stage, report of each mode              07:23        14
finish and GDS                              07:32        9
==========================================  ===========  ========

The stages add up to 2 hours 34 minutes, and the flow from the start of
the final synthesis to GDS took 3 hours 42 minutes of wall time. Sign-off
and the own checks started at 07:33; the own checks took 22 minutes.

Sign-off
--------

``signoff run signoff/duc2.toml -j 10 --record`` on the final database,
and ``make duc2-own-checks`` beside it. It started at 07:33 UTC and ended at 08:34 (drc 3,456 s, mutants 3,390
s, ir 3,158 s, gatesim 2,712 s). Its lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  crossings    16 of 16 items passed, 206 s
    PASS  bench        20 of 20 items passed, 286 s
    PASS  coverage     9 of 9 items passed, 298 s
    PASS  lvs          7 of 7 items passed, 535 s
    FAIL  electrical   13 of 19 items passed, 897 s
    PASS  parasitics   3 of 3 items passed, 902 s
    FAIL  slack        61 of 63 items passed, 908 s
    PASS  corners      14 of 14 items passed, 908 s
    PASS  macros       7 of 7 items passed, 1229 s
    PASS  power        7 of 7 items passed, 1428 s
    PASS  constrained  26 of 26 items passed, 1984 s
    PASS  clocks       21 of 21 items passed, 1984 s
    PASS  exceptions   3 of 3 items passed, 1984 s
    PASS  sdc          34 of 34 items passed, 1984 s
    PASS  rtl          6 of 6 items passed, 2368 s
    PASS  gatesim      24 of 24 items passed, 2712 s
    PASS  routing      6 of 6 items passed, 2738 s
    PASS  ir           2 of 2 items passed, 3158 s
    PASS  mutants      2 of 2 items passed, 3390 s
    PASS  drc          3 of 3 items passed, 3456 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL duc2 (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing items::

    slack setup/func_w/SS -0.060808 ns (at least 0), u_tbuf0.u_macro/rd_out[3] to u_sched.u_readout.ro_data[3]$_DFF_P_/D; 31 of 27970 endpoints miss, by 0.4568 ns in all
    slack hold/shift/FF -0.000907 ns (at least 0), scan_in[0] to u_regs.busy_value[30]$_SDFFE_PN0P_/SI; 1 of 27895 endpoints miss, by 0.000907 ns in all
    electrical slew/func_w/SS 24 pins over; worst _069355_/A 0.3379 ns (at most 0.32), _125137_/B 0.3307 ns (at most 0.32)
    electrical slew/func_w/FF 21 pins over; worst _125519_/B 0.3268 ns (at most 0.32), _123297_/B 0.3267 ns (at most 0.32)

The same slew items fail in func_n and shift. Sign-off's figures (written to
runs/signoff.csv under duc2): power 105.3 mW in the workload (macros 71.3
mW, clock 9.6 mW, leakage 2.5 mW), IR drop 0.77% (4.87 mV), clock-pin slew
49.2 ps, 77,249 placed cells, utilization 52.5% by its count, no deck
marker beyond a stock block's rules (69,424 there, not judged), no router
violation. The bench's twelve runs took 80 s on the loaded machine, against
the 40 s that sign-off advises, which makes gatesim and mutants slow.

The worst setup path at SS in func_w, from signoff's report (times in
ns)::

    Startpoint: u_tbuf0.u_macro (rising edge-triggered flip-flop clocked by core_w)
    Endpoint: u_sched.u_readout.ro_data[3]$_DFF_P_
       0.3788 ^ u_tbuf0.u_macro/clk (fakeram7_2048x39)
       0.6186 ^ u_tbuf0.u_macro/rd_out[3] (fakeram7_2048x39)      52.6 fF
       0.9386 v _083277_/Y (NAND2x2_ASAP7_75t_R)
       1.0330 v wire6869/Y (BUFx6f_ASAP7_75t_L)
       1.1686 ^ u_sched.u_readout.ro_data[3]$_DFF_P_/D
       1.1078   data required time
      -0.0608   slack (VIOLATED)

The read data pins of a transform macro lie at its north end, 99 to 166 um
above the band, and the macro drives 52.6 fF of wire down to the first
gate, whose delay (320 ps) then carries the slope. The path meets the
readout's flop at 1.13 ns of clock, 30 ps before the macro's own, so the
tree's skew adds to it. Placement had estimated this wire, and the path met
setup there. The fix for closure is a register beside the macro's read
data, or a buffer at the pins, on each of the four transform macros; 31
endpoints fail in func_w, all of the transform buffer's read data.

The worst hold path at FF, in mode shift::

    Startpoint: scan_in[0] (input port clocked by scan_clk)
    Endpoint: u_regs.busy_value[30]$_SDFFE_PN0P_ (scan_clk, AHB tree)
       0.2187   input external delay (reference pin on the core tree)
       0.2385 v scan_in_0_buffer/Y (BUFx4_ASAP7_75t_R)
       0.2419 v u_regs.busy_value[30]$_SDFFE_PN0P_/SI
       0.2293 ^ u_regs.busy_value[30]$_SDFFE_PN0P_/CLK (clock arrival)
       0.2428   data required time
      -0.0009   slack (VIOLATED)

The port budget of ``scan_in`` is referred to a core flop, while the first
flop of chain 0 hangs on the AHB tree, 10 ps later. Release 1.x's hold
pass put delay buffers on such paths; it did not run here. Hold at FF is
+4.9 ps in func_w and func_n, under the 6 ps that the specification asks
of the first closure.

Slew at SS: 24 pins up to 0.338 ns against 0.32 ns, in every mode, on two
nets: a placement buffer's net of 69 loads (``place4875``) and the long
wire of ``u_sched.tbuf_wdata[47]``. Repair before routing had met them
with release 1.x's 20% margin.

The clock report on the extracted database::

    core and sample flops together: 13183  mean insertion 342.9 ps  skew 83.1 ps
    macro u_stage.u_macro/clk           302.7 ps  (-40.2 ps from the flops' mean)
    CHECK insertion_func_w          342.9  350 +- 17.5    PASS
    CHECK skew_func_w                83.1  <= 80          FAIL
    CHECK insertion_func_n          336.7  350 +- 17.5    PASS
    CHECK skew_func_n                84.9  <= 80          FAIL

The skew is between core flops (299.7 to 372.6 ps) and the sample tree,
whose mean is 20 ps later (362.6 ps). Release 1.x's clock pass of the ECO
stage lifted the earliest leaves to the target, and it did not run here.
The staging macro's clock comes 40 ps before the flops' mean, the earliest
of the eleven.

Own checks: scan shift passed (8 chains), the four-state reset passed, the
clock switch netlist sweep passed at SS and FF (window count 0 on every
switch, shortest pulse 405.2 ps on the core switch), the layout checks
passed (51.7% at the floorplan, 52.1% final, aspect 1.444, SLVT 10.3%,
nothing above M7, pins on their sides and in order), the clock report
failed on skew, and the shift timing with ``scan_en`` free failed at FF by
0.1 ps (one endpoint, the path above) and passed at SS (+16.0 ps).

Before and after
----------------

=======================================  ===============  ==================
figure                                   release 1.1      release 2.0, first
                                                          pass
=======================================  ===============  ==================
macros                                   10               11
synthesized cells                        83,714           84,171
placed cells                             79,692           73,730
die (um)                                 352.458 x        372.384 x
                                         249.48           257.85
die area (um²)                           87,931           96,019
starting utilization                     52.5%            51.7%
setup, SS, func_w                        +14.9 ps         -60.8 ps
hold, FF (func_w, func_n, shift)         9.7, 9.8, 8.9    4.9, 4.9, -0.9 ps
insertion W / N                          354.3 / 347.8    342.9 / 336.7 ps
skew W / N                               74.9 / 74.9      83.1 / 84.9 ps
slew over the limit                      none             24 pins, 0.338 ns
detailed route violations                0                0
IR drop                                  0.83%            0.77%
power, workload in mode W                97.7 mW          105.3 mW
SLVT share                               9.2%             10.3%
=======================================  ===============  ==================

Release 1.1's figures are its signed-off ones, after release 1.x's ECO
passes; release 2.0's are the first pass's, without them.

What failed or was not run
--------------------------

* Sign-off fails on slack and electrical, and the own checks on clock
  skew and on the shift timing at FF. Each stands in signoff/pending.
* Release 1.x's clock, hold, mend and setup passes and their whole-block
  route did not run; they are the first step of closure.
* The six splits that the schedule model misses (row schedule_split).
* ``make signoff`` of release 2.0 from an empty build folder (review case
  F5) has not run; this pass ran its stages one make call at a time.
* No hand-off views are written for release 2.0 yet.



