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

The tables below are written from the run of ``make model`` by the schedule
model (``model/schedule.py``). It models release 2.0, and with
``--release 1.1`` it gives release 1.1's table again. The model keeps
release 1.1's scheduler, engine, readout and drain, and puts the ring in
place of the direct load:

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
schedule, section Margins) are positive, no sample is late and the peak is
at most 1,536 words. ``make model`` fails otherwise. It first runs the
aligned case at plus and minus 25 MHz with ``RING_BOUND`` set to 2,048 and
requires that run to fail, which it does on a peak of 2,048 words with its
margins intact.

============================  ======  ======  ======  ======  =====  =============
case (per antenna)            start   steady  load    engine  ring   verdict
============================  ======  ======  ======  ======  =====  =============
W 1650+1650 at +-25 MHz       721     721     1353    75%     1536   ok
W 1650+1650 around DC         645     645     1004    75%     1536   ok
W 1650+1650 straddling        663     663     1079    75%     1536   ok
W 1650+1650 W = 0             849     849     1486    75%     1536   ok
W 3300 one an antenna         1936    1936    1935    38%     8      ok
W 1800+1500                   703     703     1277    75%     1536   ok
W 1500+1800                   721     721     1230    75%     1453   ok
W 1850+1450                   706     706     1282    75%     1535   ok
W 1950+1350                   712     712     1293    75%     1535   ok
W 2050+1250                   718     718     1304    75%     1535   ok
W 2100+1200                   721     721     1310    75%     1536   ok
W 1200+2100                   721     721     1488    75%     851    ok
W 2100+1200 off N/2           721     721     1347    75%     1536   ok
W 1200+2100 off N/2           721     721     1347    75%     1536   ok
W 2150+1150                   721     721     1315    75%     1535   ok
W 2940+288 (90+10 MHz)        258     258     2005    74%     1280   ok
N 15 kHz 1650+1650            753     753     1390    75%     1536   ok
N 15 kHz 3300 one an antenna  1936    1936    1935    37%     8      ok
N 15 kHz 1800+1500            739     739     1314    75%     1536   ok
N 15 kHz 1850+1450            743     743     1319    75%     1535   ok
N 15 kHz 1950+1350            749     749     1330    75%     1535   ok
N 15 kHz 2050+1250            753     753     1341    75%     1535   ok
N 15 kHz 2100+1200            753     753     1347    75%     1536   ok
N 15 kHz 1200+2100            753     753     1520    75%     779    ok
N 15 kHz 2100+1200 off N/2    753     753     1384    75%     1536   ok
N 15 kHz 1200+2100 off N/2    753     753     1384    75%     1536   ok
N 15 kHz 2150+1150            753     753     1352    75%     1535   ok
N 15 kHz 2940+288 (45+5 MHz)  263     263     2005    75%     1280   ok
N 30 kHz 824+824              3355    3355    3990    77%     1133   ok
N 30 kHz 1650 one an antenna  3996    3996    3995    38%     8      ok
N mixed 15/15/30/30           1163    1163    1880    75%     1536   ok
N mixed 30/15/15/30           1163    1163    1880    75%     1536   ok
N mixed 30/30/15/15           1163    1163    1880    75%     1536   ok
N mixed 15/30/15/30           1163    1163    1880    75%     1536   ok
N mixed 15/30/30/15           1163    1163    1881    75%     1536   ok
N 30 kHz 1470+144 (45+5 MHz)  3130    3130    3531    76%     968    ok
============================  ======  ======  ======  ======  =====  =============

===================  ======  ======  ======  ======  =====  =============
split (per antenna)  start   steady  load    engine  ring   verdict
===================  ======  ======  ======  ======  =====  =============
W 3300+0             1936    1936    1935    38%     8      ok
W 3200+100           -2      -188    822     74%     1536   FAIL (margin)
W 3100+200           98      -135    886     74%     1536   FAIL (margin)
W 3000+300           198     198     1933    74%     1402   ok
W 2900+400           298     298     1933    74%     1204   ok
W 2800+500           398     398     1933    74%     1003   ok
W 2700+600           498     498     1933    75%     809    ok
W 2600+700           598     598     1933    75%     604    ok
W 2500+800           698     698     1308    75%     1536   ok
W 2400+900           721     721     1343    75%     1536   ok
W 2300+1000          721     721     1331    75%     1536   ok
W 2200+1100          721     721     1321    75%     1536   ok
W 2100+1200          721     721     1310    75%     1536   ok
W 2000+1300          715     715     1299    75%     1536   ok
W 1900+1400          709     709     1288    75%     1536   ok
W 1800+1500          703     703     1277    75%     1536   ok
W 1700+1600          696     696     1236    75%     1536   ok
N 15 kHz 3300+0      1936    1936    1935    37%     8      ok
N 15 kHz 3200+100    3       -98     856     74%     1536   FAIL (margin)
N 15 kHz 3100+200    103     -164    885     74%     1536   FAIL (margin)
N 15 kHz 3000+300    203     203     1933    74%     1402   ok
N 15 kHz 2900+400    303     303     1933    75%     1204   ok
N 15 kHz 2800+500    403     403     1933    75%     1003   ok
N 15 kHz 2700+600    503     503     1933    75%     809    ok
N 15 kHz 2600+700    603     603     1933    75%     604    ok
N 15 kHz 2500+800    703     703     1309    75%     1536   ok
N 15 kHz 2400+900    753     753     1380    75%     1536   ok
N 15 kHz 2300+1000   753     753     1369    75%     1536   ok
N 15 kHz 2200+1100   753     753     1357    75%     1536   ok
N 15 kHz 2100+1200   753     753     1347    75%     1536   ok
N 15 kHz 2000+1300   752     752     1336    75%     1536   ok
N 15 kHz 1900+1400   746     746     1325    75%     1536   ok
N 15 kHz 1800+1500   739     739     1314    75%     1536   ok
N 15 kHz 1700+1600   733     733     1273    75%     1536   ok
N 30 kHz 1650+0      3996    3996    3995    38%     8      ok
N 30 kHz 1600+50     3000    3000    3416    76%     1226   ok
N 30 kHz 1550+100    3050    3050    3459    76%     1129   ok
N 30 kHz 1500+150    3100    3100    3499    76%     1025   ok
N 30 kHz 1450+200    3150    3150    3542    76%     928    ok
N 30 kHz 1400+250    3200    3200    3585    76%     823    ok
N 30 kHz 1350+300    3250    3250    3624    76%     726    ok
N 30 kHz 1300+350    3300    3300    3667    76%     696    ok
N 30 kHz 1250+400    3350    3350    3706    77%     795    ok
N 30 kHz 1200+450    3355    3355    3750    77%     896    ok
N 30 kHz 1150+500    3355    3355    3793    77%     937    ok
N 30 kHz 1100+550    3355    3355    3838    77%     942    ok
N 30 kHz 1050+600    3355    3355    3885    77%     939    ok
N 30 kHz 1000+650    3355    3355    3928    77%     944    ok
N 30 kHz 950+700     3355    3355    3976    77%     941    ok
N 30 kHz 900+750     3355    3355    3993    77%     984    ok
N 30 kHz 850+800     3355    3355    3991    77%     1089   ok
===================  ======  ======  ======  ======  =====  =============

=============================  ======  ======  ======  ======  =====  =============
antenna 0, antenna 1           start   steady  load    engine  ring   verdict
=============================  ======  ======  ======  ======  =====  =============
W 2940+288, 3300               916     916     1970    56%     8      ok
W 2940+288, 1650+1650          693     693     1490    75%     1489   ok
W 3300, 1650+1650              1506    1506    1505    57%     1201   ok
W 2150+1150, 3300              1300    1300    1299    56%     951    ok
W 2150+1150, 1650+1650         693     693     1303    75%     1535   ok
W 2940+288, 2150+1150          642     642     1439    75%     1239   ok
W 2940+288, 1800+1500          703     703     1500    75%     1414   ok
N 15 kHz 2940+288, 3300        921     921     1970    56%     8      ok
N 15 kHz 2940+288, 1650+1650   730     730     1527    75%     1489   ok
N 15 kHz 3300, 1650+1650       1511    1511    1510    56%     1201   ok
N 15 kHz 2150+1150, 3300       1304    1304    1303    56%     951    ok
N 15 kHz 2150+1150, 1650+1650  730     730     1340    75%     1535   ok
N 15 kHz 2940+288, 2150+1150   646     646     1443    75%     1239   ok
N 15 kHz 2940+288, 1800+1500   739     739     1536    75%     1414   ok
N 30 kHz 1470+144, 1650        3468    3468    3587    57%     139    ok
N 30 kHz 1470+144, 824+824     3355    3355    3839    76%     964    ok
=============================  ======  ======  ======  ======  =====  =============

=================================  ======  ======  ======  ======  =====  =============
spacings in mode N                 start   steady  load    engine  ring   verdict
=================================  ======  ======  ======  ======  =====  =============
N 3300 at 15, 1650 at 30 kHz       3159    3159    3170    38%     961    ok
N 2940+288 at 15, 1470+144 at 30   1403    1403    1665    75%     1536   ok
N 3300 at 15, 1470+144 at 30       2541    2541    2660    57%     1536   ok
N 1470+144 at 30, 2940+288 at 15   1403    1403    1665    75%     1536   ok
N 3000 at 15 + 144 at 30           1023    -3421   -3052   72%     1536   FAIL (margin)
N 2700 at 15 + 294 at 30           1163    735     949     75%     1536   ok
N 2400 at 15 + 444 at 30           1201    1163    1310    75%     1536   ok
N 2100 at 15 + 594 at 30           1163    1163    1917    75%     1536   ok
N 1800 at 15 + 744 at 30           1163    1163    1894    75%     1536   ok
N 1500 at 15 + 894 at 30           1163    1163    1867    75%     1536   ok
N 1200 at 15 + 1044 at 30          1163    1163    1844    75%     1536   ok
N 900 at 15 + 1194 at 30           2583    2583    3139    76%     1535   ok
N 600 at 15 + 1344 at 30           2436    2436    3172    75%     1535   ok
N 300 at 15 + 1494 at 30           2286    2286    3072    75%     1536   ok
N 2940 at 15 + 174 at 30, swapped  1083    -1920   -1439   74%     1536   FAIL (margin)
N 300 at 15 + 1494 at 30, swapped  2286    2286    3072    75%     1536   ok
=================================  ======  ======  ======  ======  =====  =============

Margins are in samples. The cases of release 1.1 keep their carriers and
placements. The split sweep puts the larger carrier of each antenna around
DC and the smaller one 10 bins above it, with the counts halved at 30 kHz.
Where two splits are given, the first is antenna 0's (carriers 0 and 1) and
the second antenna 1's. The mixes of spacings put a 15 kHz carrier from bin
-1,650 (of 15 kHz) and a 30 kHz carrier 10 of those bins above it on each
antenna, so that ``A15 + 2 B30`` is about 3,290. In the rows marked
swapped, antenna 1 carries the 30 kHz carrier on carrier 2.

Every case of release 1.1 passes with at least its release 1.1 margin, and
90 + 10 MHz keeps 258 samples in mode W (263 for 45 + 5 MHz at 15 kHz in
mode N, 3,130 at 30 kHz). At 2,940 + 288 the ring gains mainly while a copy
waits on its pair: the load opens on two macros that the engine or the
readout still uses, as in release 1.1, and the bus goes on into the ring
(1,280 words at the peak) where release 1.1's bus waited with the load. Six
cases miss and are open: 3,100 + 200 and 3,200 + 100 in both modes, and a
15 kHz carrier of 3,000 or 2,940 with a 30 kHz carrier of 144 or 174 in
mode N. In each of them the ring reaches the bound while the first wide
copy of a symbol time waits on its pair. The bus then stops, so the rest of
that symbol and the whole of the second wide one follow the bus at two
words a sample period, and the last transforms of the symbol time run late.
A separate run of the same model (not part of ``make model``) found the
edge between 3,060 + 240 (138 samples, peak 1,525 words) and 3,080 + 220
(misses by 133) in mode W, and between 2,700 and 2,800 subcarriers at 15
kHz in the mixes. With ``RING_BOUND`` at 2,040 words the steady margins of
all six are positive (98 samples at 3,100 + 200, 334 for the 3,000 mix)
with peaks up to 2,040 words, except 3,200 + 100 in mode W, which still
misses by 2 samples. With ``HORIZON`` at 8,192 as well, the least margin of
the six is 333.

The placement sweep (``model/schedule.py --sweep``) runs each split below
as two neighbouring carriers 10 bins apart, the same on both antennas, with
the first bin at every multiple of 64 (64 placements at 4,096 points, 32 at
2,048), across bin N/2 or not. The least margin is the lowest start or
steady margin over the placements, at the first bin given.

===================  ==========  =====  ============  =====  ===========
split (per antenna)  placements  least  at first bin  ring   verdict
===================  ==========  =====  ============  =====  ===========
W 3300+0             64          1936   0             8      ok
W 3200+100           64          -189   128           1536   FAIL at all 64
W 3100+200           64          -166   320           1536   FAIL at all 64
W 2940+288           64          258    0             1286   ok
W 2700+600           64          498    0             1154   ok
W 2400+900           64          721    0             1536   ok
W 2150+1150          64          702    1152          1536   ok
W 1800+1500          64          662    1472          1536   ok
W 1650+1650          64          646    1216          1536   ok
N 15 kHz 3300+0      64          1936   0             8      ok
N 15 kHz 3200+100    64          -100   128           1536   FAIL at all 64
N 15 kHz 3100+200    64          -164   128           1536   FAIL at all 64
N 15 kHz 2940+288    64          263    0             1286   ok
N 15 kHz 2700+600    64          503    0             1154   ok
N 15 kHz 2400+900    64          753    0             1536   ok
N 15 kHz 2150+1150   64          739    1152          1536   ok
N 15 kHz 1800+1500   64          699    1472          1536   ok
N 15 kHz 1650+1650   64          682    1216          1536   ok
N 30 kHz 1650+0      32          3996   0             8      ok
N 30 kHz 1550+100    32          3050   0             1130   ok
N 30 kHz 1470+144    32          3130   0             970    ok
N 30 kHz 1350+300    32          3250   0             730    ok
N 30 kHz 1200+450    32          3355   0             896    ok
N 30 kHz 1074+576    32          3355   0             944    ok
N 30 kHz 900+750     32          3355   0             984    ok
N 30 kHz 824+824     32          3355   0             1142   ok
===================  ==========  =====  ============  =====  ===========

The splits of 3,100 + 200 and wider miss at every placement, for the reason
above. Every other split keeps at least 258 samples at every placement, and
its ring peaks at 1,536 words at most. The sweep and the case table take
about ten minutes together on four processes.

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
               last word, the front end holds that    (G1); no run has yet been seen to fail
               word back, and the copy takes the      on this fault
               next symbol's first word as the last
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
