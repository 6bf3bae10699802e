Bernau-DUC design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
A second round read the revised plan and the requirements again. Each row
below is a case that broke the plan, what was changed, and the test or run
that covers it.

So far the testbench runs, the unit tests, the schedule model, the Murphi
model and the early sign-off checks have been run for every row that names
them. The rows that need a routed database (R8, R10 and S3) were run on the
first routed database (run record First full pass to GDS and the whole
sign-off). R10 missed its target there, R8 and S3 showed hold misses of up
to 8 ps at FF that stay open, and the schedule case of R3 and S5 stays open
with its figure in Bernau-DUC schedule.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A 2,048-point transform on one single-port macro needs a read and a
       write in that macro every cycle, so it takes 8,192 cycles, and four
       30 kHz carriers in mode N need 150% of the engine.
     - serious
     - Every transform uses two macros (1,024 words each for 2,048 points),
       so four 30 kHz carriers take about 77% of the engine.
     - Bench run in mode N with four 30 kHz carriers prints
       ``cycles_per_point`` (at most 2.1). Assertion in the scheduler that a
       pass never reads and writes one macro in the same cycle.
   * - R2
     - Four aligned carriers with W = 128: the last two transforms of a
       symbol must run inside a window of about 1,600 samples, which fixed
       macro pairs miss by 33 to 97 samples.
     - serious
     - Macros are owned one at a time, and a symbol's tail stays behind in
       the transform buffer while its head is written out, as the schedule
       section describes.
     - Schedule model margins for each long-prefix case in both modes. Bench
       run with four aligned carriers and W = 128 across a long-prefix
       symbol in each mode. Murphi model of the macro hand-off.
   * - R3
     - 90 + 10 MHz on each antenna: each wide load can only enter macros
       that the previous transform has left, and both fall 221 samples
       short in mode W (185 in mode N with 45 + 5 MHz).
     - serious
     - The schedule section tabulates the splits that meet every deadline.
       The subcarrier port lets the loader change carrier between any two
       beats, so a later schedule can lift the limit without a protocol
       change.
     - Schedule model over the listed splits. Bench run with the widest
       listed unequal split.
   * - R4
     - The front end cannot tell which carrier the scheduler wants next, and
       the bus deadlocks when they disagree.
     - serious
     - ``sc_carrier`` names the carrier taken next. Symbols are taken by start
       time with ties by carrier index, which the front end can compute from
       the registers.
     - The bench's front end follows ``sc_carrier`` and checks it against the
       order it derives from the registers.
   * - R5
     - A window or placement change takes effect at one instant while the
       units work on different symbols.
     - serious
     - Each symbol latches its carrier's settings when its load starts and
       carries them through the engine, window and accumulator.
     - Bench run changing placement and window length on every symbol of
       one carrier.
   * - R6
     - Two pending tails of one antenna read-modify-write the same word
       within the read latency, or just after the drain cleared it.
     - minor
     - The accumulator forwards in-flight writes and clears to a read of the
       same address.
     - Assertion in the accumulator, accumulator unit test, and a bench run
       with two carriers of one antenna holding tails at once.
   * - R7
     - A port takes a transfer while the logic behind it is in reset.
     - serious
     - ``sc_ready`` and ``tx_valid`` are gated by the asynchronously asserted
       sample reset. The AHB side holds an address phase accepted in the
       first cycle and completes it once the register file is out of reset
       (see case S2).
     - Bench runs with an access in the first cycle after each reset and a
       reset asserted in mid-beat.
   * - R8
     - In shift, ``scan_en`` at one holds every clock gate's test enable
       high and OpenSTA passes no clock through it, so the flow repairs no
       hold on the gated chains.
     - serious
     - The flow's shift constraints leave ``scan_en`` free. The signed-off
       shift constraints hold it by case analysis.
     - Sign-off run in mode shift, hold at FF (see case S3). On the first
       routed database: -8.0 ps at FF on macro data inputs, open.
   * - R9
     - ``hresetn`` alone asserts during a configuration transfer and the core
       captures reset values or a torn word, or a cleared mode bit switches
       the clocks under traffic.
     - serious
     - The held copy and the mode bit are cleared only by ``rst_n``. The
       hclk side waits for the acknowledge to fall before its next request.
     - Bench run asserting ``hresetn`` in each cycle of a transfer.
   * - R10
     - Insertion delay over budget: about 440 ps against 350 with a
       separate scan override and the switches at the pins.
     - serious
     - The scan override is folded into the switch, the switches sit at the
       top of the logic band and the clock cells are SLVT (50 + 70 + 220 ps).
     - The project's clock report from the routed database, each mode.
       The first routed database reads 448 ps (W) and 481 ps (N) with
       153 ps of skew, so the case is still open (signoff/pending).
   * - R11
     - The macros have only a typical view and need a 10% derate.
     - minor
     - ``set_timing_derate`` of 1.10 late and 0.90 early on
       fakeram7_2048x39 in every mode.
     - ``signoff run --early`` in CI (check sdc).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - A mode switch under traffic had no defined order for the two clock
       switches, the output buffers and the restart, so each unit could
       choose differently.
     - serious
     - One sequence: close the ports, hold the core and sample logic idle,
       switch both clocks, wait until both run, clear the output buffers and
       restart on one sample edge at a half-subframe start (specification,
       Start, stop and mode switch).
     - Bench run W to N to W under traffic. Control unit test of the
       sequence.
   * - S2
     - After ``hresetn`` rises, the bus-wide ``hready`` can be high while
       this block's register file is still in its synchronized reset, so an
       address phase is accepted and lost and the master sees OKAY.
     - serious
     - ``hreadyout`` is high while no data phase is pending. A capture stage
       cleared directly by ``hresetn`` holds the address phase and extends
       its data phase until the register file is ready.
     - Bench run with a write in the first cycle after ``hresetn`` while
       ``hready`` is driven high independently. Control unit test.
   * - S3
     - The signed-off shift constraints hold ``scan_en`` at one, so no
       clocked check reaches the scan flops behind clock gates on the final
       layout.
     - serious
     - A shift timing run with ``scan_en`` free on the final parasitics at
       SS and FF joins ``make signoff``, and fails on any unclocked scan flop.
     - ``make shift-timing`` in ``make signoff``. On the clock tree
       database with placement estimates it found scan hops behind the
       gates missing hold by 2.9 ps at SS and 32.9 ps at FF, which the
       signed-off shift mode does not see.
   * - S4
     - A change from 30 to 15 kHz applied at an odd 30 kHz boundary puts the
       carrier 2,192 samples off the 15 kHz grid.
     - serious
     - Such a change waits for a 15 kHz boundary (specification, Subcarrier
       input and load order).
     - Bench run requesting the change before an odd 30 kHz symbol.
   * - S5
     - 90 + 10 MHz on each antenna does not fit when loads are taken whole
       in deadline order.
     - serious
     - The subcarrier port carries the carrier on every beat, so a small
       load can interrupt a large one. The schedule model reports the split.
     - Schedule model over the split.
