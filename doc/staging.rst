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
be waiting for their load. Silent symbols are passed over without an
admission, as before.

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
* the ring would hold at most ``RING_BOUND`` = 1,536 words (three quarters
  of the ring) if every beat asked for so far and the one now asked for
  arrived;
* the radio is running, no mode switch is under way and ``rst_n`` does not
  hold the sample domain in reset, as before.

The bound counts every word in the ring, those that the open load may copy
too (review case F2). It keeps the bus from running ahead of the readout,
so that a wide load of four aligned carriers of 1,650 cannot fill the ring
before its pair frees, and it never makes the bus later than in release
1.1, whose bus stopped after four beats.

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

The bound is checked by an assertion in the RTL: the word count never
exceeds 1,536, and no word is written to a full ring.

Supported splits
----------------

Release 2.0 is to support every split ``A + B`` per antenna with ``A +
B`` at most 3,300 subcarriers in mode W, and in mode N with ``A15 + 2 B30``
at most 3,300, where ``A15`` counts the antenna's 15 kHz subcarriers and
``B30`` its 30 kHz ones (a 30 kHz carrier sends two symbols in each 15 kHz
symbol time), at every placement, with both antennas loaded alike or
differently. The ring does not remove the wait of each copied word on the
readout of the earlier transform, which made some placements across bin
N/2 miss in release 1.1, so only the schedule model's table settles which
splits are supported. The model (Bernau-DUC schedule, section Margins)
runs them with the ring, and its table below gives the least margin
against the drain and the ring's peak word count of each case. A case
passes when its margin is positive and its peak is at most 1,536 words.

The table is written by ``make model`` from the schedule model.

Tests
-----

==============================  ==========================================
test                            covers
==============================  ==========================================
schedule model, listed cases    every release 1.1 case, 90 + 10 MHz (W),
                                45 + 5 MHz (N), the split sweep and the
                                placement sweep, margins and ring peak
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
