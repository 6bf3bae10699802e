Bernau-DUC verification
=======================

The top-level testbench (tb/duc_tb.sv) drives `duc` only through its ports
and checks every output sample of every run exactly against the whole-block
model (model/duc_model.py). The model takes the carrier settings, the
subcarriers and the moments at which settings change, and computes the tx
stream with the engine arithmetic of model/engine.py, the window and
overlap-add of the specification, the accumulator's wrap at ``IQ_BITS`` and
the drain's saturation. The testbench and the RTL are written from the
specification by different people, and the testbench never looks inside the
design.

How a run works
---------------

Each run is a script that model/vectors.py writes to tests/cases/<run>/
together with the list of symbol loads and the expected samples. The script
holds the AHB accesses, waits, resets and checks, and the testbench carries
it out line by line. A run can contain several segments, one for each start
of the radio (after a reset or a mode switch), each with its own expected
samples starting at ``t = 0``.

The subcarriers are not stored. Subcarrier ``i`` of a symbol is a 32-bit hash
of the seed, the segment, the carrier, the symbol's load number and ``i``,
with I in the lower and Q in the upper half, shifted right by the run's
amplitude shift. The model and the front end compute the same hash, which
keeps the committed vectors small.

The testbench has four parts:

===============  ============================================================
part             what it does and checks
===============  ============================================================
clocks           ``core_w`` at ``+period_ns`` (0.8138 ns), ``core_n`` at twice
                 that, ``smp_w`` and ``smp_n`` rising on every tenth edge of
                 their core clock, ``hclk`` at 4 ns with a random phase,
                 ``scan_clk`` held low
AHB master       pipelined transfers, a second slave on the same bus whose data
                 phases (with wait states) drive ``hready`` independently of
                 ``hreadyout``, ``hsel`` cycles without a transfer, random
                 other-slave traffic. Checks every read, ``hresp`` always
                 OKAY, no wait state on a read, ``hreadyout`` high whenever
                 no data phase of this slave is pending and during ``hresetn``
front end        one read position per carrier, presents the next beat of the
                 carrier that ``sc_carrier`` names, optional random gaps in
                 ``sc_valid``. Checks ``sc_carrier`` on every cycle with
                 ``sc_ready`` high against the load order that the model
                 derives from the registers (start time, then the larger
                 count, then the lower carrier index)
output checker   compares ``tx_data`` and ``tx_sync`` with the expected samples,
                 checks that ``tx_valid`` stays high from ``t = 0`` until the
                 run is stopped, that ``tx_data`` is zero while ``tx_valid``
                 is low, and the time from the start (or mode switch) write
                 to the first valid sample
===============  ============================================================

The first valid sample must come no earlier than 8,396 samples after the
write that starts the run or switches the mode, because the core first clears
the output buffers for 2,048 core cycles (204.8 samples) and then counts
``START_DELAY``. The latest is 8,592 samples after a start from idle and 8,768
after a mode switch, as the specification gives them. The present RTL takes
8,401 to 8,411.

Inputs change 0.1 ns after a clock edge and outputs are read 0.1 ns before
one. A watchdog ends every run, and every wait in a script has a time-out.
The last line of a passing run is ``BENCH PASS``.

A run can also stop the front end in the middle of a load until the carrier
reports an underrun, and then let it go on where it stopped. The output is
not compared from 64 samples before the start of that load's symbol until a
number of samples after the front end goes on, which the script sets to cover
the time the schedule needs to catch up (the specification leaves the
samples of a late symbol undefined until then). After that the run must go on
for a given number of samples and is compared exactly again, and no further
underrun may be flagged.

A settings change must reach the core between the start of one load of the
carrier and the start of the next. The script waits for the first beat of
the load, holds back its last beat, writes ``PLACE`` and ``CFG``, waits for
``STATUS.cfg_busy`` to fall and then releases the beat. The model applies the
change from the carrier's next load on (with the wait for a 15 kHz boundary
on a change from 30 to 15 kHz).

Runs
----

The times are the wall time of each run for the full RTL in Verilator on one
thread (``make bench`` at commit b81ce95), the better of two on a shared
machine, 27.2 s together. Signoff's bench check at the same commit, running
four at a time, counted 27.9 s for the set against its budget of 40 s, and
29.1 s for the runs of the commit before it, run just before. The machine's
load moves the sum by more than the hreset run's rst_n in mode N adds to it
(2.3 s to 2.7 s for that run in the same two checks). The engine's activity
sets the cost,
about 10 core cycles of simulation for every sample of output time, and every
start of the radio costs the 8,192 samples of ``START_DELAY`` before the
first output.

========  ====  ============================================================  ==========  =====
run       mode  what it shows                                                 review      time
========  ====  ============================================================  ==========  =====
workload  W     Two half-band carriers on each antenna (1,650 subcarriers,    R2, R6      6.0 s
                W = 128, one placement wrapping past bin 4,095, the 15 kHz
                bit set and ignored), sustained through the long-prefix
                symbol at ``t`` = 61,440. Prints ``FIGURE cycles_per_point``
                from ``CTRL.snap``, ``BUSY`` and ``POINTS``, and checks
                ``BUSY`` against 8,361 cycles a transform and ``POINTS``
                against the loads taken and the symbols sent. This is the
                run whose activity gives power, and it prints the steady
                window as ``FIGURE steady_from_ns`` and ``steady_to_ns``.
mixed     N     Four aligned carriers with W = 128 and spacings 30/15/15/30   R2, R4      4.3 s
                (carriers 0 to 3), so each antenna mixes 15 and 30 kHz,
                through the long-prefix symbol at ``t`` = 30,720, where both
                numerologies start a new half subframe. At every 15 kHz
                boundary the loads come as carriers 1, 2, 0, 3. The four
                ``CFG`` writes go back to back on the one transfer channel,
                one of them twice. Gaps on the subcarrier bus, other-slave
                AHB traffic and some saturated output.
four30    N     Four 30 kHz carriers of 824 subcarriers, three with W = 128   R1          1.5 s
                and one without a window. Fails above 2.1 cycles a point and
                checks 4,265 cycles a transform.
switch    W, N  W to N to W under traffic, each switch written in             R3, R6, S1  3.6 s
                mid-symbol, with an unequal split (1,800 and 1,500
                subcarriers around DC on each antenna, W = 128 and 64,
                loaded as carriers 0, 2, 1, 3) in both modes, at 15 kHz in
                mode N. Both segments run into their second symbol, so the
                two carriers of each antenna hold tails at once. The first
                valid sample of the new mode must come within two
                4,096-point symbol periods (8,768 samples) of the write.
reset     W     The front end stops in the middle of carrier 0's first load   R7, R9      1.6 s
                until the carrier reports an underrun, then goes on. The
                output is compared again from 3,000 samples after that (the
                schedule needs about 2,200 here) until 7,168, a whole turn
                of the output buffer past the late samples, and no further
                underrun may come. ``rst_n`` of 100 ns asserted between two
                sample edges while a beat is presented (``sc_ready`` and
                ``tx_valid`` must fall at once), register reads during it
                (idle in mode W, ``CTRL``, ``ERROR``, ``BUSY`` and
                ``POINTS`` zero) and an access in the first hclk cycle after
                it. ``rst_n`` alone and with ``hresetn`` in each of the
                first fourteen hclk cycles after a ``CFG`` write, each
                followed by a write in the first cycle. A start stopped in
                its start delay, which must open no port. A start stopped
                early in its buffer clear and a new start 0.8 us later: the
                ports stay closed, and the new start must clear in full, so
                its first valid sample comes at least 8,396 samples after
                its write. That run has one carrier of the whole band (3,300
                subcarriers, W = 0) and one enabled with a count of zero,
                and ends with both resets together in mid-beat. Carriers
                with more subcarriers than ``N``, with a count of zero, or
                disabled are never asked for.
hreset    N, W  ``hresetn`` of 20 ns in each of the first sixteen hclk        R7, R9, S2  2.6 s
                cycles after a ``CFG`` write (the transfer holds
                ``cfg_busy`` for about ten), on all four 30 kHz carriers
                under traffic: the next symbol must use the new settings,
                intact. Placement and count alternate between two bit
                patterns, and every setting has a window length of its own.
                In every other step the first access after the reset is
                accepted while another slave owns the data phase, and in
                four steps it is a write. The same over twelve cycles of a
                ``CTRL`` snapshot transfer, then a plain change on one more
                symbol of every carrier. The output is checked throughout,
                so neither the settings nor the clock mode may move.
                The mode N segment ends with ``rst_n`` of 100 ns alone in
                mid-beat, with the register reads during it. Both N clocks
                stop 32.6 ns into the reset and stay stopped, so the block
                must leave reset on the W clocks alone. ``PLACE_1``,
                written just before, must be kept, the first access after
                the reset writes ``CFG_1`` and its transfer must end,
                ``STATUS`` must read idle in mode W and the ports must stay
                closed. A start in mode W then must load carrier 1 alone
                (1,000 subcarriers, W = 96), because the reset cleared the
                other three, and its first 1,088 samples are compared. A
                copy of the RTL whose switches do not ask for W in reset
                (``reset_request`` held at 0) fails here, with ``STATUS``
                at 0x23 and the transfer never ending. With the N clocks
                left running that copy passes, because they bring both
                switches back to W after ``rst_n`` rises.
settings  N     Placement, count and window changed on every symbol of every  R5, S4      3.6 s
                carrier up to ``t`` = 26,336, each with a window length of
                its own (placements that wrap, K = N, K = 2, window register
                values 127, 200 and 255 on carrier 0), a 30 to 15 kHz change
                asked for before an odd 30 kHz symbol (the symbol held back
                at 30 kHz ties with carrier 0 and must be ordered by its
                previous count, 310 against 584, not by the new 746), 15 to
                30 kHz changes on three carriers, a misplaced ``sc_last``
                (length flag, write one to clear), register access rules
                (unmapped addresses, byte size and unaligned address, write
                then read back to back, ``hsel`` without a transfer). Before
                the carriers are enabled, six starts are each stopped 3.32
                to 3.34 us after their write, around the end of the 3.33 us
                buffer clear, so that the stop lands in the clear, while the
                run waits for its sample edge, or in the start delay. No
                port may open.
split     W, N  The widest supported unequal split, 2,100 and 1,200           R3, R4      4.0 s
                subcarriers on each antenna with W = 128, placed so that
                neither carrier crosses bin N/2. The larger carrier holds
                bins 2,816 to 819 across DC and the smaller 830 to 2,029. Of
                the supported points of the schedule model's placement sweep
                for this split, this one keeps the least margin, 647 samples
                in mode W and 684 in mode N, on the first symbol, which the
                run covers. In mode W the larger carriers are 0 and 2, so
                every symbol time loads carriers 0, 2, 1, 3, and then at 15
                kHz in mode N they are 1 and 2, which load as 1, 2, 0, 3.
                Both segments end 256 samples after their second symbol and
                check ``BUSY`` against 8,361 cycles a transform. In the
                order with ties to the carrier index alone the schedule
                model makes carrier 3 late by 53 samples from the third
                symbol on, in both modes. The RTL from before the tie rule
                changed fails this run at its first tie, where
                ``sc_carrier`` names carrier 1 before carrier 2. With
                vectors made in that order it fails on antenna 1 at ``t`` =
                8,769 in mode W, where carrier 3's third symbol begins.
                Moving the carriers off bin N/2 left the run's time as it
                was (4.18 s before and 4.20 s after, better of two, back to
                back). A last segment at 30 kHz puts a silent carrier (3,000
                subcarriers, above N) between carrier 0 (824) and the larger
                carrier 2 (1,650), which must still load as 2, 0, and
                enables carrier 3 with a count of zero.
========  ====  ============================================================  ==========  =====

Release 2.0 runs
~~~~~~~~~~~~~~~~

Release 2.0 (Bernau-DUC release 2.0: staging store) runs the eight runs
above unchanged and four more, which release 2.0's bench lists after them.
Their margins come from the schedule model with the ring. The front end in
these runs can hold back each symbol's last beat once, and a run can wait
until ``sc_ready`` has been low for a given number of sample periods in
mid-load.

========  ====  ============================================================  ==========
run       mode  what it shows                                                 review
========  ====  ============================================================  ==========
wide_w    W     Antenna 0 with 2,940 + 288 subcarriers (90 + 10 MHz) and      F1, G3
                antenna 1 with one carrier of 3,300, both wide carriers
                across bin N/2, to ``t`` = 66,144, past the second
                long-prefix symbol (model margin 948 samples). A second
                segment carries 90 + 10 MHz on both antennas to ``t`` =
                5,472 (margin 258). Release 1.1's RTL passes the first
                segment and fails the second at ``t`` = 4,432, where
                carrier 3 is late.
wide_n    N     First 1,600 + 48 subcarriers at 30 kHz on each antenna, the   F1
                larger carrier around DC (first bin 1,248) and the smaller
                ten bins above its end (810), W = 128, to ``t`` = 17,824,
                with ``ERROR`` zero (model margin 3,000 samples). Then
                2,940 + 288 subcarriers at 15 kHz (45 + 5 MHz) on each
                antenna, one carrier across bin N/2 and one across DC, to
                ``t`` = 35,392, past the second long-prefix symbol (margin
                311). Release 1.1's RTL fails the first segment at ``t`` =
                15,314, where carrier 3's symbol at 15,376 is late and
                antenna 1 differs.
restart   W     Four aligned carriers of 1,650. The run waits until           F3, G2
                ``sc_ready`` has been low for 64 sample periods in mid-load
                and two beats in a row have been taken, so the ring holds
                about 2,031 words, a beat is in flight and a copy runs, and
                then stops the radio. From the ports the testbench bounds
                the fill at the stop and requires at least 1,978 words, 64
                below the bound. After the restart the output is compared
                bit-exact to ``t`` = 4,704.
counts    W, N  Carrier 0 with a count of 1 (silent), carrier 2 with 1,651    C5, C6, G1
                (825 beats, tied with carrier 1's 1,650 and loaded after it
                on the index), and every last beat held back once. While
                carrier 3's last beat of symbol 1 is held past the horizon
                of symbol 2, its count goes to 1,701, so the order of that
                symbol time is free and the front end follows
                ``sc_carrier``; from symbol 3 on carrier 3 loads first.
                Release 2.0 loads 1, 2, 3 there and release 1.1 3, 1, 2.
                Three segments follow, each compared bit-exact with
                ``ERROR`` zero at its end. In mode W every carrier is
                silent (1,200 subcarriers, W = 64, disabled) and carrier 0
                is enabled at ``t`` = 6,819, so that its transfer lands
                about 6,390 samples before its symbol at 13,216, which must
                be sent at its start. Then one carrier (1,200, W = 0) runs
                alone and is disabled three times, each time for
                ``HORIZON`` and 2.3 to 2.5 symbol periods, and enabled again
                with the transfer landing 3,000, 5,000 and 1,000 samples
                before a symbol start (``t`` = 21,984, 48,288 and 70,272).
                Every symbol that starts more than ``HORIZON`` after an
                enable is sent (from 26,368, 52,672 and 79,040), to ``t`` =
                84,448. Each disable lands about 2,200 samples from the
                horizon of the symbols on either side. Last, in mode N,
                carriers 0 and 2 at 15 kHz (600 and 300) run and carrier 3
                at 30 kHz (400, W = 96) is enabled at ``t`` = 8,360, about
                7,000 samples before its odd symbol at 15,376, which must
                be sent with the new settings; from 17,568 on each 15 kHz
                boundary loads carriers 0, 3, 2. Carrier 3's silent symbol
                at 13,184 is passed over at about ``t`` = 7,040 in release
                2.0 and before 7,700 in release 1.1, so a transfer landing
                between the two would reach it in release 1.1 alone; this
                one lands after both. The RTL that passed a silent symbol
                as soon as it was next in order, in either release, fails
                the first of these segments, where the loader takes carrier
                0's beats at once and asks for more loads than the schedule
                has.
========  ====  ============================================================  ==========

On release 2.0's RTL all twelve runs pass. ``make duc2-testbench-1.1`` runs
the twelve on release 1.1's RTL and requires wide_w and wide_n to fail
there, and release 1.1's own bench list (the eight runs of release 1.0 and
counts) passes. The twelve take about 52 s together on a loaded machine
(wide_n 7.0 s and counts 9.1 s of them), over signoff's budget of 40 s.
Sign-off allows twelve runs a bench, so the cases of silent symbols and the
horizon are segments of counts, and the 30 kHz split is a segment of
wide_n.

Results of make duc2-testbench and duc2-testbench-1.1 on the RTL that passed
a silent symbol as soon as it was next in order (before) and on the RTL now
(after):

==========  ================  ===============  =================  ===============
run         2.0 before        2.0 after        1.1 before         1.1 after
==========  ================  ===============  =================  ===============
counts      fail (segment 1)  pass             fail (segment 1)   pass
wide_n      pass              pass             fail (t = 15,314)  fail, expected
others      pass              pass             as now             as now
==========  ================  ===============  =================  ===============

The testbench stops a run after ten errors, so on the RTL before the change
counts shows only its first horizon segment failing. Each of the three cases
was also run alone, on its own vectors outside the repository, on the RTL
before the change, and each fails there in both releases: every carrier
silent (the loader asks for beats beyond the listed loads), the carrier
enabled again (output zero at its first symbol after the enable; the second
and third enables alone fail too, at ``t`` = 45,935 with samples where none
are due and at ``t`` = 79,040 with zeros), and the 30 kHz carrier beside
15 kHz ones (``sc_carrier`` names carrier 0 where carrier 3's symbol at
15,376 is due). On the RTL now each passes in both releases, also with hclk
phase seeds 1 to 3.

The restart run was seen to fail on a copy of the
RTL whose ring pointers survive ``run_clear`` (an assertion in the loader
stops it after the restart). ``make duc2-testbench-g1`` runs counts on a
copy of the loader whose bus moves on once a symbol's last beat has been
asked for (G1) and requires it to fail, which it does. Of the twelve runs
on that copy, counts, mixed and settings fail, each where ``sc_carrier``
names a carrier out of load order, and so does the ring unit test
(``make duc2-rtl-ring``).

The output of a run cannot show when the engine starts a transform, as
long as the readout's and the macros' interlocks hold, so ``make
duc2-launch-probe`` runs the twelve again with a probe bound into the
scheduler (``duc2/tb/launch_probe.sv``). At every launch it computes the
earliest time that the ``TAIL_LIMIT`` rule allows for the slot at the head
in that cycle, and fails the run on a launch before it; its own sum taken
two cycles back must equal the scheduler's ``head_earliest`` in every
cycle. It also runs restart from random initial values (seeds 3 and 4;
seeds 1, 2 and 5 stop at time 0 on an assertion of the drain, a sample tick
with a read outstanding, and are not run). Before review case G8 was fixed,
the probe found 29 early launches in 6 of the twelve runs, up to 1,044
samples early, each two cycles after a push into an empty queue; after it,
none. ``make duc2-launch-probe-bad`` requires the probe to catch early
launches in mixed, split and counts on a copy of the scheduler without the
fix. CI runs both.

Between them the settings, hreset and reset runs check every even window
length from 2 to 128 on at least one symbol whose output is compared, so
every entry of the window step table and every reachable entry of the ramp
table is used. model/vectors.py prints any length that no run checks.

Every carrier layout of a run was checked with the schedule model
(model/schedule.py) for a positive margin before it was used, because an
unsupported layout would only show underruns. The model takes no change in
mid-run, so the changes on every symbol in the settings run keep the counts
at 200 to 824 (30 kHz) and 400 to 1,000 (15 kHz), apart from carrier 0's
register-rule symbols, and the windows at 128 or less, which is lighter than
the four-carrier cases that the model passes. The split run's mode W layout
is the listed case W 2100+1200 off N/2. Its two mode N layouts (1,200, 2,100,
2,100 and 1,200 subcarriers at 15 kHz, and 824 and 1,650 at 30 kHz on
carriers 0 and 2) are not among the model's listed cases, so they were run
through the model separately over 4.25 half subframes on the present
placement, with least margins of 684 and 4,394 samples.

Every run begins with both resets at their minimum lengths from power-up
(``hresetn`` 20 ns, ``rst_n`` 100 ns) and ends by stopping the radio and
checking that the ports close.

Running it
----------

``make vectors`` regenerates tests/cases after a change to the model or to a
run (about 10 s on three threads) and lists any even window length that no
run checks. The committed vectors take 3.6 MB.
``make bench`` builds the testbench with Verilator and runs every run outside
signoff, printing each run's time and verdict. Signoff runs the same
testbench from design.json with the plusargs ``+test=<run>``. A run can be
repeated by hand with ``build/bench/obj_dir/duc_tb +test=<run>``, and
``+trace_ahb`` lists every register access. The optional ``+seed=N`` changes
the hclk phase and the testbench's own random choices, not the data.

Each check was seen to fail once, on a behavioural model of the block with
deliberate faults: a wrong window value, a carrier that is never asked for,
settings latched one symbol late, one flipped output bit, settings lost in a
transfer, an address phase dropped after ``hresetn``, a transfer lost to
``hresetn``, and ``sc_ready`` left high during ``rst_n``. The later checks
were seen to fail on a copy of the RTL with one fault each: a stop that no
longer ends the buffer clear (the restart's first sample came 8,296 samples
after its write, below 8,396), and late samples written to the output buffer
instead of dropped (reset run, a wrong sample at ``t`` = 6,611, one buffer
turn after the late ones).

The load order check was seen to fail on the RTL from before the tie rule
changed. The split, mixed, switch and settings runs stop at their first tie,
where ``sc_carrier`` names the lower index. A copy of the new RTL that ranks
the held-back 30 kHz symbol of the settings run by its carrier's new count
failed that run at the symbol. A copy that orders a silent symbol by
carrier index instead of ranking it below every sent one failed the split
run's last segment at its first load and passed every other run.

Register file and resets
------------------------

The control unit testbench (tb/unit/ctrl) also checks that a reset falling
inside a register write never reaches the registers behind the write
strobes in the middle of a cycle.

==================  ============================================================
test                what it shows
==================  ============================================================
reset_inside_write  ``hresetn`` (20 trials), then ``rst_n`` (20 trials), falls
                    1 to 3,999 ps after the hclk edge that begins the last cycle
                    of a write to ``CTRL`` or ``CFG_c``, at ten phases, with a
                    write to the other register in its address phase. The write
                    strobes (``write_done``, ``write_ctrl``, ``write_cfg``,
                    ``write_error``, ``push``, ``push_target``), the busy terms
                    and ``next_wait`` may change only at an hclk edge, and
                    ``next_wait`` also 100 ps after it, when the bus moves.
                    Right after the edge the held copy or ``CTRL`` has taken the
                    write exactly when its pending flag is set, every target is
                    pending exactly while it waits in the queue or is on the
                    channel, and the next ``CTRL`` write completes within 200
                    hclk cycles and reaches the core. ``make ctrl-unit`` runs it
                    on release 2.0's register file, ``make eco-unit`` on release
                    1.1's patched copy.
ctrl-levels-bad     reset_inside_write on release 1.0's register file must fail,
                    with strobes off the clock edge after both ``hresetn`` and
                    ``rst_n`` (``make ctrl-unit``). A crash or a time-out does
                    not count as caught.
==================  ============================================================

A zero-delay simulation takes every register at the clock edge, so it cannot
show a write that is taken by some registers and not by others. The test
checks the rule that prevents it instead: no input of a register that only
``rst_n`` clears, and no input of the ready flop, may follow a reset level
inside a cycle. The results of the three register files:

==============================================  =============  ===========  ==========================
register file                                   after hresetn  after rst_n  changes off an hclk edge
==============================================  =============  ===========  ==========================
release 2.0 (make ctrl-unit)                    20 whole       20 none      0, pass
release 1.1, patched copy (make eco-unit)       20 whole       20 none      0, pass
release 1.0, and release 1.1 before its patch   20 none        20 none      106 and 16, fails
==============================================  =============  ===========  ==========================

The test does not check the outcome of a write whose data phase starts at
the first hclk edge after ``rst_n`` falls. It completes without a wait
state and the reset clears it (Bernau-DUC interface, section AHB-Lite
slave).

Coverage and mutants
--------------------

Signoff measures line and branch coverage over all runs and draws mutants
from the RTL. Three kinds of branch that no input can reach are excluded in
signoff/duc.toml, each with its reason: four entries of the ramp table that
no even window length up to 128 selects (1, 85, 129 and 255), the default
arm of the window step table (half the window never exceeds 64), and the
default arm of the control state machine (two unused state codes). With
them, 99.9% of the lines and branches are reached.

The one branch left is the accumulator's forwarding of a clear that falls
between a read and its write (``forward_clear`` in duc_accum). It would need
a window sample for the location that the drain clears in the same few
cycles. The readout drops every sample that lies within four samples (about
40 core cycles) of the drain, which is a little more than a sample needs to
pass the window unit and the accumulator's queue, so the stall test comes as
close as an input can and still does not reach it. The margin is only a few
cycles, so the branch is kept in the count and not excluded.

Of the 50 mutants that signoff counts, 47 make a run fail or hang and three
survive (two more were proved equivalent and replaced). None of the three
can be shown at the ports:

* A stuck bit in the scheduler's estimate of j / 10 (duc_sched_pair,
  ``t2_high_tenth``) makes a prediction of when a macro frees a few samples
  later. It can change which pair of macros a load takes, which changes no
  output as long as the schedule keeps its margin, and every run does.
* The scan clock inverted at the sample clock switch's output cell only acts
  with ``scan_mode`` high, which this testbench holds low.
* The readout's order of slots, updated in every cycle from the running slot
  instead of when a transform finishes, changes nothing: the running slot is
  not yet readable, and a slot's order against every other is rewritten when
  it becomes readable, so any two readable slots keep the same order.

The stop during the buffer clear (duc_ctrl) and the late sample sent anyway
(duc_readout ``p4_skip``), which survived earlier, are now caught by the
reset run.

Netlist and layout checks
-------------------------

These checks run in ``make signoff`` on the final database and netlist,
next to signoff, and each prints one line per figure as ``CHECK name value
limit PASS|FAIL``.

Clock report (``make clock-report``). For modes W and N it loads the SS
libraries alone with the extracted parasitics and the mode's constraints,
and takes the late arrival of the rising clock edge at every flop and macro
clock pin of the core and sample roots. The switches' own flops run on the
switch inputs and are left out. Insertion is the mean of those arrivals and
must lie within 17.5 ps (5%) of 350 ps, and skew is their spread and must
not exceed 80 ps. A sink with no clock fails the run. On the placed
database, which has no tree yet, it reports an insertion of 14.6 ns and
fails.

Clock switch simulation (``make clock-switch-sim``). A script cuts each of
the three switches out of the final netlist, with every buffer and gate in
front of it and the register that holds the select, and writes the cells'
delays from the libraries without wires, once at SS and once at FF. OpenSTA
writes the preset and clear arcs of a flop as zero unless
``sta_preset_clear_arcs_enabled`` is set, which would make the switch's own
clear of ``b_enable`` instant. The script sets it and fails if a RESETN or
SETN arc of a DFFASRHQN flop in the SDF is zero or missing. Arcs from pins
that a tie cell holds never switch, and they are left out of the
simulation's SDF, since Icarus cannot match one where the cell model's paths
depend on another held pin (SETN of ``a_wait[0]``, whose D is tied high). Icarus runs 64
copies of each switch at each corner, four simulations at a time (under
two minutes in all), each copy with its own phase between the inputs, at
the real periods (813.8 and
1,627.6 ps for the core switch, 8,138 and 16,276 ps for the sample switch,
4 ns for hclk). About 1,500 select changes in both directions are made on
the core and sample switches, some as soon as ``sel_b_active`` allows, and
scan mode is entered and left several hundred times with a 10 ns
``scan_clk`` that is held low around each ``scan_mode`` change.

Every power-up holds ``arst_n`` low, until 100 ns after the W input has
started, and starts each flop of the copy (the switch's own and the select
register) at a random 0 or 1, never X. The
values are forced through the cell models' data and clock nets before any
input runs. The ICG latches need none, because both inputs start low and
the latches are open. Resets last the minimum of 100 ns, and the select
returns to W at a random time in each, as the core's clear of ``mode_sel``
does. Bernau-DUC specification, section Clocks, lets an N input that is
stopped in a reset, at power-up too, start only after the W input has run
for eight periods in that reset, counted from the later of the fall of
``rst_n`` and the start of the W input (6.5 ns on the core switch, 65.1 ns
on the sample switch). The cases follow that rule, and two more that break
it are kept to show what it excludes. Each core and sample switch runs, at
each corner:

=========================================================  =========  =======
case                                                       count      counted
=========================================================  =========  =======
power-up, N starts from eight W periods                    320        yes
power-up, N starts after ``rst_n`` rises                   128        yes
reset in mode W, mode N, from W to N, from N to W          512 each   yes
N stopped at the fall, restart from eight W periods        256        yes
N stopped at the fall, restart after ``rst_n`` rises       128        yes
power-up, N running before eight W periods                 640        no
N stopped at the fall, restart before eight W periods      128        no
=========================================================  =========  =======

The hclk switch runs 576 power-ups and 512 resets in mode W. In the counted
cases half of the N starts fall within 500 ps after the earliest allowed
time and the rest over two N periods. The four mode resets are asserted
against a rising N edge, half of them from 400 ps before to 100 ps after it
and half over the N period, and the two switch cases up to four N periods
after the select change, so that a quarter to a half of them come before
``sel_b_active`` has followed. The run fails unless each reset case has 64
or more assertion phases over the N period and falls into all 16 sixteenths
of each input's period, and each start case has 64 or more start times. In
the stopped cases the N input stands low from the fall of ``rst_n``, which
comes in its low phase, in half of them within 400 ps of the rising edge
that does not come. The early power-ups put the first N edge 50 to 250 ps
after the first W edge in half of the cases, where a clear of ``b_enable``
from ``a_wait`` at its power-up value can land, and the others anywhere
before eight W periods. Half of the early restarts come from 300 ps before
to 700 ps after the sixth or the seventh W edge in reset, where the switch
clears ``b_enable`` itself, and the others anywhere before eight W periods.
The switch clears at the seventh edge only when the first W edge comes
less than about 30 ps (SS) after the fall of ``rst_n`` and goes uncounted.

Every high and low pulse at the output cell is measured. In every case the
run fails on a pulse shorter than half the faster input's period less 10
ps, the resolution of the models' delays, on an unknown output, on an
output that stops for ten periods of the slower clock, or on edges that do
not follow the selected input once a change has settled. It also records
each change of an ICG enable inside that gate's setup and hold window from
the SDF (a window hit). In the counted cases a window hit fails the run, as
do an N pulse after a stopped N input starts and a first W edge at the
switch output later than the figures of Bernau-DUC specification, section
Resets: 5.7 ns (core) and 57.0 ns (sample) after ``rst_n`` reaches the
switch with the N input running, and 7.7 ns and 73.6 ns with it stopped,
also taken from the first W edge at power-up. The testbench counts from the
cut-out's ``arst_n`` port, so on a routed netlist the check also carries
the reset tree (about 0.3 ns at SS) and is that much stricter than the
text. An N input that starts late in a counted power-up can start just
before ``rst_n`` rises, so its N pulses are counted until it has run for two
N periods and three W periods. The two cases outside the specification
report their window hits and first W edges on lines of their own, marked as
outside the specification, and do not fail the run on them. Their pulse
checks still apply, with at most one N pulse after a power-up and two after
an early restart, and none once the W input has started.

``make clock-switch-sim-bad`` runs the check on two bad netlists, and both
must fail. In one the gate enables follow the select directly (shortest
pulse 33.7 ps on the core switch at SS). In the other ``arst_n`` also clears
the b gate's enable directly (17 and 15 counted window hits on the core and
sample switches at SS, 12 and 9 at FF). The counted restarts were also seen
to fail once, with the earliest N start moved from eight to six W periods in
the testbench: release 1.1 then gave two window hits and six restarts with
an N pulse on the core switch at SS, and three restarts with an N pulse on
the sample switch. A ``scan_mode`` change under a
running scan clock is not simulated, because it can cut a pulse and the
integration notes forbid it. Neither is an input that is high at power-up,
where the ICG latch's own start value could pass the rest of a pulse
before the switch acts.

The table gives the results on release 1.0's final netlist and on release
1.1's RTL synthesized alone (``make clock-switch-sim-synth``, the block's
cells and libraries, the same SDF from the libraries, but none of the
flow's buffers). Release 1.0 fails and release 1.1 passes at both corners.
The hclk switch passes in both, and no pulse is shorter than the limit in
any run.

====================================================  =======  =======  =======  =======
figure                                                core SS  core FF  smp SS   smp FF
====================================================  =======  =======  =======  =======
release 1.0, counted window hits                      16       12       11       10
release 1.1, counted window hits                      0        0        0        0
release 1.1, counted restarts with an N pulse         0        0        0        0
release 1.1, latest first W edge with N stopped (ns)  7.43     7.38     73.31    73.28
figure for the first W edge with N stopped (ns)       7.7      7.7      73.6     73.6
release 1.1, window hits outside the specification    8        2        5        4
====================================================  =======  =======  =======  =======

On release 1.0 every counted hit comes from a reset with the N input
running, asserted 268 to 280 ps (SS) before a rising N edge on the core
switch. On release 1.1 every counted case passes, and the first W edge
stays within the figures. Its hits outside the specification come from
power-ups whose N input started 89 to 194 ps after the first W edge with
``b_enable`` set at power-up, and from one early restart in each of three
runs, 90 to 185 ps after the sixth W edge in reset, where the switch's own
clear met the restarted N input. No early restart near the seventh W edge
met the clear in these runs. On release 1.1's final netlist (run record
Release 1.1 ECO) every counted case passes at both corners too, with the
same shortest pulses.

Shift timing with ``scan_en`` free (``make shift-timing``). The signed-off
shift constraints hold ``scan_en`` at 1, and OpenSTA then passes no rising
clock edge through a clock gate whose test enable is held, so every flop
behind the engine, window, accumulator and loader gates has no setup or hold
check there. This check times the final database again under
constraints/shift_free.sdc, the shift mode with ``scan_en`` released, in one
session for each corner (SS and FF libraries alone) with propagated clocks
and the extracted parasitics. It fails on a negative setup or hold slack, on
an SDFH clock pin that sees no rising clock edge, on a scan input without a
timing check, or on a missing report. Under the signed-off shift
constraints it counts 7,444 unclocked scan flops.

Layout targets (``make layout-checks``). Utilization of cells and macros
over the core (52 ± 1.5% at the floorplan, at most 65% at the end), die
width over height between 1.2 and 1.5 with the long side south, the SLVT
share of the netlist's cells (at most 25%), no signal wire or via and no
supply shape above M7, each macro in its planned place and orientation, and
every pin on its edge and layer in the listed order. A database without
routed wires fails, since its layers cannot be judged.

Scan shift and reset simulations (``make scan-shift``, ``make reset-x``).
Both run on the final netlist (``SIM_NETLIST`` names another) and read the
logic cells through the platform's RVT Verilog models, which have the same
function as the LVT and SLVT cells, with models of their own for the flops,
the clock gates and the macro.

The scan shift first traces every chain from ``scan_in[i]`` through
buffers, inverters and the SI and QN pins of the scan flops to
``scan_out[i]``, which gives each chain's length and whether its output is
inverted (every SDFH inverts). It fails if a net reaches no scan input or
more than one, if a chain is empty or ends at another chain's output, or if
a scan flop is on no chain. Verilator then shifts all chains at once at
100 MHz with ``scan_mode`` and ``scan_en`` tied high and both resets held
low. The pattern alternates until the longest chain is full and then sends
a walking one until it has left the longest chain (6,436 cycles for 2,140
flops), and every bit at ``scan_out`` is compared from the chain's length
on. The tied pins let Verilator drop the logic that shift mode does not use,
so the model builds in about a minute. Icarus needed 9.5 minutes for 2,600
cycles of the synthesized netlist, which is why this check uses Verilator.

The reset simulation runs the netlist in Icarus with the platform's own
four-state models, so every flop starts unknown. The clocks run in mode W
(``smp_w`` rising on every tenth ``core_w`` edge, ``hclk`` at 250 MHz with
an unrelated phase), ``scan_mode`` and ``scan_en`` are low and every other
input is zero. ``hresetn`` is held low for its minimum of 20 ns and
``rst_n`` for its minimum of 100 ns. From the release of each reset until
400 ns, the outputs behind it must be 0 or 1 (``hreadyout`` and ``hresp``
from 20 ns, ``sc_ready``, ``sc_carrier``, ``tx_valid`` and ``tx_sync`` from
100 ns). Flop and macro outputs change 10 ps after the clock edge, because
with a zero-delay clock tree a flop on a deeper branch would otherwise see
its neighbour's new value. Datapath registers without a reset stay unknown
(10,131 of 13,439 flops at 400 ns), and none of them reaches a control
output.

``make netlist-sims-faults`` runs both on faulty inputs and fails if any of
them passes: SI of one scan flop tied low (the trace stops, 443 scan flops
on no chain), SE of one scan flop tied low (4,184 of 4,297 bits wrong on
chain 1), ``rst_n`` never asserted (sample-side outputs unknown at 100 ns)
and ``hresetn`` never asserted (``hreadyout`` unknown at 20 ns).

Each of these was seen to fail on a bad input: the placed database for the
clock report, the bad switch netlist above, the signed-off shift
constraints and raised uncertainties for the shift timing, and for the
layout check a turned macro, a net routed on M8, two swapped pins, a square
die and 16,000 cells swapped to SLVT.

Limits
------

The comparison is exact, with no tolerance. ``IQ_BITS`` is checked only at
its default of 18, because the testbench may not override parameters. Scan,
the clock switch's pulse widths and the macros' timing are outside this
testbench. Every carrier layout of the runs lies inside the supported cases
of Bernau-DUC schedule, so an unsupported layout, a count of ``N`` at 4,096
points and the open 90 + 10 MHz split are not run. Settings of a carrier are
never enabled or disabled in mid-run, and no flag is set in the same cycle
as it is cleared. The specification gives no bound on how long the schedule
takes to catch up after an underrun, so the reset run allows 3,000 samples
(the present RTL needs about 2,200), and a slower recovery would fail it.
Two corners of the load order are not run: a settings transfer that lands in
the one core cycle in which the order is decided, which the asynchronous hclk
does not let a script place, and, in release 1.1's runs, an odd count, which
release 2.0's counts run covers.
