Bernau-DUC release 2.0: staging store
=====================================

Release 2.0 is a derivative of release 1.1 that puts an eleventh
fakeram7_2048x39 macro, the staging store, between the subcarrier bus and
the transform buffer. In release 1.1 a beat could enter only once the load
of its symbol had opened on two free transform macros, so a wide carrier
held its pair for the whole 1,470 sample periods that the bus needs to
bring 2,940 subcarriers. Splits such as 90 + 10 MHz per antenna (2,940 +
288 subcarriers) then need 4,612 of the 4,384 sample periods of a symbol.
In release 2.0 the beats of the next symbol enter the staging store while
its pair is still busy, and a copy moves them into the pair once it frees.
The port list, the pin order and the bus protocol do not change. The rest
of the block (engine, readout, window, accumulator, drain, registers) is
release 1.1's, including its clock switches.

All times are in sample periods (ten core cycles) unless given in cycles.

.. contents::
   :local:

Normal operation
----------------

The staging store is a ring of 2,048 words on the core clock, one
subcarrier a word, written in bin order. Each symbol passes three steps.

1. **Admission.** The scheduler picks the next symbol in load order (the
   rule of Bernau-DUC schedule, section Symbols and load order) and admits
   it. The symbol takes its carrier's settings at admission, and from then
   on the bus brings its beats into the ring.
2. **Load.** When a slot is free, the oldest admitted symbol gets its slot,
   its pair of transform macros and its layout, exactly as a load opened
   in release 1.1. The slot copies the settings that the symbol took at
   admission.
3. **Copy.** The loader's word pipeline works out each bin's word and waits
   for it to be read out of the earlier transform, as before, but takes the
   data from the ring instead of from the bus. The copy starts as soon as
   the load opens and follows the bus: when the ring holds no word of its
   symbol yet, it stalls (review case F1). A symbol never has to fit in the
   ring.

For example, with 2,940 + 288 subcarriers on each antenna in mode W, the
wide symbol of the next symbol time is admitted as soon as it is within the
horizon, and about 500 of its words are already in the ring when its pair
frees. Its copy then drains the ring at up to eight words every ten cycles
while the bus keeps adding two a sample period, and the pair is held for
about (2,940 - 500) / 2 sample periods instead of 1,470.

Admission
---------

A symbol is admitted under the conditions that opened a load in release
1.1, less the slot and the macros. It must be the next symbol in load
order, sent (not silent), and start at most ``HORIZON`` = 6,144 samples
ahead of the drain, and fewer than ``ADMIT_DEPTH`` = 2 admitted symbols may
be waiting for their load. A silent symbol is passed over without an
admission once it starts at most ``HORIZON`` ahead of the drain, as in
release 1.1.

The decision rests on the selection registered in the cycle before and on
count ranks from two cycles before, so two admissions are at least four
core cycles apart. Without that spacing, four aligned carriers that reach
the horizon together would admit the first carrier's symbol and then, on
the stale selection, the same carrier again.

Admission is the moment of decision that release 1.1 had at the opening of
a load. The symbol's place in the order and its settings (``F``, ``K``,
``W``, spacing) are fixed there, and a settings transfer that lands in the
deciding cycle or later applies to the carrier's next symbol. Because a
symbol can now be admitted while the previous load is still open, a
symbol's settings can be fixed up to one symbol earlier than in release
1.1. A transfer that lands more than ``HORIZON`` samples and three core
cycles before a symbol's start reaches that symbol in both releases, except
an odd 30 kHz symbol that a change to 15 kHz holds back (Bernau-DUC
schedule, section Symbols and load order). A later transfer may still
reach the symbol in release 1.1 and miss it in release 2.0.

Bus side
--------

The bus serves the admitted symbols in order. A symbol of count ``K``
takes ``floor(K/2)`` beats, so an odd count such as 1,651 takes 825 beats
and 1,650 words. The symbol on the bus is the oldest admitted symbol, with
its load open or not, whose beats have not all been taken. ``sc_carrier``
names its carrier, and keeps its last value while no symbol is on the
bus. As in release 1.1, ``sc_ready`` for the sample period
after the next edge is decided on each ``smp_tick``, and a beat may still
arrive at the next edge under the present ``sc_ready``. ``sc_ready`` is high
when all of these hold:

* the symbol on the bus has beats left after the one that may still
  arrive;
* the ring would hold at most ``RING_BOUND`` = 2,042 words if every beat
  asked for so far and the one now asked for arrived;
* the radio is running, no mode switch is under way and ``rst_n`` does not
  hold the sample domain in reset, as before.

The bound counts every word in the ring, those that the open load may copy
too (review case F2). It is the store's 2,048 words less the six words of
the three beats that can be in flight, so the ring never overwrites a word
that has not been copied. The first bound was 1,536 words, three quarters
of the ring, and the schedule model showed that it stopped the splits of
3,100 + 200 and wider and the widest mixes of mode N, such as 45 MHz at 15
kHz with 5 MHz at 30 kHz. At 2,042 words every case of release 1.1 keeps
at least its release 1.1 margin and no word is overwritten (section
Supported splits).

The bus moves to the next admitted symbol only once every beat of the
present one has been taken. When the only beat left is the one that may
still arrive, ``sc_ready`` is low for one sample period, as in release 1.1.
If the bus moved on while that beat was in flight and the front end then
held ``sc_valid`` low, the symbol would lose its last beat and the next
symbol's first two words would be copied as its last two bins.

Each beat taken is written into the ring as two words in the two core
cycles after ``smp_tick`` (the even subcarrier first). These writes have
priority on the macro's single port. A beat whose ``sc_last`` does not
match beat ``K/2`` toggles the carrier's length bit once for that symbol,
as in release 1.1, and the symbol still takes ``K/2`` beats.

Copy
----

The copy reads the ring in the eight cycles of every ten that the bus
leaves free, into a prefetch queue of four words, and only while the ring
holds words of the open load. The open load's words are always the oldest
in the ring, because loads open in admission order and every symbol's words
are written in bin order. Each word leaves the queue when the loader writes
it into the transform buffer, under release 1.1's rules (the word must have
been read out of the earlier transform, and the port of the macro is
granted with the engine first, then the readout, then the loader).

Word format
~~~~~~~~~~~

===========  ====================================================
bits         content
===========  ====================================================
15:0         I of the subcarrier, as on ``sc_data``
31:16        Q of the subcarrier
38:32        zero
===========  ====================================================

Pointers, idle and mode switch
------------------------------

The ring's write and read pointers, its word count, the admitted symbols,
the bus's beat counts, the copy's prefetch queue and its reads in flight
are core-domain state. They are cleared by ``rst_n``, and held clear while
``run_clear`` is high, which it is from every entry to idle (``CTRL.run``
cleared) and through the mode switch sequence until the radio runs again
(review case F3). Every beat taken while ``run_clear`` is high is dropped,
and no ring write or copy read is started then, so a beat that arrives
under the last ``sc_ready`` of a stop, or the second word of a beat cut in
half by the clear, never reaches the ring. A stop with words waiting
therefore leaves nothing for the next start to take as its bins. The
ring's words need no reset, since the read pointer never passes the write
pointer.

The bound is checked by assertions in the RTL. The word count never
exceeds 2,042, and no word is written while the ring holds 2,042 words.

Supported splits
----------------

Release 2.0 must carry every pair of NR carriers that its modes allow
(section NR carriers), and every case of release 1.1 with at least its
release 1.1 margin. Beyond these, the schedule model runs the splits ``A +
B`` per antenna with ``A + B`` at most 3,300 subcarriers in mode W, and in
mode N with ``A15 + 2 B30`` at most 3,300, where ``A15`` counts the
antenna's 15 kHz subcarriers and ``B30`` its 30 kHz ones (a 30 kHz carrier
sends two symbols in each 15 kHz symbol time), with both antennas loaded
alike or differently. These splits are the envelope of the design, and
those that miss stay in the tables as open. The ring does not remove the
wait of each copied word on the readout of the earlier transform, which
made some placements across bin N/2 miss in release 1.1, so only the
schedule model's tables settle which splits are supported. The model
(Bernau-DUC schedule, section Margins) gives the least margin against the
drain and the ring's peak word count of each case.

The schedule model (``model/schedule.py``) models release 2.0, and with
``--release 1.1`` it gives release 1.1's table again. It keeps release
1.1's scheduler, engine, readout and drain, and puts the ring in place of
the direct load:

* a symbol is admitted under the conditions of section Admission;
* the bus asks for one beat a sample period for the symbol on the bus while
  the ring's words and every word asked for stay within ``RING_BOUND``. A
  beat asked for on one ``smp_tick`` is in the ring two sample periods
  later, and the bus moves to the next symbol once the last beat of the one
  before is in;
* the load opens for the oldest admitted symbol with release 1.1's slot,
  pair choice, flavour and predictions, which still allow ``K/2`` sample
  periods for the load;
* the copy reads up to eight ring words a sample period into a queue of
  four words and writes the bins in order, one a core cycle, each once its
  word is in the ring, its transform word has been read out and the engine
  does not hold the macro. On each macro the readout keeps the cycles that
  it used in the sample period before.

The ring column is the most words that the ring held in any sample period.
A case passes when its start, steady and load margins (as in Bernau-DUC
schedule, section Margins) are positive, no sample is late and the ring
never held more than the store's 2,048 words, since a higher peak
overwrites a word. ``make model-schedule`` fails otherwise. It first runs
the aligned case at plus and minus 25 MHz with ``RING_BOUND`` at 2,050
words and requires that run to fail, which it does on an overwritten word
with its margins intact:

.. include:: staging_tables.rst
   :start-after: begin bound-check
   :end-before: end bound-check

The tables of this section and of section NR carriers are generated by
``model/tables.py`` (``make model-tables``) from the outputs of ``make
model-schedule``, ``model-placement`` and ``model-nr``. Margins are in
samples. The column release 1.1 gives the lower of the case's start and
steady margins in release 1.1.

.. include:: staging_tables.rst
   :start-after: begin cases-release
   :end-before: end cases-release

.. include:: staging_tables.rst
   :start-after: begin cases-split
   :end-before: end cases-split

.. include:: staging_tables.rst
   :start-after: begin cases-antennas
   :end-before: end cases-antennas

.. include:: staging_tables.rst
   :start-after: begin cases-spacings
   :end-before: end cases-spacings

The cases of release 1.1 keep their carriers and placements. The split
sweep puts the larger carrier of each antenna around DC and the smaller one
10 bins above it, with the counts halved at 30 kHz. Where two splits are
given, the first is antenna 0's (carriers 0 and 1) and the second antenna
1's. The mixes of spacings put a 15 kHz carrier from bin -1,650 (of 15 kHz)
and a 30 kHz carrier 10 of those bins above it on each antenna, so that
``A15 + 2 B30`` is about 3,290. In the rows marked swapped, antenna 1
carries the 30 kHz carrier on carrier 2.

Of the 754 cases of ``make model-schedule``, the NR configurations
included, 753 pass. Every case of release 1.1 keeps at least its release
1.1 margin, and 90 + 10 MHz keeps 258 samples in mode W (263 for 45 + 5 MHz
at 15 kHz in mode N, 3,130 at 30 kHz). At 2,940 + 288 the ring gains
mainly while a copy waits on its pair. The load opens on two macros that
the engine or the readout still uses, as in release 1.1, and the bus goes
on into the ring (1,280 words at the peak) where release 1.1's bus waited
with the load. In the aligned cases the ring reaches its bound of 2,042
words, and no case passes the store's 2,048.

One case misses and is open. At W 3,200 + 100, carrier 3 (100 subcarriers
on antenna 1) is late by 2 samples on its long-prefix symbol at the start
of each half subframe. The same split keeps 3 samples at 15 kHz in mode N.
It is not an NR configuration. The widest NR pair of mode W is 90 + 10 MHz
(2,940 + 288), and 100 MHz (3,276 subcarriers) is a single carrier.

With the first bound of 1,536 words, 14 cases missed: 3,100 + 200 and
3,200 + 100 in both modes, a 15 kHz carrier of 3,000 or 2,940 with a 30
kHz carrier of 144 or 174 in mode N, and eight NR configurations of mode N
with 45 MHz at 15 kHz and 5 MHz at 30 kHz on one antenna, these by up to
1,168 samples. In each of them the ring reached the bound while the first
wide copy of a symbol time waited on its pair. The bus then stopped, so the
rest of that symbol and the whole of the second wide one followed the bus
at two words a sample period, and the last transforms of the symbol time
ran late. Review case F2 needs only that no uncopied word is overwritten
and that release 1.1's cases keep their margins, so the bound became the
largest that the store allows, 2,042 words, with which the model shows
both.

The placement sweep (``model/schedule.py --sweep``, ``make
model-placement``) runs each split below as two neighbouring carriers 10
bins apart, the same on both antennas, with the first bin at every multiple
of 64 (64 placements at 4,096 points, 32 at 2,048), across bin N/2 or not.
The least margin is the lowest start or steady margin over the placements,
at the first bin given.

.. include:: staging_tables.rst
   :start-after: begin placement-sweep
   :end-before: end placement-sweep

Only W 3,200 + 100 misses, at all 64 placements and by 2 samples at most.
The same split keeps 3 samples at 15 kHz, 3,100 + 200 keeps 98 in mode W
and 103 in mode N, and every other split keeps at least 258 samples at
every placement. The ring peaks at 2,042 words at most. The case table and
the sweep took about 6 and 11 minutes on three processes.

NR carriers
-----------

The configurations that release 2.0 must carry are the pairs of NR
channel bandwidths that each mode allows, two carriers an antenna. Each
carrier has the subcarriers of its maximum transmission bandwidth
configuration, 12 for each of its N_RB resource blocks, from 3GPP TS
38.104, Base Station (BS) radio transmission and reception, Table
5.3.2-1. The model (``NR_RB`` in ``model/schedule.py``) uses these counts:

=========  ==================  ==================
bandwidth  15 kHz subcarriers  30 kHz subcarriers
(MHz)      (N_RB)              (N_RB)
=========  ==================  ==================
5          300 (25)            132 (11)
10         624 (52)            288 (24)
15         948 (79)            456 (38)
20         1,272 (106)         612 (51)
25         1,596 (133)         780 (65)
30         1,920 (160)         936 (78)
35         2,256 (188)         1,104 (92)
40         2,592 (216)         1,272 (106)
45         2,904 (242)         1,428 (119)
50         3,240 (270)         1,596 (133)
60         none                1,944 (162)
70         none                2,268 (189)
80         none                2,604 (217)
90         none                2,940 (245)
100        none                3,276 (273)
=========  ==================  ==================

Mode W runs every pair of 30 kHz carriers from 5 to 90 MHz with a sum of
at most 100 MHz, in both orders, and 100 MHz alone (141 configurations).
Mode N runs every pair of 15 and 30 kHz carriers in any mix and both orders
with a sum of at most 50 MHz, and 50 MHz alone at each spacing (182). The
widest configurations, those of 100 or 50 MHz, are also loaded differently
on the two antennas. In mode W each of them meets every other (90 cases),
and in mode N each meets six on antenna 1 (222 cases): 50 MHz at either
spacing, 45 MHz at 15 kHz with 5 MHz at 30 kHz in both orders, 45 MHz at
30 kHz with 5 MHz at 15 kHz, and 25 MHz at each spacing.

``nr_antenna`` places an antenna's carriers on a grid of bins. The grid is
that of the 30 kHz bins in mode W (4,096 points), and in mode N that of
the 15 kHz bins (4,096 points) where a 15 kHz carrier is present and of
the 30 kHz bins (2,048 points) otherwise. The first carrier starts at the
given bin and the second 10 grid bins above the first one's end, a 30 kHz
carrier on the 15 kHz grid starting on the next even bin. ``nr_case``
centres each antenna's span on DC, and the NR sweep (``model/schedule.py
--sweep-nr``, ``make model-nr``) runs every configuration on both antennas
alike with the first carrier's lowest bin at every multiple of 64 grid
bins, 64 placements on 4,096 bins and 32 on 2,048.

In the tables a configuration gives its carriers' bandwidths in MHz, the
first carrier first, and in mode N the spacing in kHz after @ (45@15 is
45 MHz at 15 kHz). Where two are given, the first is antenna 0's.

.. include:: staging_tables.rst
   :start-after: begin nr-summary
   :end-before: end nr-summary

Every NR configuration passes around DC and at every placement of the sweep
(19,200 runs), and so do the widest with the antennas loaded differently.
In mode W the least margin is 258 samples, at 90 MHz beside 5 or 10 MHz,
and the configurations with 80 MHz keep 594. In mode N it is 299 samples
with both antennas alike (5 and 45 MHz, both at 15 kHz), and 185 with the
antennas loaded differently (5 + 45 MHz at 15 kHz on antenna 0, and 45 MHz
at 15 kHz with 5 MHz at 30 kHz on antenna 1). Over every placement the
sweep finds the same least margins, 258 and 299 samples. Some balanced
pairs keep less away from DC than around it, the least of them 50 + 50 MHz
in mode W with 652 samples. The ring peaks at its bound of 2,042 words in
both modes, and at 1,695 with the antennas of mode W loaded differently.
``HORIZON`` stays at 6,144 samples, since no NR configuration needs more.
The second table lists every configuration of the sweep that keeps less
than 600 samples at some placement. The sweep took 86 minutes on six
processes.

.. include:: staging_tables.rst
   :start-after: begin nr-sweep
   :end-before: end nr-sweep

The tables below give every configuration around DC, in mode W and then
in mode N.

.. include:: staging_tables.rst
   :start-after: begin nr-mode-w
   :end-before: end nr-mode-w

.. include:: staging_tables.rst
   :start-after: begin nr-mode-n
   :end-before: end nr-mode-n

The widest configurations with the antennas loaded differently:

.. include:: staging_tables.rst
   :start-after: begin nr-antennas-w
   :end-before: end nr-antennas-w

.. include:: staging_tables.rst
   :start-after: begin nr-antennas-n
   :end-before: end nr-antennas-n

Hand-off model
--------------

The Murphi model of the hand-off (``model/handoff.m``, Bernau-DUC schedule,
section Hand-off model) carries the ring with two admitted symbols waiting,
as in the RTL. Besides release 1.1's three macros of two words, transforms
of four words and three slots, it has an admission queue of two symbols, a
bus that serves the open load and the two queued symbols in order, a ring
of five words, a copy register of one word, and one stop (``run_clear``)
that may come in any state. The sizes are scaled down from the RTL's. A
word stands for a beat, at most two words can be asked for and not yet be
in the ring (three beats, six words, in the RTL), and the bound is the
ring's size less those two, three words, as 2,042 is 2,048 less six. A
symbol is admitted with two or four bins, so a two-word symbol and one word
of the next fit within the bound, and the bus can reach the third symbol
while the open load waits on its macros.

The bus asks for its symbol's words in order. Each word counts against the
bound from the ask and arrives in the ring in a later step. The front end
may hold back a symbol's last word (review case G1). The bus asks for a
last word alone, asks for it again when it was held back, and moves on to
the next symbol only once it is in the ring. The load opens for the oldest
admitted symbol on any two unowned macros, and the copy takes the oldest
ring word only while the ring holds one. The stop clears the admitted
symbols, the bus, the words in flight, the copy and the ring's count, but
not the ring's words.

Besides release 1.1's checks the model checks that the copy takes only its
own symbol's next word (order), that every bin holds its own word when the
engine starts (data), that the ring stays within its bound and no word is
written to a full ring, that an admission never takes the place of a symbol
still on the bus, and deadlock after the stop. With the macros as a
scalarset, ``make model-handoff`` explores 27,518,328 states in about 250
seconds on four threads, on a machine shared with other jobs (the model
with one admitted symbol and a bound of one word had 8,572,860). The
target therefore runs four threads with a time-out of 900 seconds.

It leaves out beats of two words, a prefetch queue deeper than one word, a
front end that holds back a beat other than a last one (the bus moves on
only after a last beat, so any other beat held back is only later), the
horizon and the settings, the port priorities and time, ``rst_n`` and the
mode switch apart from the clear that they share with the stop, and what
release 1.1's model leaves out. Each variant below weakens one rule and
must give a counterexample, as release 1.1's three still do:

=============  =====================================  =========================================
variant        counterexample                         testbench case
=============  =====================================  =========================================
KEEP_RING      a stop with a word in the ring; after  restart (F3)
               the restart the first copy takes it
               as bin 0 of the new symbol
LATE_BEAT      a word asked for before the stop       restart, stopped while ``sc_ready`` is
               arrives after it, and the next         high
               symbol's copy takes it
COPY_NO_STALL  the first copy reads the ring before   wide_w (F1)
               its first word has arrived
WHOLE_SYMBOL   the copy waits for its whole symbol,   wide_w (F1)
               the bus stops at the bound, deadlock
BOUND_IN_RING  with two words in the ring, two more   assertion in the loader (F2)
               asked for in turn both arrive, four
               words against a bound of three
MOVE_ON_ASK    the bus moves on when it asks for the  counts, every last beat held back once
               last word, the front end holds that    (G1); on the same fault in the loader,
               word back, and the copy takes the      counts, mixed and settings fail
               next symbol's first word as the last   (make duc2-testbench-g1)
               bin
ADMIT_THIRD    a third symbol is admitted while a     assertion in the loader (bus depth)
               load is open, and takes the place of
               the open load's symbol
=============  =====================================  =========================================

Tests
-----

==============================  ==========================================
test                            covers
==============================  ==========================================
schedule model, listed cases    every release 1.1 case, 90 + 10 MHz (W),
                                45 + 5 MHz (N), the split sweep and the
                                NR configurations, margins and ring peak
                                (F2), and a bound of 2,050 that must fail
schedule model, sweeps          the placement sweep, and every NR
                                configuration at every placement
Murphi model of the hand-off    ring, admission and copy with the macro
                                hand-off (ownership, order, deadlock)
assertion in the loader         ring bound (F2)
testbench run wide_w            mode W across a long-prefix symbol,
                                90 + 10 MHz on antenna 0 and one carrier
                                of 3,300 subcarriers on antenna 1 (F1)
testbench run wide_n            45 + 5 MHz in mode N across a long-prefix
                                symbol
testbench run restart           a stop with the ring full, then a restart,
                                bit-exact (F3)
testbench run counts            a count change between tied loads (C5),
                                odd counts and a count of 1 (C6)
release 1.1's eight runs        unchanged and bit-exact
==============================  ==========================================
