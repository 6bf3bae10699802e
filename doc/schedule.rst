Bernau-DUC schedule
===================

The schedule decides when each carrier's symbol is loaded, when the engine
transforms it and when its samples leave the transform buffer for the window
unit and the output buffer. Four symbols of 4,096 points must pass through
four transform macros of 2,048 words every symbol period, while a symbol's
last samples may not be written until the drain is within 6,144 samples of
them. We therefore manage the macros word by word. Each symbol in flight holds
a slot, and each macro has at most one owner (the symbol loading into it or
waiting for the engine) and one occupant (the symbol whose samples it still
holds). A load trails the readout of the occupant, one freed word after
another, and the engine starts once every earlier sample in its two macros has
been read.

All times below are in samples of output time (ten core cycles) unless they
are given in cycles.

.. contents::
   :local:

Symbols and load order
----------------------

Every carrier keeps the start time ``T`` of its next symbol and the symbol's
index in the half subframe, which gives its prefix. The next symbol to load is
the one with the earliest ``T`` over the enabled carriers. Between symbols
with the same ``T`` the one with the larger count ``K`` goes first, and between
equal counts the one with the lower carrier index. A load opens only when
``T`` is at most ``HORIZON`` = 6,144 samples ahead of the drain, when a slot
is free (five slots) and when the two macros chosen for it have no owner.
Silent symbols (disabled carrier, or a count below 2 or above ``N``) are passed
over without a load, and in both releases only once ``T`` is at most
``HORIZON`` ahead of the drain, like a symbol that is sent. A silent
carrier's timing therefore never runs more than ``HORIZON`` ahead of the
drain.

The count compared is the one that the symbol would be loaded with: its
carrier's ``K`` as the core holds it (for a 30 kHz symbol held back by a change
to 15 kHz, the previous ``K``), with bit 0 ignored as in the load. A silent
symbol counts as zero, so it comes after every symbol that is sent at the same
``T``. For example, in mode W with 1,200 subcarriers on carriers 0 and 2 and
2,100 on carriers 1 and 3, every symbol time loads carriers 1, 3, 0 and 2 in
that order. With ties to the carrier index alone, splits wider than 1,800 +
1,500 subcarriers miss their deadlines, while with the larger count first every
split up to 2,100 + 1,200 fits where no carrier crosses bin N/2 (section
Margins).

A load is decided in one core cycle, on the selection registered in the
cycle before, and from then on the symbol keeps that selection, both its
place and its settings. A settings transfer that lands in the deciding cycle
or later applies to the carrier's next symbol. This holds even when the
transfer silences the carrier: the symbol whose load was decided is still
loaded with its previous settings, and the carrier falls silent from its next
symbol on. The ranks by count are registered, so a symbol's place rests on
the counts of two core cycles before the settings that it takes, and a
transfer that lands in those two cycles reaches the symbol's settings but not
its place. If it silences the symbol, the symbol is passed over.

When the load opens, the symbol takes its carrier's settings (``F``, ``K``,
``W``, spacing) into its slot and keeps them through the engine and the
readout. In mode N a change from 30 kHz to 15 kHz waits for the next 15 kHz
boundary, which is a 30 kHz symbol of even index, and the symbol before it is
sent at 30 kHz with the previous settings. A change from 15 kHz to 30 kHz takes
effect at the next symbol, whose 30 kHz index is twice the 15 kHz one.

The front end reads ``sc_carrier`` to learn which carrier's beat is taken
next. ``sc_ready`` for the sample period after the next edge is decided on
each ``smp_tick``, so a beat can still arrive at the next edge under the
present ``sc_ready``. It is low while the load has no beats left, while the
loader's beat FIFO (four beats) could not take a beat, from the first edge
after ``run_clear`` rises, and at once while ``rst_n`` holds the sample domain
in reset. A beat whose ``sc_last`` does not match beat ``K/2`` toggles the
carrier's length bit once for that load, and the load still takes ``K/2``
beats.

Macros, flavours and the engine
-------------------------------

A transform always uses two whole macros, whatever its size (a 2,048-point one
uses 1,024 words of each). When a load opens we predict, for every macro, when
its rows start to free and when all of it is free, from the predicted engine
end of its owner and its occupant and from the drain. The load takes the pair
on which the engine could start first, ties to the earlier end of the load.

A 4,096-point transform gets one of two layouts, fixed when its load opens.
If it is predicted to end more than ``6144 - (C + N + W)`` samples ahead of its
window, part of its span cannot be written at once and stays behind as a
tail. Such a transform gets flavour T, which keeps the second half of its
samples in time (``m >= N/2``) in one macro, so the tail occupies the top rows
of one macro and the other macro frees as soon as the first half has been
read. Any other transform gets flavour A, which spreads every 64-sample row
over both macros, so that its readout frees both macros at the same pace and
the next load into them can follow it closely. 2,048-point transforms always
use flavour T.

The engine takes the loaded symbols in load order. The symbol at the head
starts once the samples of the earlier symbols in both its macros have all
been read. It also waits until it would end at most ``TAIL_LIMIT`` = 2,048
samples before the drain lets its last sample into the output buffer, so that
no tail outgrows one macro. The
engine's two macros are then closed to the loader and the readout until its
last write.

In the aligned four-carrier case this settles into the pattern below, where
the first two symbols leave tails and the last two have none. The third is
loaded behind the readout of the first two symbols' head macros and the
fourth into the free words of their tail macros.

======  ========  ======  ========  ============  =========  =========
symbol  flavour   macros  load      engine        end        margin
======  ========  ======  ========  ============  =========  =========
c0      T         0, 2    -1554     -134 .. 704   a - 3680   .
c1      T         1, 3    -654      704 .. 1542   a - 2842   .
c2      A         0, 1    705       1989 .. 2827  a - 1557   .
c3      A         2, 3    1992      2827 .. 3665  a - 719    642
======  ========  ======  ========  ============  =========  =========

The table is symbol 1 of mode W with carriers at plus and minus 25 MHz
(``a`` = 4,384 is the first location of the symbols' spans). The margin is the
least slack of any output sample against the drain.

Transform buffer layout
-----------------------

The engine (Bernau-DUC specification, Engine) reads and writes by logical
index in a fixed order, and the layout maps every position of that order to a
macro and a word. With ``N1 = N/64``, ``L`` = ``PASS_LATENCY`` = 84,
``lambda = L div 64`` and ``delta = L mod 64``, the positions are

=================  ==========================================================
position           element
=================  ==========================================================
pass-0 read r      bin ``k = c + 64 d`` at ``r = N1 c + d``
pass-0 write p     element ``z = c + 64 b`` at ``p = N1 c + rev(b)``
pass-1 read q      element ``z = c + 64 b`` at ``q = 64 b + c``
pass-1 write p'    sample ``m = N1 rev6(i) + b`` at ``p' = 64 b + i``
=================  ==========================================================

where ``rev`` reverses ``log2(N1)`` bits. The engine's shift of 64 vanishes
modulo ``N1``. A read of position ``x`` and the write of position ``x`` reach
the macros ``L`` cycles apart, because the buffer side computes the addresses
from its own counters and both go through one port register.

Every element first gets a raw address of 11 bits and a logical macro
``lm`` (0 or 1) of its transform; ``lm`` 0 is the macro that frees first. The
physical address is the raw address rotated left by ``rho``, the macro's
orientation, and the transform's two macros may have different ones.

**Flavour T.** An index ``phi`` of ``log2(N)`` bits carries the macro in bit
``h = log2(N1)``, and the raw address is ``phi`` without that bit (at 2,048
points a zero is inserted at bit 5 of the 11-bit raw address). With
``swap = 1 XOR (L mod 2)``:

* bin at r: ``e = (r + N1 - L) mod N``, and ``phi`` is ``e`` with its low
  ``h`` bits replaced by ``(e - beta) mod N1``
* element z (at p or q): ``phi = N1 c + b``
* sample ``m = N1 a + b``: ``phi = N1 (2 (a mod 32) + (1 XOR a5 XOR (L mod 2))) + b``
* ``lm = phi[h] XOR swap``, so the samples ``m >= N/2`` lie in ``lm`` 1

Pass 0 writes column ``c`` into the block ``phi`` = ``N1 c`` to ``N1 c + N1 - 1``,
whose bins were read in the ``N1`` cycles before, while it reads bins of the
next block in the other macro. Pass 1 reads each row ``b`` in both macros in
turn and writes the row's samples into the same 64 words ``L`` cycles later,
which keeps the writes behind the reads as long as ``L >= 64``.

**Flavour A** (4,096 points). Every element sits in the word of a pass-1 write
position ``P``. For ``P`` with ``b = P[11:6]``, ``i = P[5:0]``,
``a = rev6(i)`` and ``f = (i >= 64 - delta)``:

* ``lm = P[6] XOR lambda[0] XOR f XOR swap``
* column ``x = ((b + f) mod 64) div 2`` and raw address
  ``{a, G(x)}``, ``G(x) = rev5(x - o) - s_lm`` (``o`` is 0 for ``L`` = 84)
* sample m: ``P = 64 (m mod 64) + rev6(m div 64)``
* element z read at q: ``P = q - L + 64``, and written at p:
  ``P = 64 rev6(p mod 64) + (p div 64) - L + 64``
* bin at r: the element written at ``p = r - L + 32``

So pass 1 writes into the word it read 64 cycles before and pass 0 into the
word it read 32 cycles before, and the macros alternate every 64 and every 32
positions. Each 64-sample row of time lies half in each macro.

**Alignment.** The bins of a load form contiguous groups of 64 (one value of
``d``). Flavour T takes ``beta = (d_F - L) mod N1`` with ``d_F = F div 64``;
flavour A takes ``swap`` so that bin ``F`` is in ``lm`` 0, ``s_0 = (d_F -
delta) mod 32`` and ``s_1 = 0``. The first group of every load then lands on
raw row 0.

**Orientation.** The readout frees raw addresses row by row, while a load
fills one bin group after another, which runs across the rows. A transform
that takes a macro therefore uses ``rho + 5`` (flavour T) or ``rho + 6``
(flavour A), modulo 11, where ``rho`` is the orientation of the macro's
previous transform. The rotation by 5 or 6 maps the load's bin groups, in
order, onto the previous transform's rows (or half-rows) in the order its
readout frees them, so a load trails the readout about 45 samples behind. A
load of ``K`` bins then covers only the lowest rows of the previous transform
(about ``K/128`` of 32), and never a tail, which sits in the top rows.

For example, at 4,096 points with ``L`` = 84, flavour T, ``F`` = 2,438 and
macros whose previous orientation was 0, bin 2,439 (``c`` = 7, ``d`` = 38,
read at position 486) has ``e`` = 466 and ``beta`` = 18, so ``phi`` = 448,
``lm`` = 1 XOR 1 = 0 and raw address 192. Rotated by 5 it becomes word 3,
which holds sample 3 of the previous flavour-T transform, the fourth sample of
its first row, so the load can write it about 45 samples after that
transform ends.

**Readout.** Span position ``j`` (0 to ``C + N + W - 1``) is location
``T - W/2 + j``, offset ``u = j - W/2`` and sample
``m = (j - W/2 - C - 64) mod N``. Sample ``m`` is read for the last time at
``j = W/2 + C + 64 + m``, so after position ``j`` every ``m`` below
``j - (W/2 + C + 64)`` is free.

**Checks.** ``model/layout.py`` runs both passes cycle by cycle with labelled
words for both flavours, both sizes, both swaps and latencies from 64 to 150,
and fails if a read returns a wrong element or a read and a write meet in one
macro. ``tb/unit/sched/pkg_tb.sv`` compares the RTL functions with the model on
19,264 vectors.

Readout and drain
-----------------

The readout serves the slots whose transforms are done, the oldest first, at
one sample a core cycle but not in two fixed cycles of each sample, which the
loader gets. A slot may send the sample at location ``L`` while
``L <= drain_time + 6139``, because the readout sees its count a cycle late
and keeps four samples in hand. A sample that would reach the output buffer less
than ``PIPE_SAMPLES`` = 4 samples before the drain is read but not sent, and
the first such sample of a symbol toggles the carrier's underrun bit, as does
a symbol whose start passes that point before its transform has run.

A word counts as read in the cycle its read goes to the macro, and the loader
compares each word's sample index with the occupant's readout position two
cycles late, which only errs towards waiting.

Margins
-------

The schedule model (``model/schedule.py``) mirrors the scheduler: the same
predictions in whole samples, the same pair choice, flavour and engine rules,
the layout of ``model/layout.py`` for every stall on an undrained word, five
slots, the three samples between loads, the eight readout cycles a sample and
the readout's window up to ``drain_time + 6139``. On the aligned
four-carrier case its events fall within ten samples of the RTL's. It runs
about 30 symbols of each case (two long-prefix symbols) and reports the least
slack of any output sample, ``location - write time - 4``, at the start
(symbol 0) and afterwards, and the least slack of any load against
the latest end that would still let its transform meet its window. The
table below is release 1.1's, which ``model/schedule.py --release 1.1``
prints. ``make model`` runs release 2.0's model with the staging store
(Bernau-DUC release 2.0: staging store, section Supported splits).

==============================  ======  ======  ======  ======  =======
case (per antenna)              start   steady  load    engine  verdict
==============================  ======  ======  ======  ======  =======
W 1650+1650 at +-25 MHz         642     642     650     75%     ok
W 1650+1650 around DC           226     226     234     74%     ok
W 1650+1650 straddling          300     300     308     74%     ok
W 1650+1650 W = 0               779     779     787     75%     ok
W 3300                          1933    1933    1932    38%     ok
W 1800+1500                     457     457     540     75%     ok
W 1500+1800                     721     721     1202    75%     ok
W 1850+1450                     469     469     577     75%     fits
W 1950+1350                     494     494     652     75%     fits
W 2050+1250                     519     519     727     75%     fits
W 2100+1200                     532     290     523     74%     fits
W 1200+2100                     721     721     1481    75%     fits
W 2100+1200 off N/2             647     647     880     75%     ok
W 1200+2100 off N/2             647     647     880     75%     ok
W 2150+1150                     544     -117    308     74%     open
W 2940+288 (90+10 MHz)          255     -8232   -7599   70%     open
N 15 kHz 1650+1650              679     679     687     75%     ok
N 15 kHz 3300                   1933    1933    1932    37%     ok
N 15 kHz 1800+1500              494     494     577     75%     ok
N 15 kHz 1850+1450              506     506     614     75%     fits
N 15 kHz 1950+1350              531     531     689     75%     fits
N 15 kHz 2050+1250              556     556     764     75%     fits
N 15 kHz 2100+1200              569     329     562     75%     fits
N 15 kHz 1200+2100              753     753     1513    75%     fits
N 15 kHz 2100+1200 off N/2      684     684     917     75%     ok
N 15 kHz 1200+2100 off N/2      684     684     917     75%     ok
N 15 kHz 2150+1150              581     -85     291     74%     open
N 15 kHz 2940+288 (45+5 MHz)    260     -7743   -7334   70%     open
N 30 kHz 824+824                3355    2927    3043    76%     ok
N 30 kHz 1650                   3993    3993    3992    38%     ok
N mixed 15/15/30/30             1163    722     721     75%     ok
N mixed 30/15/15/30             1163    722     721     75%     ok
N mixed 30/30/15/15             1163    722     721     75%     ok
N mixed 15/30/15/30             1163    722     721     75%     ok
N mixed 15/30/30/15             1163    722     721     75%     ok
==============================  ======  ======  ======  ======  =======

Margins are in samples (8.1 ns in mode W, 16.3 ns in mode N) from ``make
model``, with the load order of section Symbols and load order. All four
carriers are aligned and use W = 128 unless stated. A split ``A+B`` puts the
``A``-subcarrier carrier on carriers 0 and 2 and the ``B`` one on 1 and 3. The
first of them is centred on DC and the second starts 10 bins above it, so
``1200+2100`` has the larger carrier on the higher index. In every split but
2940+288 the second carrier crosses bin N/2 (for 2100+1200 it holds bins
1,060 to 2,259), so the splits above 1,800 + 1,500 are outside the supported
placements there. They are marked fits where they keep a margin at that
placement and open where they miss. The cases marked off N/2 put the
2,100-subcarrier carrier on bins 2,816 to 819 and the 1,200 one on 830 to
2,029, the supported placement of the sweep below with the least margin. The
mixes give the spacing of carriers 0 to 3. Every case covers two long-prefix
symbols. ``make model`` fails if a case marked ok loses its margin.

The margin of a split also depends on where its carriers sit, so ``make
model`` sweeps the placements too. Each split is a pair of carriers 10 bins
apart, the same on both antennas, whose first bin steps through every
multiple of 64 (64 placements at 4,096 points, 32 at 2,048). A carrier
crosses bin N/2 when it holds bins on both sides of the boundary between
N/2 - 1 and N/2. The splits wider than 1,800 + 1,500 are run only at the
placements where no carrier crosses it, except 2,100 + 1,200, whose crossing
placements are run and reported as open:

==================  ======  ======  =====  ===================================
split               inside  across  least  misses across N/2 (first bin)
==================  ======  ======  =====  ===================================
W 1650+1650         13      51      229    none
W 1800+1500         13      51      295    none
W 1850+1450         14      .       647    not run
W 1950+1350         13      .       647    not run
W 2050+1250         13      .       647    not run
W 2100+1200         13      51      647    8 (1,024 to 1,216, 3,072 to 3,264)
N 15 kHz 1650+1650  13      51      266    none
N 15 kHz 1800+1500  13      51      332    none
N 15 kHz 1850+1450  14      .       684    not run
N 15 kHz 1950+1350  13      .       684    not run
N 15 kHz 2050+1250  13      .       684    not run
N 15 kHz 2100+1200  13      51      684    7 (1,024 to 1,216, 3,136 to 3,264)
N 30 kHz 824+824    8       24      2927   none
==================  ======  ======  =====  ===================================

The least margin is taken over the placements that are supported (all of
them up to 1,800 + 1,500, the inside ones above). Every miss has a carrier
across bin N/2. A separate run of the same sweep with the crossing
placements of every split (not part of ``make model``) found misses at 2
and 4 of the 51 crossing placements of 1,950 + 1,350 and 2,050 + 1,250, in
both modes, and none at 1,850 + 1,450. The misses grow with the length of
the run: at first bin 3,072, 2,100 + 1,200 misses by 53 samples in 30
symbols and by 117 in 60. The supported placements of 1,650 + 1,650,
1,800 + 1,500 and 2,100 + 1,200 (282 in both modes) were also run at that
double length, outside ``make model``, and kept the least margins of the
table.

The supported splits are these:

=====  =======================================================================
mode   supported per antenna
=====  =======================================================================
W      two carriers with at most 1,800 subcarriers on the larger one (1,800 +
       1,500) at any placement, two carriers up to 2,100 + 1,200 when neither
       crosses bin N/2 (2,048), or one carrier of 3,300
N      at 15 kHz the same; at 30 kHz two carriers with at most 1,160
       subcarriers on the larger one and 1,650 in all, or one carrier of
       1,650; every mix of 15 and 30 kHz carriers, each carrier at half its
       antenna's band
=====  =======================================================================

The placements are those of two carriers on separate bins.

Which carrier index holds the larger carrier does not matter at a given
placement, because the loads are ordered by count before the carrier index.
The narrowest split that misses is 1,950 + 1,350, and only at 2 of 64 grid
points, so a split can fit at every grid point and still miss between them.
We therefore allow placements across N/2 only up to 1,800 + 1,500, two steps
of the case table below it, where the sweep keeps at least 295 samples. Note
that the sweep checks only its grid of placements and the pair arrangement
above. One carrier of 3,300, the 30 kHz splits other than 824 + 824 and the
mixes are supported at the placements of the case table and were not swept.

At the placements around DC of the case table, the widest split, 2,100 +
1,200, keeps 290 samples in mode W and 329 in mode N although its second
carrier crosses bin N/2, and the mixes keep 722. Off N/2 it keeps 647 and
684. The table steps by 50 to 150 subcarriers
between 1,650 + 1,650 and 2,100 + 1,200. A separate run of the same model
(``Model`` of ``model/schedule.py`` with the split of each line) took the
splits from 1,660 + 1,640 to 2,100 + 1,200 in steps of 20 and from 1,240 +
2,060 to 1,640 + 1,660 in steps of 40, in both modes, at those placements,
and none missed (least margin 228 samples, W 1640+1660). That run is not
part of ``make model``. With ties to the lower carrier index alone, only
splits up to 1,800 + 1,500 fit (least margin 188 samples), and the mixes
15/30/15/30 and 15/30/30/15 miss by up to 4,103 samples.

Open cases. The 90 + 10 MHz split in mode W (2,940 + 288 subcarriers) and the
45 + 5 MHz split in mode N cannot fit with four macros and one bus, under any
order. A wide load takes 1,470 sample periods and needs two macros that no
transform holds, so during it the engine can run at most one transform (836
samples) on the other two. Two wide loads a period leave the engine idle for
at least ``2 (1470 - 836)`` samples, and 3,344 + 1,268 = 4,612 exceeds the
4,384-sample period. Letting a small load interrupt a wide one does not change
this bound, but a staging store for about 450 subcarriers would. The 2,150 +
1,150 split misses by 117 samples in mode W and 85 in mode N.

At 30 kHz in mode N the same bound applies at 2,048 points. A wide load of
``A`` subcarriers holds its two macros for ``A/2`` sample periods, during
which the engine can run at most one transform (about 426 samples) on the
other two. Two wide loads and four transforms then need at least
``2 (A/2 - 426) + 4 x 426`` of the 2,192 samples of a 30 kHz symbol, more
than it for ``A`` above about 1,340, so 1,400 + 250 and every wider split,
1,428 + 132 (45 + 5 MHz) and 1,600 + 48 miss. Below that bound,
``make model-long`` runs the model over 12.75 half subframes with the
carriers around DC as in the case table. Release 1.1 then loses margin in
every half subframe at the three widest splits of that run: 14 samples a
half subframe at 1,170 + 480, 420 at 1,200 + 450 (late from the eighth half
subframe) and 1,400 at 1,272 + 288 (40 + 10 MHz, late from the third). At
824 + 824, 1,104 + 456 (35 + 15 MHz) and 1,160 + 490 its margin never falls
below 2,927 samples. Release 2.0 carries all six splits with a steady margin
of at least 3,328 samples (Bernau-DUC release 2.0: staging store, section
Supported splits).

Start delay. With ``HORIZON`` = 6,144 the first loads open at ``t = -6144``,
so the specification's ``START_DELAY`` of 8,192 samples is enough and 6,144
would give the same margins (the start column above). Below about 5,500 the
first symbols miss their windows.

Hand-off model
--------------

``model/handoff.m`` is a Murphi model of the hand-off of words between the
loader, the engine, the readout and the drain. Release 2.0 added the staging
store to it, and its figures are given in Bernau-DUC release 2.0: staging
store, section Hand-off model; this section describes release 1.1's part. It has three macros of two
words, transforms of four words (two in each macro) with two or four bins in
range, and three slots reused in turn, which is the smallest size at which a
load, an engine run and a readout meet in one macro. Any two unowned macros
may be chosen, the drain may let a tail go at any time, and every step of the
loader (check, then write), the engine (start, then one write a step) and the
readout (request, then read) interleaves with every other. It checks that no
load or engine write lands on an unread sample or another transform's bin,
that every read returns the expected sample, the ownership invariants and
deadlock. ``make model`` runs it in about 5 seconds (800,000 states) with
``rumur``, and then runs three variants, each of which must give a
counterexample.

It leaves out time (so underruns and margins), the address maps and the
orientation (a word is one cell), the engine's own macro alternation (which
``model/layout.py`` checks), late samples that are dropped, resets, the port
priorities and the loader's beat FIFO.

The variants are the rules that had to be decided, and each counterexample
is a case for the testbench:

==========================  ======================================  =========================================
variant                     counterexample                          testbench case
==========================  ======================================  =========================================
readout frees a word at     a load writes the word between the      a load trailing the readout in the same
its request                 readout's request and the macro read,   macro, every readout sample checked
                            and the readout returns a bin           (unit case w, every symbol)
engine starts when its      a carrier with bins in only part of     a narrow carrier loaded into the macros
load is complete            the words starts while the previous     of a symbol whose tail is draining, the
                            symbol's tail is in the others, and     tail checked (unit case narrow)
                            its pass-0 writes destroy the tail
loader checks a macro       the second word of a load lands on an   a load into a macro that holds a tail,
only once                   unread sample                           the tail checked (unit case w)
==========================  ======================================  =========================================

The top-level testbench should repeat the first two with the real engine and
a front end that keeps the bus busy.

RTL
---

The scheduler is `duc_sched` with the submodules `duc_sched_timing` (symbol
timing and load order), `duc_sched_pair` (macro choice), `duc_sched_engine`
(the engine's buffer side) and `duc_readout`. The loader is `duc_loader`.
Both import ``duc_pkg``, which holds the constants and the address maps.

duc_sched ports:

======================  ===  ==================  =================================================
port                    dir  width               meaning
======================  ===  ==================  =================================================
clk, rst_n              in   1                   core clock and synchronized reset
run_clear, run_start    in   1                   from duc_ctrl
mode_n                  in   1                   mode N numerology
drain_time              in   32 signed           output time of the drain
carrier_first           in   4 x 12              ``F`` of each carrier
carrier_count           in   4 x 13              ``K``
carrier_enable          in   4                   carrier sent
carrier_khz15           in   4                   15 kHz spacing
carrier_window          in   4 x 8               ``W``
load_open               out  1                   a load is open
load_carrier            out  2                   its carrier
load_first, load_count  out  12, 13              its ``F`` and ``K``
load_layout             out  layout_t (22)       its layout
load_macro0, 1          out  2, 2                its macros (``lm`` 0 and 1)
load_done               in   1                   last bin written
occ_valid               out  2                   the load's macro still holds samples (by ``lm``)
occ_layout              out  2 x layout_t        their transform's layout
occ_lm                  out  2                   the macro's ``lm`` in that transform
occ_limit               out  2 x 13              samples below this index are read
load_wr_req             in   1                   loader write request
load_wr_macro           in   2                   its macro
load_wr_addr            in   11                  its address
load_wr_data            in   39                  its word
load_wr_grant           out  1                   granted in this cycle
length_toggle           in   4                   loader length events
fft_start               out  1                   to duc_fft
fft_size_4096           out  1                   to duc_fft
fft_shift               out  7                   to duc_fft (always 64)
fft_rd_valid, _pass     in   1, 1                from duc_fft
fft_rd_index            in   12                  from duc_fft
fft_rd_data             out  2 IQ_BITS           to duc_fft, two cycles after the read
fft_wr_valid, _pass     in   1, 1                from duc_fft
fft_wr_index            in   12                  from duc_fft
fft_wr_data             in   2 IQ_BITS           from duc_fft
ro_valid                out  1                   readout sample to duc_window
ro_data                 out  2 IQ_BITS           the sample x (Q high, I low)
ro_offset               out  14 signed           offset u in the span
ro_window               out  8                   the symbol's ``W``
ro_prefix               out  9                   the symbol's ``C``
ro_size_4096            out  1                   the symbol's ``N``
ro_antenna              out  1                   carrier bit 1
ro_location             out  13                  ``(T + u) mod 6144``
tbuf_ce, tbuf_we        out  4, 4                ports of u_tbuf0..3, registered
tbuf_addr               out  4 x 11
tbuf_wdata              out  4 x 39
tbuf_rdata              in   4 x 39
err_toggle              out  8                   3:0 underrun, 7:4 length, to duc_regs
======================  ===  ==================  =================================================

duc_loader ports:

======================  ===  ==================  =================================================
port                    dir  width               meaning
======================  ===  ==================  =================================================
clk, rst_n              in   1                   core clock and reset
clk_smp, smp_rst_n      in   1                   sample clock and its reset (asserts at once)
smp_tick                in   1                   from duc_ctrl
run_clear               in   1                   from duc_ctrl
sc_data .. sc_carrier   .    .                   the subcarrier port (Bernau-DUC interface)
load_open .. load_done  .    (as duc_sched)      the open load
occ_valid .. occ_limit  in   (as duc_sched)      occupancy of the load's macros
wr_req .. wr_grant      .    (as duc_sched)      bin writes
length_toggle           out  4                   one toggle a load with a wrong ``sc_last``
======================  ===  ==================  =================================================

The sample-domain flops of the loader (``sc_ready``, ``sc_carrier`` and the
captured beat) run on ``clk_smp``, and ``sc_ready`` is ANDed with
``smp_rst_n``. Every other flop runs on ``clk``. Neither module uses a clock
gate.

Both modules take ``IQ_BITS`` (16 to 19). In `duc` the
loader's ``load_*``, ``occ_*`` and write ports connect to the scheduler's ports
of the same meaning, ``u_tbuf0`` to ``u_tbuf3`` take element 0 to 3 of the
``tbuf_*`` arrays, and ``err_toggle`` goes to duc_regs. ``PASS_LATENCY`` in
``duc_pkg`` must equal duc_fft's, and the buffer side's assertions fail at the
first engine cycle if it does not.

The assertions are: each cycle's engine read and write are in different
macros, the engine touches only its own macros, the readout never meets the
engine, every sample sent lies strictly between ``drain_time`` and
``drain_time + 6144``, and the engine's ``rd_index`` and ``wr_index`` are
the ones that the buffer side's own counters stand for.

The unit test (``make sched-unit``) first compares the ``duc_pkg`` functions
with the layout model. It then runs the loader and the scheduler, with their
assertions on, against four behavioural macros and a stand-in engine that has
duc_fft's order and timing and copies each point, so that every readout sample
has a known source bin. Carriers 0 and 2 use W = 128 and carriers 1 and 3 use
W = 96, so that ``ro_window`` tells the two carriers of an antenna apart.

=======  ============================================  ==========================
case     what runs                                     least lead (samples)
=======  ============================================  ==========================
w        mode W, four aligned carriers of 1,650 at     671
         plus and minus 25 MHz, 31 symbols
mix      mode N, carriers 0 and 1 at 15 kHz (1,650),   752
         2 and 3 at 30 kHz (824), 45 symbols
narrow   as w with 288 subcarriers on carriers 1       743
         and 3
late     as w with the run starting 3,000 samples      carrier 3 underruns in
         before symbol 0                               symbols 0 to 2, then none
length   as w with ``sc_last`` one beat early on       671, one length toggle
         carrier 1, symbol 2
silent   as w with carrier 1 disabled and 288          1584
         subcarriers on carrier 0
change   as w with carrier 1's count raised to 1,700   671
         while carrier 0's load of symbol 3 opens
zero     as w with carrier 1's count set to 0 in the   671
         cycle that decides its load of symbol 3
disable  as w with carrier 1's ``CFG_c`` (``en`` 0,    671
         W = 64) landing in that cycle
=======  ============================================  ==========================

Each case checks the load order on ``sc_carrier``, every readout sample (value,
location, offset, window, prefix, size and antenna), that the loader writes
only its own macros, and the expected error toggles. The least lead is the
model's slack plus the four-sample pipeline and the readout's latency. Two
injected faults, a flipped stored bit and a wrong beat, must make it fail.
The cases w, mix and narrow also run with duc_fft in place of the stand-in
(sample values unchecked), so that the buffer side's assertions meet the real
engine's order and timing.

The mix case found a reused slot that showed its previous count for one cycle
and raised a false underrun, and the narrow case found a macro choice that ran
on predictions a launch had overtaken, which cost 440 samples of margin. Both
are fixed. With the load order of section Symbols and load order, the w and
narrow cases agree with the schedule model run on their settings within 11
samples (model 660 and 737). In the narrow case every one of the 16 narrow
loads lands on macros that still hold a flavour-T transform.

The silent and change cases cover the two hazards of ordering by count. In
the silent case carriers 0, 2 and 3 are sent with 288, 1,650 and 1,650
subcarriers and carrier 1 is silent. If a silent symbol kept its place by
index, carrier 0 would rank before carrier 1, carrier 1 before 2 and 3, and
they before 0, so no carrier would be first and the choice would fall to
carrier 0. With that compare the case fails at its first load (``sc_carrier``
0 where 2 is expected). In the change case the choice moves to carrier 1
while carrier 0's load opens. If the selection were not kept until the take,
the take would advance carrier 1's timing while the slot holds carrier 0's
symbol, so carrier 0's symbol 3 is loaded twice and carrier 1's is lost. With
that fault the case fails at load 13 and on the readout.

The zero and disable cases put a transfer in the cycle that decides a load.
Both expect carrier 1's symbol 3 to be loaded with its previous settings
(1,650 subcarriers, W = 96) and the carrier to be silent from symbol 4 on. In
the scheduler before the selection was held in that cycle, the slot took the
settings of the deciding cycle while the decision had seen those of the
cycle before. In the zero case the slot then held a count of 0, the loader
never raised ``load_done``, only 13 of at least 19 symbols were read out and
carrier 1 underran. In the disable case the slot took W = 64 with the old
count, and 4,448 readout samples matched neither carrier. With ``en`` alone
cleared in that cycle both schedulers load the symbol with its previous
settings, so the disable case also moves the window.

Cost and timing
---------------

Mapped with Yosys and ABC to the ASAP7 RVT cells at SS (before buffering),
the scheduler and the loader come to about 2,700 um2 and 20,600 cells. The
macro ports, the slot table and the readout pipeline hold about 2,900 flops
of it.

==================  =======  ======
unit                area     cells
==================  =======  ======
duc_sched_timing    263      2,133
duc_sched_pair      481      3,568
duc_sched_engine    201      1,558
duc_readout         491      3,542
duc_sched (rest)    about    about
                    890      6,800
duc_loader          383      2,986
==================  =======  ======

After OpenROAD's buffering and timing repair on that netlist, with ideal
wires and ideal clocks at 814 ps, the loader meets timing (worst slack
-1 ps) and the scheduler comes to 2,537 um2, 17,523 cells and 3,361 flops
and misses by 47 ps (total 229 ps over 16 endpoints: the readout's per-slot
count `ahead`, its end flags and the head-run flag); one more register stage
on the count update would close it. These figures rest on the RVT library
alone and on the macros' typical view, so they are estimates.

The tie rule on the count (the registered ranks, their compare and the
selection held while a load opens) came after those figures. Synthesized
alone with the flow's Yosys script on the RVT cells at SS and timed with ideal
clocks at 813.8 ps, `duc_sched_timing` grows from 2,968 to 3,465 cells (348 to
408 um2), and its worst slack falls from 203 to 143 ps on the start update at
a take. The rest of the scheduler was not synthesized again. The macro
choice could be made fully serial (it has about a thousand samples a load)
if the area is needed elsewhere.
