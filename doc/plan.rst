Bernau-DUC specification
========================

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
places it in a 4,096- or 2,048-point inverse FFT, puts raised-cosine edges on
the cyclic extension of the result and overlap-adds the carriers of each
antenna into one sample stream. The block is `duc`, one flat level on ASAP7,
signed off at 1228.8 MHz at SS (0.63 V, 100 C) with hold also at FF, in the
modes `func_w`, `func_n` and `shift`, which share one placement and one clock
tree.

The ports and registers are given in the interface description (Bernau-DUC
interface). The engine's arithmetic is in the engine section below, the
schedule and the transform buffer layout in Bernau-DUC schedule, and the
integration notes in Bernau-DUC integration.

.. contents::
   :local:

Rates and symbol timing
-----------------------

There are four carriers, two per antenna: carriers 0 and 1 on antenna 0,
carriers 2 and 3 on antenna 1. In both modes the core clock runs at ten times
the sample clock, so every figure below in samples is ten core cycles a
sample.

=====  ==========  ============  ==========  =========  ================  =================
mode   core clock  sample clock  spacing     FFT size   prefix (first,    half subframe
                                                        others)           (samples)
=====  ==========  ============  ==========  =========  ================  =================
W      1228.8 MHz  122.88 MHz    30 kHz      4,096      352, 288          61,440 (14 symbols)
N      614.4 MHz   61.44 MHz     15 kHz      4,096      320, 288          30,720 (7 symbols)
N      614.4 MHz   61.44 MHz     30 kHz      2,048      176, 144          30,720 (14 symbols)
=====  ==========  ============  ==========  =========  ================  =================

Output time ``t`` counts samples at the sample clock from the start of the
output stream (see Start, stop and mode switch). Every half subframe starts
at a multiple of the half-subframe length, and symbol ``j`` of a half subframe
starts at the sum of the lengths of the symbols before it. The first symbol
of every half subframe has the long prefix. A 15 kHz symbol boundary is
always a 30 kHz symbol boundary (0, 4,416, 8,800 and so on), so mixed
carriers realign at every 15 kHz boundary.

Symbol content
--------------

A carrier's settings give its first bin ``F`` (0 to N-1), its count of
active subcarriers ``K`` (even, 2 to N), its window length ``W`` (even, 0 to
128) and, in mode N, its spacing. The front end sends the ``K`` subcarriers
``s[0]`` to ``s[K-1]`` of each symbol in order, two a beat. The loader places
them at bins

    X[(F + i) mod N] = s[i],  i = 0 .. K-1

and every other bin reads as zero. The engine computes the time-domain symbol
``x[n]``, n = 0 .. N-1, as an inverse DFT with the fixed-point arithmetic of
the engine section, so that in exact arithmetic

    x[n] = G * sum over k of X[k] * exp(+j 2 pi k n / N)

with the gain ``G`` of that section (1/64 for N = 4,096 and 1/32 for
N = 2,048).

Windowing and overlap-add
-------------------------

A symbol with prefix ``C`` that starts at output time ``T`` contributes to
output times ``T - W/2`` to ``T + C + N + W/2 - 1``. For an offset ``u`` from
``-W/2`` to ``C + N + W/2 - 1`` the contribution is

    y[T + u] = window(u) * x[(u - C) mod N]

so the span holds ``W/2`` extra prefix samples, the prefix, the body and
``W/2`` suffix samples. Consecutive symbols of one carrier overlap by exactly
``W`` samples, and their ramps add to one.

The ramp is built from a 256-entry table and a step that depends on ``W``::

    RC[q] = round(65536 * 0.5 * (1 - cos(pi/2 * (q + 0.5) / 256)))   q = 0 .. 255
    S(W)  = floor(2^23 / W)
    r(i)  = RC[((2i + 1) * S(W)) >> 15]                                i = 0 .. W/2 - 1
    R(i)  = r(i)                 for i < W/2
          = 65536 - r(W - 1 - i) for W/2 <= i < W

``window(u)`` is ``R(u + W/2)`` for ``u < W/2``, ``R(C + N + W/2 - 1 - u)``
for ``u >= C + N - W/2``, and 65536 elsewhere. For W = 0 the window is 65536
everywhere and the span is ``C + N`` samples. Each of I and Q is multiplied by
the window value and rounded as ``(v * window + 32768) >>> 16``, so a sample
at 65536 passes unchanged.

The accumulator adds every contribution of an antenna's carriers into that
antenna's output buffer in ``IQ_BITS``-bit two's complement arithmetic that
wraps on overflow, so the order of the additions never matters. The drain
saturates each sum to 16 bits, sends it on ``tx_data`` and clears the
location. A sample that no symbol covers is zero.

Internal precision
------------------

``IQ_BITS`` (18 planned, 16 to 19 accepted) is the width of I and of Q inside
the block. Subcarriers enter sign-extended to ``IQ_BITS`` without a shift.
Every transform buffer and output buffer word holds I in bits
``IQ_BITS-1:0`` and Q in bits ``2*IQ_BITS-1:IQ_BITS``, and the unused upper
bits of the 39-bit word are written as zero.

At 18 bits the block is planned at about 82,500 cells, of which the engine
takes about 35,000, mostly in its four pipelined complex multipliers and
their adders. The first synthesis gave 82,537 cells (Bernau-DUC runs, record
Setup repair at placement, and flat synthesis kept), and 16 bits would save
only 5.7%, so the width stays at 18.

Subcarrier input and load order
-------------------------------

Subcarriers arrive at two a sample clock on the 64-bit bus, with the lower
32 bits holding subcarrier ``2b`` and the upper 32 bits subcarrier ``2b + 1``
of beat ``b``, each with I in the lower 16 bits. A symbol of ``K``
subcarriers takes ``K/2`` beats, and the last carries ``sc_last``.

``sc_carrier`` names the carrier whose beat is taken next and is valid on
every cycle in which ``sc_ready`` is high. The front end keeps a read
position for each carrier and presents the next beat of the carrier named.
The loader takes whole symbols in the order of their start time ``T`` over
all enabled carriers. Ties go to the larger count ``K`` first and then to the
lower carrier index (Bernau-DUC schedule, section Symbols and load order), so
the front end can compute the same order from the registers. The protocol lets the
loader change carriers between any two beats, which a later schedule may use.

A symbol takes the settings of its carrier that the core holds when its load
starts, and keeps them through the engine, the window and the accumulator.
Each symbol therefore carries its own copy of ``F``, ``K``, ``W``, ``N`` and
``C``.

A change of spacing from 30 kHz to 15 kHz waits for a 15 kHz symbol boundary.
If the next 30 kHz symbol of the carrier starts between two 15 kHz
boundaries, it is still sent at 30 kHz with the old settings, and the change
applies to the symbol after it. A change from 15 kHz to 30 kHz, and every
other setting, applies to the next symbol loaded.

Start, stop and mode switch
---------------------------

The core and sample logic is either idle or running. ``CTRL.run`` set to one
starts a run. The core clears both output buffers (2,048 core cycles, all six
macros at once), then starts the timing on a sample clock edge, with output
time ``t = -START_DELAY``, where ``START_DELAY`` is 8,192 samples. The loader
asks for symbol 0 of every enabled carrier at once. ``tx_valid`` rises with
the sample at ``t = 0``, and ``tx_sync`` is high with every sample at the
start of a half subframe, so the first valid sample carries ``tx_sync``.

``CTRL.run`` set to zero stops the run. The ports close on the next sample
edge (``sc_ready`` and ``tx_valid`` low), every symbol in flight is dropped
and the core is idle again. Samples sent after a stop or mode switch write
and before the ports close may lack the contributions of the dropped
symbols. When a write acts and when ``STATUS.running`` falls are given in
Bernau-DUC interface, sections CTRL and STATUS.

A write that changes ``CTRL.mode`` while running performs this sequence:

1. The ports close on the next sample edge, and every symbol in flight is
   dropped. A beat taken after the write and before the close belongs to
   the dropped load.
2. The core and sample logic is held in its idle state.
3. Both clock switches change to the new mode. Each needs about two cycles of
   each of its inputs, so about 50 ns for the sample switch.
4. The core waits until both switches report the new clock, then clears the
   output buffers.
5. The run restarts on one sample clock edge at ``t = -START_DELAY``, at the
   start of a half subframe, with symbol 0 of every enabled carrier.

The front end starts again from symbol 0 when ``tx_valid`` falls. The first
valid sample of the new mode comes ``START_DELAY`` samples plus the switch
and clear time after the write, which must be less than two 4,096-point
symbol periods (8,768 samples) of the new mode. Output samples from then on
are correct. The same holds for a start from idle, where the first valid
sample comes 8,192 to 8,592 samples after the write of ``CTRL.run``.

Which carrier splits meet every deadline is derived in Bernau-DUC schedule,
section Margins. A late symbol sets its carrier's underrun flag, and the
output samples that it should have covered are undefined. Late symbols are
still loaded, transformed and read out in order, and only their samples
that come too late for the drain are dropped, so the schedule catches up
only with the spare time of the bus and the engine. At 1,650 + 1,650 that
takes about four times the length of a stall of the front end.

Resets
------

Both resets are active low. Each asserts asynchronously and is released
through a synchronizer in every domain that it clears. Behind the
synchronizers every register uses a synchronous reset.

=========  ============================================  ==========================
reset      clears                                        minimum low time
=========  ============================================  ==========================
rst_n      core and sample logic, both clock switches    100 ns
           (which then select mode W), the held
           settings, ``CTRL``, the error flags
hresetn    the AHB interface and the shadow registers    20 ns (five hclk cycles)
=========  ============================================  ==========================

``rst_n`` closes the sample ports at once: ``sc_ready`` and ``tx_valid`` are
gated by the asserted reset, so no beat is taken and no sample is presented
while it is low. It returns the radio to idle in mode W. While ``rst_n`` is
low the AHB side stays usable and reports the radio as idle.

``hresetn`` alone never changes the radio. The held settings and the mode
bit keep the values last transferred, a transfer in flight completes, and the
hclk side waits for the acknowledge to fall before it raises the next
request. A write to ``CTRL`` or ``CFG_c`` whose data phase ends as
``hresetn`` falls is taken whole or not at all, because the register file
sees both reset levels only through one hclk flop each. An address phase
accepted in the first cycle after ``hresetn`` rises is held by a small
capture stage that ``hresetn`` clears directly, and its data phase is
extended until the register file is out of reset. ``hreadyout`` in reset
and the wait states after each reset are given in Bernau-DUC interface,
section AHB-Lite slave.

While ``rst_n`` is low the core and sample roots keep running on the W
clocks, because the registers behind the synchronizers clear only on a clock
edge, so ``core_w`` and ``smp_w`` must run for the whole reset. In mode N,
or during a mode switch, ``rst_n`` hands each switch to its W input in the
same way as a switch to mode W (see Clocks). A switch whose N input runs
clears its N enable within two N periods, and its first W edge comes at most
three W periods later: 5.7 ns after ``rst_n`` reaches the switch at the core
root and 57.0 ns at the sample root. An N input may also stop, low, at any
time in a reset. Its switch then clears the N enable six W edges into the
reset, and the first W edge comes within nine W periods and the cells' own
delay, under 7.7 ns (core) or 73.6 ns (sample) after ``rst_n`` reaches the
switch. The reset tree of ``rst_n`` adds about 0.3 ns to these at SS. The
core clears ``mode_sel`` at its first edge in reset, so both switches stay
on W when ``rst_n`` rises. The 100 ns minimum of ``rst_n`` covers the later
of these and two sample edges in reset after it (about 90 ns in all), but it
counts only while both W clocks run: at power-up, hold ``rst_n`` low for
100 ns after the later W clock has started. A W clock that starts later, or
a reset that ends before the switches have moved to W, can leave a root on
a stopped N input until the next reset. Five hclk cycles cover ``hresetn``.

Clocks
------

========  ==========  ===================================================
clock     frequency   use
========  ==========  ===================================================
core_w    1228.8 MHz  core logic and SRAM clocks in mode W
core_n    614.4 MHz   the same in mode N
smp_w     122.88 MHz  sample ports in mode W, rising on every tenth core_w edge
smp_n     61.44 MHz   sample ports in mode N, rising on every tenth core_n edge
hclk      250 MHz     AHB register file, asynchronous to the others
scan_clk  100 MHz     every root in mode shift
========  ==========  ===================================================

Two `duc_clock_switch` instances select ``core_w`` or ``core_n`` for the
core root and ``smp_w`` or ``smp_n`` for the sample root. Each synchronizes
its select into both of its inputs' domains, so its output never carries a
pulse shorter than half the faster input's period. ``scan_mode`` overrides
the select in the same switch level and drives ``scan_clk`` onto all three
roots (core, sample and hclk). The constraints pick the W or N input of each
switch by case analysis, so a mode sees exactly one core clock and one
sample clock.

``rst_n`` acts on a switch like a select of its W input, whatever the select
and the state of the handshake. It clears the first stage of the N side at
once, and the N side's enable falls on the next rising edge of the N input,
right after the ICG has let that edge's pulse through. The enable of either
ICG therefore changes only on an edge of its own clock while that clock
runs, also in reset, and never inside the latch's setup and hold window.
In the routed block the path from the ``rst_n`` pin through the reset tree
and the first stage to the enable flop takes about 0.7 ns at SS and 0.45 ns
at FF, so a reset that reaches the pin less than that before a rising N edge
leaves the enable set for that edge, and it falls one N edge later. The W
side starts after two of its own edges once the N enable has fallen, as in a
switch to W, so the break between the last N pulse and the first W pulse is
at least one W period. For example, in mode N a reset 1 ns before a rising
``core_n`` edge lets that edge's pulse through in full (814 ps), and the
first ``core_w`` pulse comes two to three ``core_w`` periods (1.6 to 2.4 ns)
and about 0.1 ns of cell delay after the edge. The select is ignored while
``rst_n`` is low.

An N input that has stopped cannot clear its enable, so the W side counts
six of its own edges in reset and then clears the N enable asynchronously. A
running N input has cleared it by then (two N periods at most, against at
least five W periods, two and a half N periods), so the clear changes
nothing, and with the N input stopped low the ICG's latch is open and its
output stays low. The first W edge after ``rst_n`` reaches the switch can
come too early to be counted, so the clear acts up to seven W periods and
about 0.15 ns (SS) after that. N inputs must therefore stop low, and an N
input that is stopped in a reset, the one at power-up included, may start
again only after its switch's W input has run for eight periods in that
reset (6.5 ns of ``core_w``, 65.1 ns of ``smp_w``, counted from the later of
the fall of ``rst_n`` and the start of the W input). A start in that time
can meet the asynchronous clear inside the ICG's setup and hold window, as a
reset could in release 1.0. A start after ``rst_n`` has risen is free, since
the N enable is then clear and the select is on W.

Every flop of a switch may power up at either value. While ``rst_n`` is low
and the N enable is set, the W side's flops are held clear, so the two
inputs are never enabled together. A switch that powers up with its N enable
set passes at most one N pulse before it moves to W, or none if its N input
does not run.

Core-to-sample and sample-to-core transfers are timed at one core period in
both modes. The core learns of each sample edge from a flop in the sample
domain that toggles on every sample edge. The hclk domain crosses into the
core through a request and acknowledge handshake with held data.

Memories
--------

All ten memories are fakeram7_2048x39 macros behind `duc_sram`.

==================  ======  ====================================================
memory              macros  use
==================  ======  ====================================================
transform buffer    4       loads, the engine's passes and the readout
output buffer 0     3       antenna 0, interleaved by sample index modulo 3
output buffer 1     3       antenna 1, interleaved by sample index modulo 3
==================  ======  ====================================================

The output buffer word for time ``t`` lies in macro ``t mod 3`` at word
``(t mod 6144) div 3``. The drain reads and clears one word an antenna on
each sample clock and has priority over the accumulator. The accumulator may
write a location only while it lies less than 6,144 samples ahead of the
drain, and forwards an in-flight write or clear to a read of the same
address.

Errors
------

A symbol whose samples are not all written by the time the drain reaches
them sets the carrier's underrun flag. A load whose ``sc_last`` does not
come on beat ``K/2`` sets the carrier's length flag, and the loader then
counts the symbol as ``K/2`` beats. Both are sticky in ``ERROR``.
