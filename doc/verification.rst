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
                 derives from the registers (start time, ties by carrier index)
output checker   compares ``tx_data`` and ``tx_sync`` with the expected samples,
                 checks that ``tx_valid`` stays high from ``t = 0`` until the
                 run is stopped, that ``tx_data`` is zero while ``tx_valid``
                 is low, and the time from the start (or mode switch) write
                 to the first valid sample
===============  ============================================================

Inputs change 0.1 ns after a clock edge and outputs are read 0.1 ns before
one. A watchdog ends every run, and every wait in a script has a time-out.
The last line of a passing run is ``BENCH PASS``.

A settings change must reach the core between the start of one load of the
carrier and the start of the next. The script waits for the first beat of
the load, holds back its last beat, writes ``PLACE`` and ``CFG``, waits for
``STATUS.cfg_busy`` to fall and then releases the beat. The model applies the
change from the carrier's next load on (with the wait for a 15 kHz boundary
on a change from 30 to 15 kHz).

Runs
----

The times are the wall time of each run for the full RTL in Verilator on one
thread, the better of two on a shared machine, about 25.6 s together. A single pass
on the loaded machine took up to 34 s. The engine's activity sets the cost,
about 10 core cycles of simulation for every sample of output time, and every
start of the radio costs the 8,192 samples of ``START_DELAY`` before the
first output.

========  ====  ============================================================  ==========  =====
run       mode  what it shows                                                 review      time
========  ====  ============================================================  ==========  =====
workload  W     Two half-band carriers on each antenna (1,650 subcarriers,    R2, R6      6.7 s
                W = 128, one placement wrapping past bin 4,095, the 15 kHz
                bit set and ignored), sustained through the long-prefix
                symbol at ``t`` = 61,440. Prints ``FIGURE cycles_per_point``
                from ``CTRL.snap``, ``BUSY`` and ``POINTS``, and checks
                ``BUSY`` against 8,361 cycles a transform and ``POINTS``
                against the loads taken and the symbols sent. This is the
                run whose activity gives power, and it prints the steady
                window as ``FIGURE steady_from_ns`` and ``steady_to_ns``.
mixed     N     Four aligned carriers with W = 128 and spacings 30/15/15/30   R2, R4      5.1 s
                (carriers 0 to 3), so each antenna mixes 15 and 30 kHz,
                through the long-prefix symbol at ``t`` = 30,720, where both
                numerologies start a new half subframe. The four ``CFG``
                writes go back to back on the one transfer channel, one of
                them twice. Gaps on the subcarrier bus, other-slave AHB
                traffic and some saturated output.
four30    N     Four 30 kHz carriers of 824 subcarriers, three with W = 128   R1          1.4 s
                and one without a window. Fails above 2.1 cycles a point and
                checks 4,265 cycles a transform.
switch    W, N  W to N to W under traffic, each switch written in             R3, R6, S1  4.5 s
                mid-symbol, with the widest supported unequal split of
                Bernau- DUC schedule (1,800 and 1,500 subcarriers around DC
                on each antenna, W = 128 and 64) in both modes, at 15 kHz in
                mode N. Both segments run into their second symbol, so the
                two carriers of each antenna hold tails at once. The first
                valid sample of the new mode must come within two
                4,096-point symbol periods (8,768 samples) of the write.
reset     W     ``rst_n`` of 100 ns asserted between two sample edges while   R7, R9      2.2 s
                a beat is presented (``sc_ready`` and ``tx_valid`` must fall
                at once), register reads during it (idle in mode W,
                ``CTRL``, ``ERROR``, ``BUSY`` and ``POINTS`` zero) and an
                access in the first hclk cycle after it. ``rst_n`` alone and
                with ``hresetn`` in each of the first fourteen hclk cycles
                after a ``CFG`` write, each followed by a write in the first
                cycle. A start stopped during the buffer clear and one
                stopped in its start delay, which must open no port. A
                restart with one carrier of the whole band (3,300
                subcarriers, W = 0) and one enabled with a count of zero,
                then both resets together in mid-beat. Carriers with more
                subcarriers than ``N``, with a count of zero, or disabled
                are never asked for.
hreset    N     ``hresetn`` of 20 ns in each of the first sixteen hclk        R7, R9, S2  2.2 s
                cycles after a ``CFG`` write (the transfer holds
                ``cfg_busy`` for about ten), on all four 30 kHz carriers
                under traffic: the next symbol must use the new settings,
                intact. In every other step the first access after the reset
                is accepted while another slave owns the data phase, and in
                four steps it is a write. The same over twelve cycles of a
                ``CTRL`` snapshot transfer. The output is checked
                throughout, so neither the settings nor the clock mode may
                move.
settings  N     Placement, count and window changed on every symbol of one    R5, S4      3.4 s
                30 kHz carrier (placements that wrap, K = N, K = 2, window
                register values 127, 200 and 255), a 30 to 15 kHz change
                asked for before an odd 30 kHz symbol, a 15 to 30 kHz
                change, a misplaced ``sc_last`` (length flag, write one to
                clear), register access rules (unmapped addresses, byte size
                and unaligned address, write then read back to back,
                ``hsel`` without a transfer), and the underrun flag of the
                carrier whose load is cut off when the front end stops.
========  ====  ============================================================  ==========  =====

Every carrier layout of a run was checked with the schedule model
(model/schedule.py) for a positive margin before it was used, because an
unsupported layout would only show underruns.

Every run begins with both resets at their minimum lengths from power-up
(``hresetn`` 20 ns, ``rst_n`` 100 ns) and ends by stopping the radio and
checking that the ports close.

Running it
----------

``make vectors`` regenerates tests/cases after a change to the model or to a
run (about 10 s on three threads). The committed vectors take 3.4 MB.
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
``hresetn``, and ``sc_ready`` left high during ``rst_n``.

Limits
------

The comparison is exact, with no tolerance. ``IQ_BITS`` is checked only at
its default of 18, because the testbench may not override parameters. Scan,
the clock switch's pulse widths and the macros' timing are outside this
testbench. Every carrier layout of the runs lies inside the supported cases
of Bernau-DUC schedule, so an unsupported layout, a count of ``N`` at 4,096
points and the open 90 + 10 MHz split are not run. Settings of a carrier are
never enabled or disabled in mid-run, and no flag is set in the same cycle
as it is cleared.
