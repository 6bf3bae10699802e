Release 1.1 pair sharing in the schedule model
==============================================

Release 1.1 underruns at the uneven 30 kHz splits of mode N (1,400 + 250,
1,428 + 132, 1,600 + 48 and every wider split, and 1,200 + 450 and 1,272 +
288 after several half subframes). A load of ``A`` subcarriers holds its two
transform macros for ``A/2`` sample periods, and since each macro has one
owner, the engine can run at most one 2,048-point transform on the other two
macros meanwhile. We looked for a schedule that carries these splits with
release 1.1's ten macros, ports and specification, because an eleventh macro
(release 2.0's staging store) changes the outline. This run is of the
schedule model only, at commit 60767fb (the commit that adds this record
changes only the option's help and printed wording). No RTL was written and
no layout was run for it.

The rule
--------

A 2,048-point transform uses 1,024 words of each of its two macros, so in
mode N one pair has room for two 30 kHz symbols, and the engine can have two
symbols waiting on one pair while a wide load fills the other. The model's
option ``--pair-sharing`` (with ``--release 1.1``) runs this rule while every
carrier sent is at 30 kHz in mode N:

- Bit 10 of the word selects a half of the macro, and the 10-bit raw address
  turns by 0 or 5 inside it. Each half has its own owner, occupant and
  orientation, as a macro has now, and a symbol takes one half of each of
  two macros. A first form kept the present layout, in which the half is the
  inserted raw bit 5 and moves with the rotation. Two symbols in one macro
  then had to share an orientation, a load waited for the whole readout of
  the half before it, and the best load pattern found needed 2,213 samples a
  symbol period against 2,192.
- The engine does not start while a load writes either of its macros, and
  the readout of a symbol stops at its first sample in a macro that the
  engine holds.
- The choice among the 24 pairs of halves predicts the engine run under way
  and the queued runs that the load delays. A load takes the macros of the
  load before it when one of the two lasts at most half an engine run (214
  samples) and that load took no other's macros. Without this rule 1,600 +
  48 settles at 2,247 samples a period and is late by 278 samples after 4.25
  half subframes.

The model makes these choices, which the rule's text did not give:

- Of the two halves chosen, logical macro 0 is the one whose earlier
  samples are all read first, the lower of the two half indices on a tie.
- The 24 candidates are tried in order of the two half indices (half 0 of
  macro 0 with half 0 of macro 1 first), and the first with the earliest
  predicted engine start, then the earliest load end, is taken.
- A joining load tries only the pairs of halves on the two macros of the
  load before it that have no owner, and takes the best by the same
  prediction. If none is free it tries all 24 and does not count as joined.
- An engine run of 2,048 points counts as 428 samples, so the join limit is
  214 samples, compared with half the smaller count.
- Sharing is decided once per run, on from the start when every carrier
  that is enabled with a count of at least 2 is at 30 kHz. A count above
  ``N``, which the specification treats as silent, counts as sent here.

With the sharing left on for mixes of 15 and 30 kHz carriers, the 2,048-point
loads trailed 4,096-point symbols slowly and the mix 15/15/30/30 fell from 722
to -55 samples, so the rule is off whenever a carrier sent is at 15 kHz.

Results
-------

``python3 model/schedule.py --release 1.1 --pair-sharing`` (case table with
the uneven splits), ``--sweep`` with the same options (32 placements of each
split, carriers 10 bins apart), and ``python3 model/long_runs.py
--pair-sharing`` (12.75 half subframes, carriers around DC). Margins in
samples:

================================  ==================  ==================
split (mode N, 30 kHz)            release 1.1         with pair sharing
================================  ==================  ==================
1,600 + 48 at bins 1,248 and 810  late                2,195
1,648 + 2                         late                2,171
1,428 + 132 (45 + 5 MHz)          late                2,281
1,400 + 250                       late                2,295
1,272 + 288, long run             late from the 3rd   2,359, no loss
1,200 + 450, long run             late from the 8th   3,461, no loss
1,170 + 480, long run             2,764, 14 lost      3,492, no loss
824 + 824                         2,927               3,865
================================  ==================  ==================

The sweep ran 16 splits from 1,650 + 0 to 826 + 824 (among them 1,600 + 48,
1,400 + 250, 1,272 + 288, 1,200 + 450, and 1,222 + 428 and 1,220 + 430 on
either side of the 214-sample join limit) at 32 placements each::

    N 30 kHz 1648+2                7      25  2171.0  ok
    N 30 kHz 1400+250              8      24  2295.0  ok
    placement sweep: 512 placements, 0 supported ones missed

Every other case of release 1.1's table (mode W, 15 kHz, the mixes) printed
the same margins as without the option, and ``--release 1.1`` without it
printed exactly what it printed before. ``model/layout.py`` checks the split
layout cycle by cycle at 2,048 points (both swaps, latencies 64 to 150) and
passed. A script kept outside the repository checked, at every engine start
of 19 long runs, that no symbol has a word outside its own halves and that no
load overwrote an unread sample, and found none.

Hazards and what was not run
----------------------------

- About half of the symbols have their readout held for a whole engine run
  (427 samples), because the other half of their macros is being
  transformed. The least margin while held, 2,196 samples at 1,600 + 48,
  sets the steady margin. Near the drain, at the start or after a late
  start, such a hold would underrun. A guard that keeps the engine from
  starting while a held readout is within one run of the drain was not
  modelled.
- The engine can wait behind a load that itself waits for a tail that the
  drain frees slowly. No run deadlocked, but the wait costs engine time.
- A carrier that changes between 15 and 30 kHz puts split and whole-macro
  layouts side by side. The model runs fixed carriers, so the switch-over
  was not run. It should wait until the split symbols have drained.
- The join rule is fitted to two wide and two narrow carriers. Placements
  between the 64-bin grid points were not run, nor the W and 15 kHz sweeps
  under the option (the rule does not apply there).
- The model takes only even counts. An odd count (825 + 825) stops it with
  an index error, with or without the option, while the RTL ignores bit 0 of
  the count.
- The hand-off Murphi model, the RTL unit tests and the flow were not run
  for this rule. Its design review measured the late start (review case P2)
  and left the change into and out of sharing (P1) and the rule's unstated
  choices (P3) open (Bernau-DUC design review, section Release 1.1 pair
  sharing).

What the RTL would need
-----------------------

The layout functions gain a half bit for each logical macro and a one-bit
orientation at 2,048 points, and the scheduler keeps owner, occupant and
orientation for eight halves instead of four macros (about 60 more flops),
with a flag for every carrier at 30 kHz and the previous load's macros for
the join rule. The pair choice grows from 6 candidates to 24, the readout
stops a slot at a macro that the engine holds and serves the next, and the
engine's start waits on the open load. This is a change of release 1.1's
architecture, so it needs design review, the scheduler's unit tests against
the model, the testbench run wide_n passing, and a new layout of release 1.1
with its own sign-off.
