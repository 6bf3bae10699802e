Bernau-DUC design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
A second round read the revised plan and the requirements again, and a
third round the changes that followed the first full pass. Each row below is
a case that broke the plan, what was changed, and the test or run that covers
it.

So far the testbench runs, the unit tests, the schedule model, the Murphi
model and the early sign-off checks have been run for every row that names
them. The rows that need a routed database (R8, R10 and S3) were run on the
first routed database (run record First full pass to GDS and the whole
sign-off), where R10 missed its target and R8 and S3 showed hold misses of
up to 8 ps at FF, again on the third pass (run record Third full pass),
where all three met their targets, and on the fourth pass (run record
Fourth full pass), the signed-off database, where they meet them again.
The schedule case of R3 and S5 stays open with its figure in Bernau-DUC
schedule. Release 1.1's change to the clock switches had two review rounds
of its own (section Release 1.1), and R8, S3 and C1 were run again on the
ECO's database (run record Release 1.1 ECO) and on the second run's, the
signed-off release 1.1 (run record Release 1.1 ECO, second run: hold at FF
with ``scan_en`` free +8.9 ps, window count 0 at SS and FF).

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
       Equal start times load the larger count first and then the lower
       carrier index, which raises the widest unequal split from 1,800 +
       1,500 to 2,100 + 1,200 subcarriers (290 samples of margin in mode W,
       329 in mode N). Case C7 shows that the wider splits also depend on
       the placement. The subcarrier port lets the loader change carrier
       between any two beats, so a later schedule can lift the limit without
       a protocol change.
     - Schedule model over the listed splits. Bench run split with 2,100 +
       1,200 subcarriers in modes W and N.
   * - R4
     - The front end cannot tell which carrier the scheduler wants next, and
       the bus deadlocks when they disagree.
     - serious
     - ``sc_carrier`` names the carrier taken next. Symbols are taken by start
       time, ties to the larger count and then to the lower carrier index,
       and a silent symbol counts zero. The front end can compute this order
       from the registers while the counts stay unchanged (case C5).
     - The bench's front end follows ``sc_carrier`` and checks it against the
       order it derives from the registers. The split run has ties between
       different counts and a silent carrier between two sent ones.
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
       routed database: -8.0 ps at FF on macro data inputs. On the third
       pass's second run, after the hold ECO with ``scan_en`` free: +5.4 ps
       at FF in shift, +5.7 ps in func_w, +6.0 ps in func_n (sign-off
       slack). On the fourth pass, after the ECO's whole-block route:
       +4.8 ps at FF in shift and func_w, +4.9 ps in func_n. On release
       1.1's signed-off database (run record Release 1.1 ECO, second run):
       +8.9 ps at FF in shift, +9.7 ps in func_w, +9.8 ps in func_n.
       Passes.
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
       The first routed database read 448 ps (W) and 481 ps (N) with
       153 ps of skew. The third pass (run record Third full pass, designed
       tree, root delay aimed at the routed figure, leaves lifted by the
       ECO stage's clock pass) reads 351.7 ps (W) and 348.0 ps (N) with
       73.8 ps of skew in both modes in its second run, inside 350 +- 17.5
       ps and 80 ps. The fourth pass reads 352.0 ps (W) and 348.2 ps (N)
       with 74.8 ps of skew in both modes. Passes.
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
       signed-off shift mode does not see. On the final database of the
       third pass's second run it passes: hold +20.3 ps at SS and +6.0 ps
       at FF, no unclocked scan flop. On the fourth pass: +20.9 ps at SS,
       +4.8 ps at FF, no unclocked scan flop. On release 1.1's signed-off
       database: +22.9 ps at SS, +8.9 ps at FF, no unclocked scan flop.
       Passes.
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

Third round
-----------

The third round took the changes made after the first full pass: the clock
switch's reset path, the load order with ties to the larger count, and the
designed clock structure of the core and sample roots, read as scripted
before its first complete run. We ran ``make clock-switch-sim-synth`` (it
passes, with the figures of the switch change), the same sweep with a
monitor of each gate enable against its ICG's setup and hold window at SS, a
copy of the scheduler unit test with a transfer placed in the cycle that
decides a load, the schedule model over placements of the listed splits, and
a count of the loads in a trial build of the clock structure on the base
placement. The sweep on the final netlist, sign-off and the top-level
testbench were not run, since no netlist has the new RTL yet. The fixes of
C2 to C8 have been made since, and their rows name what covers them. C1 is
still open.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - C1
     - In mode N, ``rst_n`` falls shortly before a rising ``core_n`` edge,
       so that the N side's enable falls inside the setup and hold window of
       the ICG latch (47 to 28 ps before the edge at SS). The latch can then
       go metastable and put a runt pulse on the core root.
       The specification's Clocks section promises no pulse shorter than
       half a period for a reset in any state.
     - minor
     - None in the RTL. The runt can only come while every register behind
       the root is being reset, and the clean W edges that follow clear
       them. The specification must state the exception. Clearing
       ``b_enable`` on the next ``clk_b`` edge would remove it, but the N
       clocks would then have to run during every reset.
     - Closed in release 1.1, where the N enable falls on an edge of its own
       clock (section Release 1.1). ``make clock-switch-sim`` now counts
       every reset whose enable change falls in an ICG's window and fails
       on any. Release 1.0's netlist fails it (run record Release 1.1 ECO),
       the ECO's netlist passes it, and so does the netlist of the signed-off
       release 1.1 (run record Release 1.1 ECO, second run).
   * - C2
     - ``scan_mode`` changes while ``core_w`` or ``core_n`` runs. The gate
       enables follow it without a synchronizer, and 18 of the 768
       ``scan_mode`` changes in the core switch sweep fell inside an ICG's
       window. The integration notes only ask for ``scan_clk`` to be held
       low around the change.
     - minor
     - The integration notes (Clocks) ask for ``rst_n`` to be held low while
       ``scan_mode`` changes and for at least 100 ns after, so that a runt
       meets only registers in reset.
     - A rule for the top, not tested here. The sweep still passes such
       changes without timing checks, as for C1.
   * - C3
     - The sign-off crossing entry for the resets says that ``rst_n`` drives
       only asynchronous clears, among them those of both switches' flops.
       Since the reset change, the a-side flops have no clear and ``rst_n``
       reaches the D input of ``a_stage0`` through ``reset_request``, so the
       written reason no longer describes the netlist.
     - minor
     - The reason now names the level through ``reset_request`` into
       ``a_stage0``, the first stage of the a side's two-stage chain, and
       its bound of one core period in the crossing constraints.
     - ``signoff validate`` reads the entry. Sign-off crossings on the next
       netlist with the new switch (not run yet).
   * - C4
     - A transfer silences the carrier chosen next (``count`` 0 or 1, or
       ``en`` 0) and lands in the core cycle that decides its load. The
       decision reads ``next_sent`` from the cycle before, while the slot
       takes the settings of that cycle. With ``count`` 0 the slot gets K =
       0, the loader never raises ``load_done`` and ``sc_ready`` stays low
       until the run stops, so every later symbol underruns. With ``en`` 0
       the disabled carrier is loaded with its old count.
     - serious
     - The scheduler holds the selection (``next_*``) in the cycle that
       decides a load, so the slot copies exactly the settings that the
       decision saw. A transfer that lands in that cycle applies to the
       carrier's next symbol (Bernau-DUC schedule, section Symbols and load
       order).
     - Scheduler unit cases zero and disable, which failed on the previous
       RTL and pass. In zero, carrier 1's count goes to 0 in that cycle of
       its symbol 3: the previous RTL left the load open with K = 0, and 13
       of at least 19 symbols were read out. With ``en`` alone cleared,
       both RTL versions load the symbol with its old settings, as is now
       specified, so case disable also moves the window, which the previous
       RTL gave to the slot (4,448 samples matched no carrier).
   * - C5
     - The interface says that of two symbols with one start, the one with
       the larger count loads first, where the count is the one that the
       symbol is loaded with. A count transfer that lands after the first
       load of that start has opened, or in the two core cycles before,
       breaks this. In unit case change (mode W, 1,650 on every carrier),
       carrier 1 is raised to 1,700 while carrier 0's load of symbol 3
       opens, and carrier 0 (1,650) loads before carrier 1 (1,700). The
       front end cannot see when a load opens, so it cannot derive this
       order from the registers.
     - minor
     - The interface (Subcarrier port) states that ``sc_carrier`` decides,
       and that the order follows the registers only while the counts of
       carriers with a common start stay unchanged from a few cycles before
       the first of their loads is decided until the last.
     - Scheduler unit case change. No top-level run changes a count between
       tied loads (open).
   * - C6
     - The interface gives ``count`` as even, 2 to N, and says that 0 and
       values above N leave the carrier silent, but not what 1 or an odd
       value does. The RTL ignores bit 0, so 1 is silent, and 1,651 loads
       825 beats and ties with 1,650 on the carrier index, where a front end
       comparing the registers puts 1,651 first.
     - minor
     - The interface (PLACE_c and CFG_c) states that a count below 2 or
       above N leaves the carrier silent, and that otherwise bit 0 is
       ignored, so 1,651 loads and ranks as 1,650.
     - A statement of the RTL as it is. No run writes an odd count or a
       count of 1 (open).
   * - C7
     - The 2,100 + 1,200 split keeps 290 samples at the placement that the
       schedule model lists, where the smaller carrier crosses bin N/2
       (bins 1,060 to 2,259). With both carriers 24 bins higher (``first``
       3,070 and 1,084) it misses by 117 samples in mode W, with 702
       underruns in 31 symbols, and the margin falls by 15 samples a bin. A
       sweep of ``first`` in steps of 64 bins found misses at 8 of 64
       placements of 2,100 + 1,200 in mode W and 7 in mode N, and at 4 and 2
       of 2,050 + 1,250 and 1,950 + 1,350 (mode W), each with a carrier
       across bin N/2. 1,650 + 1,650, 1,800 + 1,500 and 1,850 + 1,450 missed
       at none.
     - serious
     - The specification (schedule, Margins, and interface, PLACE_c)
       supports splits above 1,800 + 1,500 only when no carrier crosses bin
       N/2. The RTL is unchanged.
     - ``make model`` sweeps the first bin in steps of 64 for the listed
       splits in modes W and N and fails if a supported placement misses.
       Inside placements of 2,100 + 1,200 keep at least 647 samples (W) and
       684 (N). The misses across N/2 are reported as open.
   * - C8
     - The sample root is built to the depth of the core root, 16 taps for
       its 140 ungated registers. Their 64 groups hold about two registers
       each, below the least share of eight, so the shares merge onto a few
       taps. In the trial build 7 of the sample root's 23 trunk and tree
       buffers (BUFx16f, SLVT) drive no load, and they serve no function.
     - minor
     - Fixed in the clock scripts. Once the gate level is built, the buffers
       of each root's tree left without loads are removed from the bottom up
       (``buffers_unloaded_remove`` in flow/clock_tree.tcl). The used branches keep their
       depth, so the match with the core root holds.
     - The first clock tree run on the netlist with the new RTL removed 45
       buffers on the sample root and one on the core root (``FLW-0746`` in
       its log). No check fails on a clock buffer without loads.

Release 1.1
-----------

Release 1.1 changes the clock switches (C1) by an ECO on release 1.0's
database. Two review rounds read the requirements, the changed sections
Resets and Clocks of the plan and the integration notes, and the patched
switch. The first round took the switch with the N enable cleared on its own
edge and a W-side clear at power-up (D1 to D6). Its fixes added the count of
six W edges for a stopped N input and the parameter of the AHB root, and the
second round took that revision (E1 to E6). The reviewers ran zero-delay
RTL simulations, the switches cut out of synthesized and routed netlists in
Icarus with SDF at SS and FF, and OpenSTA on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - D1
     - The AHB root's b input and select are tied to 0. Without the
       asynchronous clear, its ``b_enable`` is clocked by nothing and keeps
       its power-up value, and synthesis tied the root's gate enable low, so
       the hclk root never ran.
     - serious
     - ``duc_clock_switch`` has a parameter ``HAS_B``, and the AHB root is
       built with ``HAS_B = 0``, which holds its b side off. Synthesis then
       reduces its a flops to constants, as in release 1.0.
     - ``make clock-switch-sim`` on the ECO's netlist, AHB switch at SS and
       FF; the switch synthesis copies each instance's parameters from the
       block.
   * - D2
     - A switch powers up with ``b_enable`` set while its N input does not
       run. Nothing clears ``b_enable``, the W side is held clear, and the
       root has no edge for the whole reset. A later N start put both
       inputs on the root for one N period (a 106.9 ps low pulse).
     - serious
     - The W side counts six of its edges in reset (``a_wait``) and then
       clears ``b_enable`` asynchronously, which a stopped N input allows
       (Bernau-DUC specification, section Clocks).
     - Netlist sweep, power-up cases with the N input started only after
       ``rst_n`` has risen.
   * - D3
     - The plan said that a stopped N input restarted after ``rst_n`` rose
       hands over after one more pulse. ``mode_sel`` is cleared by then, so
       both inputs were enabled for one N period.
     - minor
     - With the count of D2, ``b_enable`` is clear before ``rst_n`` rises,
       so a later start meets a switch on W. The plan states it.
     - Netlist sweep, N stopped at the fall of ``rst_n`` and restarted after
       its rise.
   * - D4
     - The plan's example (a reset 30 ps before a rising ``core_n`` edge)
       ignored the path from ``rst_n`` to the enable flop, 61 to 84 ps at SS
       in the switch alone, so that edge's enable stays set and two N pulses
       pass. The netlist sweep's SDF had every asynchronous clear arc at
       zero.
     - minor
     - The plan gives the routed figure (about 0.7 ns at SS) and an example
       1 ns ahead of the edge. The extraction writes the clear arcs and
       fails if one is zero.
     - Netlist sweep at SS and FF with the clear arcs.
   * - D5
     - The plan's figures summed rounded parts (73.3 ns for 73.2) and called
       a bound on the first W edge a time without any edge.
     - minor
     - Reworded as bounds on the first W edge after ``rst_n`` reaches the
       switch.
     - Arithmetic.
   * - D6
     - The netlist sweep forced the power-up state while the W-side clear
       was still unknown, and counted the fall of the last pulse as a
       change of clock.
     - minor
     - The power-up state is loaded twice, and only rising edges count.
     - Netlist sweep.
   * - E1
     - An N input stopped in a reset restarts 104 to 124 ps after the sixth
       W edge (SS). The count's asynchronous clear of ``b_enable`` then falls
       inside the ICG's window. No RTL can time an asynchronous clear
       against a clock that may come back at any time.
     - serious
     - The specification (Clocks) and the integration notes let a stopped
       N input start again only after eight W periods of the reset, the
       one at power-up included, or after ``rst_n`` has risen.
     - Netlist sweep: restarts eight W periods or more into the reset count;
       earlier restarts run as a labelled group outside the specification
       and are reported, not counted.
   * - E2
     - Power-up with an N input already running and ``a_wait`` near full at
       random: the clear can meet the running N input's enable in its
       window.
     - minor
     - Covered by the start rule of E1, which holds at power-up: the N
       clocks start at least eight W periods after the W clocks while
       ``rst_n`` is low.
     - Netlist sweep: power-up with N started by the rule counts; N running
       from power-up runs as a labelled group and is reported.
   * - E3
     - In the routed block the path from the ``rst_n`` pin to the enable
       flop's input is 695 ps at SS and 440 ps at FF, against 85 ps in the
       plan's text, so its example let two N pulses through.
     - minor
     - The plan gives the routed figures and an example 1 ns ahead of the
       edge.
     - Timing of the path on the ECO's database (run record Release 1.1
       ECO).
   * - E4
     - As D4: the sweep's SDF zeroed every clear arc.
     - minor
     - As D4.
     - As D4.
   * - E5
     - The bounds for a stopped N input (7.3 and 73.2 ns) left out the
       cells' delay and the reset tree.
     - minor
     - The plan bounds the first W edge at 7.7 ns and 73.6 ns after
       ``rst_n`` reaches the switch, and names the reset tree's 0.3 ns.
     - Netlist sweep, stopped cases, against the plan's bounds.
   * - E6
     - At power-up a W clock that starts late, or a reset shorter than six
       W edges of a running W clock, leaves ``b_enable`` set when ``rst_n``
       rises, and the root stays on a stopped N input.
     - minor
     - The plan asks for ``rst_n`` to stay low 100 ns after the later W clock
       has started, and states what a shorter reset leaves.
     - A rule for the top; no run.
   * - E7
     - Found by the netlist sweep after E1's first fix, which let a stopped
       N input start from the seventh W edge of the reset. A W edge that
       comes within about 32 ps (SS) of ``rst_n`` reaching the switch is
       not counted, so the clear acts up to seven W periods and 0.15 ns
       after the fall. Restarts 174 to 190 ps after the seventh edge met it
       inside the ICG's window (SS, both switches), and one 12.7 ps after
       it passed an N pulse.
     - serious
     - The rule counts eight W periods of the reset (6.5 ns and 65.1 ns)
       from the later of the fall of ``rst_n`` and the start of the W input.
     - Netlist sweep, restarts and power-up starts from eight W periods.

Of release 1.0's rows, C1 is closed by this release (row C1 above names the
run), C2 stays open as a rule for the top, and C5 and C6 still lack a
top-level run.

Release 2.0
-----------

Release 2.0 adds the staging store (Bernau-DUC release 2.0: staging
store), taking up R3's limit with an eleventh macro. The plan's section on
it was reviewed in one round against the requirements for all three kinds
of fault, working cases through the bus, ring, copy, transform macros,
engine, readout and drain (F1 to F5). The written specification of the
ring, admission, bus side and copy then went to a reviewer with no part in
it, who had only the requirements, the plan and the specification, and
worked cases through it without RTL or models (G1 to G7). The
specification was changed for every row before the RTL was finished.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - F1
     - A 2,940- or 3,300-subcarrier symbol does not fit in the 2,048-word
       ring, so a copy that waits for its whole symbol never starts,
       ``sc_ready`` stays low and the block hangs.
     - serious
     - Every copy follows the bus: it starts when its pair frees and stalls
       on an empty ring. A pair is then held for about (2,940 - R)/2 sample
       periods, R being the symbol's words already in the ring.
     - Schedule model with 3,300 + 0 and 90 + 10 MHz in both modes;
       testbench runs wide_w (90 + 10 MHz and 3,300) and wide_n.
   * - F2
     - Four aligned carriers of 1,650 in mode W with W = 128: with the bus
       limited only by ring space, 1,530 to 2,355 words wait before the
       pair frees, so the ring fills in the commonest case.
     - serious
     - A beat is asked for only while the ring, counting every beat that
       may still arrive, stays within 2,042 words, the 2,048 of the macro
       less the three beats that can be in flight. The first bound of
       1,536 stopped the widest splits in the schedule model, and 2,042
       keeps every case of release 1.1 at its margin.
     - Schedule model, ring peak of every case, and a run with a bound of
       2,050 words that must fail on an overwritten word; assertion on the
       bound in the loader; ring unit test, whose peak must be exactly
       2,042 words and which fails on a copy with a bound of 2,044.
   * - F3
     - ``CTRL.run`` falls with 1,650 words waiting. At the next start the
       copy of symbol 0 reads the stale words as its bins, and every later
       symbol is shifted.
     - serious
     - The ring's pointers clear on every entry to idle, besides ``rst_n``
       and the mode switch sequence.
     - Testbench run restart: the radio stops with the ring within 64
       words of its bound, which the testbench bounds from ``sc_ready``
       (at least 1,978 words), then restarts, bit-exact.
   * - F4
     - Release 1.1's limits with their outline goal of 87,000 to 88,900
       um² fail every run, since eleven macros need about 97,900 um².
     - serious
     - Release 2.0's limits are release 1.1's without the outline goal and
       with the same ceiling of 100,000 cells; the new outline goal follows
       the RTL freeze. The outline and pin positions change, the pin order
       does not.
     - ``signoff validate`` on the limits; ``signoff run`` of level
       ``duc2`` at the first full pass.
   * - F5
     - ``make signoff`` over both releases would take about 11 hours, and
       the two cannot run side by side in the machine's memory.
     - minor
     - ``make signoff`` builds and signs off release 2.0 alone;
       ``make signoff-1.1`` rebuilds release 1.1 with its own target.
     - One ``make signoff`` of release 2.0 from an empty build folder,
       with its time in the run record.
   * - G1
     - The bus moved on once a symbol's last beat had been asked for. If
       the front end held ``sc_valid`` low at that edge, the beat was never
       asked for again, and the copy took the next symbol's first two words
       as the last two bins.
     - serious
     - The bus moves on only once every beat has been taken, with
       ``sc_ready`` low for one period while the last beat may still
       arrive, as in release 1.1.
     - Testbench run counts, whose front end holds back every last beat
       once, fails on a copy of the loader whose bus moves to the next
       symbol once the last beat has been asked for
       (``make duc2-testbench-g1``). The ring unit test fails on the same
       copy on ``sc_carrier``.
   * - G2
     - A beat taken under the last ``sc_ready`` of a stop, the second word
       of a beat cut by the clear, or words in the copy's prefetch queue
       survived the clear and became the first bins after a restart.
     - serious
     - Every beat taken while ``run_clear`` is high is dropped, no ring
       write or copy read starts then, and the prefetch queue and reads in
       flight are cleared too.
     - Testbench run restart.
   * - G3
     - Admission reuses release 1.1's decision on a selection registered
       one cycle earlier and ranks two cycles earlier. With two admissions
       in consecutive cycles, four aligned carriers reaching the horizon
       together admit carrier 0 twice.
     - serious
     - Admissions are at least four core cycles apart.
     - Every testbench run with aligned carriers (workload, wide_w, counts).
   * - G4
     - The interface document still said that ``sc_ready`` is low whenever
       no load is open, and gave release 1.1's split limits.
     - serious
     - The interface states release 2.0's ``sc_ready`` and order, and
       points to release 2.0's supported splits, which only the schedule
       model's table settles.
     - Reading of the interface; the testbench runs are written from it.
   * - G5
     - The split rule for mode N accepted 1,650 at 15 kHz plus 1,650 at
       30 kHz on one antenna, which needs 113% of the bus.
     - minor
     - Mode N's rule is ``A15 + 2 B30`` at most 3,300 per antenna.
     - Schedule model, mixed cases of mode N.
   * - G6
     - "A transfer at least ``HORIZON`` ahead reaches the symbol" failed at
       exactly ``HORIZON`` and for an odd 30 kHz symbol held back by a
       change to 15 kHz.
     - minor
     - The specification says more than ``HORIZON`` and three core cycles,
       with the held-back symbol as the exception.
     - A statement; no run.
   * - G7
     - The model's check of the ring's peak can never fail, since the bus
       rule enforces it, and ``K/2`` was undefined for odd counts.
     - minor
     - The model checks that the ring never holds more than the store's
       2,048 words, which a bus bound over 2,048 less the words in flight
       would break; ``make model-schedule`` runs the bound at 2,050 words and
       requires that run to fail on an overwritten word. A symbol takes
       ``floor(K/2)`` beats.
     - ``make model``.
   * - G8
     - Found by the restart run on the netlists, not by a reviewer: the
       engine's launch check compares the time with ``head_earliest``, which
       follows the head of the queue two cycles late, so the first push into
       an empty queue is checked against the slot that was there before.
       That slot has been launched already, so its earliest time has passed,
       and with the engine idle the new head launched up to 1,044 samples
       before the rule of ``TAIL_LIMIT`` allows, from the bench's own reset
       in 6 of its 12 runs (29 launches) and after a reset from a random
       state. The output stayed bit-exact in every run. The same logic is in
       release 1.1.
     - serious
     - Release 2.0: the check is blocked for the two cycles after a push
       into an empty queue (two flops in ``duc_sched``), so a launch
       straight after such a push comes two core cycles later. Release 1.1
       keeps the logic as released: open there.
     - ``make duc2-launch-probe``: a probe bound into the scheduler checks
       every launch against the earliest time of the slot at the head in
       that cycle, in the 12 testbench runs and from random starts (seeds 3
       and 4); none is early. ``make duc2-launch-probe-bad`` catches early
       launches in mixed, split and counts on a copy without the block.
       Release 1.1's patched RTL with the probe launched early in hreset,
       split and counts (run by hand).

Hand-off review of release 2.0
------------------------------

The README, the integration notes, the interface document and the second
pass's views went to a reviewer with no part in the design, who read them as
the integrator of a top would. The reviewer loaded the LEF and each Liberty
model in OpenROAD and OpenSTA, compared the pins across RTL, LEF, Liberty,
pin order and notes, timed a trial top with the models in every mode at SS
and FF and routed a top to the LEF (H1 to H12). The views agreed with the
RTL and the notes in every pin, loaded without warnings and routed clean;
the findings are in the documents around them. The reviewer did not read the
specification, the test plan or the run records, and ran no flow stage,
simulation or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - H1
     - The README named neither release 2.0's views nor their make targets,
       clocks or budgets, and said ``make signoff`` wrote no views.
     - serious
     - README, section Hand-off views of release 2.0, and the commands
       table.
     - Reading.
   * - H2
     - The integration notes did not say that release 2.0 is not signed
       off, left out review case G8, gave release 1.1's 90 + 10 MHz miss
       without its release, and took the GDS, netlists, SPEF and SDC from a
       commit whose flow does not reproduce them.
     - serious
     - A sign-off status paragraph opens the notes' section Release 2.0;
       the miss is marked as release 1.1's; the notes say that a top takes
       every view from the deciding run.
     - Reading; the deciding run writes every view from one run of the
       flow.
   * - H3
     - No port budgets, no reference point for them, no insertion for
       ``hclk`` or at FF, and no word on where the front end's registers may
       sit; the trial top at FF met hold only with the front end's tree at
       250 ps, not at 200 ps.
     - serious
     - Integration notes, section Release 2.0, Clock pins and port budgets:
       the budgets of every port group with their reference, the clock
       tree paths of each clock at SS and FF, and the windows that a trial
       top timed with the views gives for each clock.
     - Trial top timed with the late and early models in every mode at SS
       and FF (described in the notes so that a top can repeat it).
   * - H4
     - ``smp_w`` must rise with ``core_w`` "within the skew that the top
       allots", with no figure, and the models carry no arc between the two
       pins, so a top's timing cannot see an offset.
     - serious
     - The notes give the rule and the figures that the block was closed
       with; the block's worst slack covers an offset of 2.7 ps either way,
       and the top checks the offset in its own clock report. The bound is
       taken from the block's worst paths overall, not from its crossings
       alone, which were not timed for it.
     - A statement; no run.
   * - H5
     - The notes called both clock tree paths of a clock pin "the tree's
       insertion", while the min figure (about 20 ps) is the clock switch's
       flops beside the pin, which a top's tree builder reads by default.
     - minor
     - Integration notes, section Views: what each figure is, and that a
       top's tree builder should not read them as the insertion.
     - Reading of the models; no tree built in a top.
   * - H6
     - ``rst_n`` has setup arcs to five clock pins and no word on how a top
       constrains it; ``hresp`` has no arc and stays unconstrained.
     - minor
     - The notes give ``rst_n``'s input delay and hold rule and the
       figures of the trial top, and say that ``hresp`` is tied low.
     - Trial top with an input delay on ``rst_n``.
   * - H7
     - The Liberty models have ``VDD`` and ``VSS`` as plain inputs, no
       ``max_transition`` or ``max_capacitance``, and an area that is the
       cells' only; the LEF marks clock pins USE SIGNAL and has no antenna
       data.
     - minor
     - Stated in the integration notes, section Views, with what a top
       does about each. The views are unchanged.
     - Reading of the views.
   * - H8
     - Nothing said that the block's origin must lie on the 0.048 um track
       grid; at y = 62.0 um the west pins had no router access.
     - minor
     - Integration notes, section Release 2.0, Outline and pins.
     - Route trial at y = 62.0 um (DRT-0073) and 61.92 um (no violation).
   * - H9
     - Release 1.x's pin rows and pin script were given without their
       release, and the notes still expected the positions to match.
     - minor
     - Marked as release 1.x's; the positions are stated as those of the
       views.
     - Reading against ``duc2/views/duc_pin_order.tsv``.
   * - H10
     - The interface document gave release 1.1's split limit without its
       release, and the notes left out the model's fixed 10-bin gap between
       carriers and that the antennas are loaded differently only around
       DC.
     - minor
     - Interface document, PLACE_c and CFG_c, and the notes' section
       Supported carriers.
     - Reading.
   * - H11
     - ``ID`` reads 0x0DC0_0001 in release 1.1 and 2.0 alike, so software
       cannot tell the releases apart.
     - minor
     - Open: release 2.0's RTL is frozen; the interface document states it.
     - Reading of the register map.
   * - H12
     - ``make -n signoff``, ``make -n ci`` and ``make -n`` of the flow
       stages are not dry runs: their recipes put the nested make and
       ``signoff run`` on one shell line, which make runs even under -n.
     - minor
     - Open: the recipes are those of the deciding run; the README warns
       of it.
     - Reading of the Makefile.

Release 1.1 pair sharing
------------------------

Pair sharing is the schedule planned for release 1.1's uneven 30 kHz splits
of mode N: while every carrier is at 30 kHz, two 2,048-point symbols share a
pair of transform macros, one in each half (run record Release 1.1 pair
sharing in the schedule model). It exists only in the schedule model. A
reviewer with no part in it read the requirements, the schedule and that run
record, ran the model with cases of its own (other gaps, first bins, W per
carrier, antennas loaded differently, 137 placements between the grid
points, 60 random mixes, the join limit at its edges, late starts) and
recomputed the budget. Every case with fixed carriers and the
normal start kept a margin of at least 2,171 samples. The review did not
run carrier changes during a run, which the model cannot express, the RTL,
the Murphi model or the full placement sweep. All three cases are open,
since the rule has no RTL yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - The change into and out of sharing is not defined. With 1,600 + 48
       on both antennas and carrier 1 changed to 15 kHz, no instant of
       130,560 samples had two macros wholly free, so a 4,096-point load
       could open only behind two occupants in each macro, which the
       loader's occupant inputs do not carry, and the orientation of a
       macro with two earlier transforms is not given. Stopping every load
       took 816 to 1,101 samples to free two macros. The change from 15 to
       30 kHz and the switch between modes W and N have the same gap.
     - major
     - Open: the rule must state when the flag is sampled, what the first
       whole-macro load waits for and how the orientation carries over.
     - A carrier change in the schedule model, and testbench runs of
       1,600 + 48 with carrier 1 to 15 kHz and back, and W to N to W.
   * - P2
     - A late start is much worse with the readout held by the engine.
       With 1,648 + 2 and the first loads 3,000 samples ahead instead of
       8,192, carrier 3 is late in symbols 0 to 13 (838 samples at symbol
       0), every time while its readout was held, and with 1,500 samples
       it stays late to symbol 37. Without sharing, 824 + 824 keeps 807
       samples at 3,000. A guard against an engine start beside a readout
       within one run of the drain helped at 3,000 and was worse at 1,500.
     - minor
     - Open: a guard chosen on these cases, and the recovery after a late
       start stated in the specification; major if a restart or a switch
       between modes can start the schedule with less than about 3,800
       samples of lead.
     - The two late starts as model cases and as a testbench run.
   * - P3
     - The rule leaves choices that move margins: which half becomes
       logical macro 0 (1,200 + 450 moves from 3,460.9 to 3,558), the tie
       order of the 24 pairs of halves, which halves a join takes when
       several are free (62 of 124 joins at 1,648 + 2 with 428 + 428),
       the fall-back when none is free, the join limit (214 samples of a
       428-sample run; at 213, 1,222 + 428 moves from 2,384 to 3,450.9), and
       whether a 15 kHz carrier with a count above N counts as sent.
     - minor
     - The run record now gives each choice as the model makes it. Open:
       a count above N counts as sent in the model, and none of the
       choices has RTL.
     - Unit tests of the scheduler for the join, a join with several free
       pairs and the limit at 428 and 430 subcarriers.
