Engine
======

The engine `duc_fft` computes one carrier's time-domain symbol from its bins
in the transform buffer, in place, as a row-column inverse FFT. It is a
single radix-2² single-delay-feedback (SDF) pipeline of 64 points that takes
one point a cycle. A transform of ``N`` points is two passes through that
pipeline: a column pass of ``N1``-point transforms (``N1`` = 64 for
N = 4,096 and 32 for N = 2,048), the inter-pass twiddle multiplication, and a
row pass of 64-point transforms. This page is the exact specification of the
arithmetic. The reference model (model/engine.py) implements it bit for bit,
and the RTL must match the model on every input.

Decomposition
-------------

The bins are indexed ``k = c + 64 d`` (``c`` = 0..63, ``d`` = 0..N1-1) and the
output samples ``m = N1 a + b`` (``b`` = 0..N1-1, ``a`` = 0..63). With the time
shift ``s`` (0 to 127) of the job the engine produces

    y[m] = G * x[(m + s) mod N],   x[n] = sum over k of X[k] exp(+j 2 pi k n / N)

with ``G`` = 1/64 for N = 4,096 and 1/32 for N = 2,048. Because
``k (m + s) = c N1 a + c (b + s) + 64 d (b + s)`` modulo ``N``, this splits
into three steps:

1. Column pass. For each ``c``, an ``N1``-point inverse DFT over ``d`` gives
   ``Z[c, b']`` for every column output ``b'``.
2. Inter-pass twiddle. ``Z[c, b']`` is multiplied by
   ``exp(+j 2 pi c (b + s) / N)`` with ``b = (b' - s) mod N1`` and is written
   to buffer element ``z = c + 64 b``. Note that ``b + s`` is not reduced
   modulo ``N1``, so the twiddle also carries the part of the shift that
   moves ``a``.
3. Row pass. For each ``b``, a 64-point inverse DFT over ``c`` gives
   ``y[N1 a + b]`` for every ``a``.

Both passes read and write the transform buffer by logical index, and the
scheduler maps the indices onto the macros. Both passes work in place. Pass
0 writes column ``c`` into the words it read for that column. Pass 1 reads
row ``b`` from the words of ``z = c + 64 b`` and names each result by its
time index ``m``, so the word that receives ``m`` must be the one that held
``z = (m div N1) + 64 (m mod N1)``. A buffer that wrote ``m`` into the word
of ``z = m`` would overwrite row inputs that have not been read yet.

=====  ==================================  ==================================
pass   reads (one a cycle, no gaps)        writes
=====  ==================================  ==================================
0      ``k = c + 64 d``, c outer, d inner  ``z = c + 64 b``, with ``b'`` in
                                           bit-reversed order inside each c
1      ``z = c + 64 b``, b outer, c inner  ``m = N1 a + b``, with ``a`` in
                                           bit-reversed order inside each b
=====  ==================================  ==================================

For example, with N = 4,096 and ``s`` = 3, write 66 of pass 0 is the column
output ``b'`` = 16 of column 1. It goes to ``z = 1 + 64 * 13 = 833`` with the
twiddle angle ``e = 16`` defined below.

Pipeline
--------

The 64-point pipeline has six butterfly stages. Stages 1, 3 and 5 are BF2I
stages, stages 2, 4 and 6 are BF2II stages, and a complex multiplier follows
stages 2 and 4. A position ``p`` (0 to 63) counts the points of each
64-point frame in the order in which they enter. Every stage keeps that
position: the output at position ``p`` is array element ``p`` of an in-place
decimation-in-frequency transform, so the final outputs come out in
bit-reversed frequency order.

=====  ======  =====  ===========  =============  ===============================
stage  kind    span   width out    scaled by 1/2  multiplied by +j before it
=====  ======  =====  ===========  =============  ===============================
S1     BF2I    32     IQ_BITS+1    no             .
S2     BF2II   16     IQ_BITS+1    yes            positions 48 to 63
M1     cmul    .      IQ_BITS+1    .              .
S3     BF2I    8      IQ_BITS+2    no             .
S4     BF2II   4      IQ_BITS+2    yes            positions 12 to 15 of every 16
M2     cmul    .      IQ_BITS+2    .              .
S5     BF2I    2      IQ_BITS+3    no             .
S6     BF2II   1      IQ_BITS+3    yes            position 3 of every 4
=====  ======  =====  ===========  =============  ===============================

A butterfly of span ``L`` combines the points ``u`` at position ``p`` and
``w`` at ``p + L`` of every block of ``2L`` positions into ``u + w`` at ``p``
and ``u - w`` at ``p + L``. The +j rotation turns ``r + j i`` into
``-i + j r`` and is exact. The hardware applies it when the preceding BF2I
stage stores its difference, which gives the same numbers.

Each pass gains 1/8 (three scaled stages), so the transform gains 1/64.

32-point column pass
~~~~~~~~~~~~~~~~~~~~

For N = 2,048 the column pass runs 32-point frames through the same
pipeline. S1 is a plain delay of 32 points, so the pass latency stays the
same. S2 works as an unscaled radix-2 butterfly of span 16 without rotation,
and M1 multiplies by ``W64[2 n (p div 16)]`` with ``n = p mod 16``. S3 to S6
work exactly as in the 64-point pass, so only S4 and S6 are scaled and the
pass gains 1/4. The transform then gains 1/32.

Fixed-point arithmetic
----------------------

Let ``B`` be ``IQ_BITS``. I and Q are two's complement integers. Every step
computes its exact result and then reduces it to the width in the stage
table by two's complement wrap. The engine never saturates, so a result that
does not fit wraps. The widths grow with the unscaled stages, so inside a
pass only full-scale corners can wrap (a rounded difference of exactly
``2^(W-1)`` in a scaled stage of width ``W``, or a product with a
coefficient slightly above one). A signal that is too large wraps where a
pass output is reduced to ``B`` bits.

A scaled stage rounds half up:

    out = (u + w + 1) >> 1,   (u - w + 1) >> 1

where ``>>`` is an arithmetic shift. The output of S6 (``B+3`` bits) is wrapped
to ``B`` bits, which is the pass output.

A complex multiplication of data ``v`` by a coefficient ``t`` (both complex
integers) forms the exact real and imaginary parts and rounds them half up
at 2^-14:

    re = (v.re t.re - v.im t.im + 8192) >> 14
    im = (v.re t.im + v.im t.re + 8192) >> 14

and wraps them to the stage width. A coefficient of ``16384 + 0j`` therefore
passes the data unchanged.

Coefficients
------------

Coefficients are 16-bit two's complement numbers with 14 fraction bits, so
one is 16,384. Two tables of 64 entries hold them, each entry rounded to the
nearest integer (no entry lies on a tie):

=====  =========================================  =====================
table  entry ``e`` (0 to 63)                      use
=====  =========================================  =====================
W64    ``round(16384 exp(+j 2 pi e / 64))``       M1, M2, coarse angle
FINE   ``round(16384 exp(+j 2 pi e / 4096))``     fine angle
=====  =========================================  =====================

For example ``W64[1]`` is ``16305 + 1606j`` and ``FINE[1]`` is
``16384 + 25j``.

M1 multiplies the point at position ``p`` by ``W64[n (k1 + 2 k2)]`` with
``n = p mod 16``, ``k1`` = bit 5 and ``k2`` = bit 4 of ``p``. M2 multiplies it
by ``W64[4 n (l1 + 2 l2)]`` with ``n = p mod 4``, ``l1`` = bit 3 and ``l2`` =
bit 2 of ``p``.

Inter-pass twiddle
~~~~~~~~~~~~~~~~~~

The twiddle of pass 0 for column ``c`` and buffer row ``b`` is built from the
angle, in units of 2 pi / 4096,

    e = (c (b + s) (4096 / N)) mod 4096

as the complex product ``T = W64[e >> 6] * FINE[e mod 64]`` with the
multiplication rule above and a 16-bit result. ``T`` then multiplies the
``B``-bit pass output, and the product is wrapped to ``B`` bits and written.
In pass 1 the same multiplier runs at ``e = 0``, where ``T`` is exactly
16,384 and the data passes unchanged.

Timing
------

All times are in core cycles. ``RD_LATENCY`` is 2 and ``PASS_LATENCY`` is 84
(read of sequence position ``p`` to write of position ``p``). Both are
exported as localparams of `duc_fft`.

==========================  ==========================================
event                        cycle (start = 0)
==========================  ==========================================
pass 0 reads                 1 to N
pass 0 writes                1 + PASS_LATENCY to N + PASS_LATENCY
pass 1 reads                 N + PASS_LATENCY + 1 to 2N + PASS_LATENCY
pass 1 writes                N + 2 PASS_LATENCY + 1 to 2N + 2 PASS_LATENCY
``done``                     2N + 2 PASS_LATENCY + 1
==========================  ==========================================

``busy`` is high from cycle 1 up to and including the last write. ``start``
is taken only while ``busy`` is low, so the next job can start in the cycle
of ``done``. A 4,096-point transform therefore occupies the engine for
8,361 cycles (2.04 cycles a point) and a 2,048-point one for 4,265 cycles
(2.08 cycles a point). ``rd_data`` must hold the word read in cycle ``t`` in
cycle ``t + RD_LATENCY``. The first read of pass 1 comes in the cycle after
the last write of pass 0, so a buffer that returns the new word for a read
in the cycle after a write needs no bypass.

The datapath registers run on a clock gated by ``busy`` and have no reset.
Reset clears the control in one cycle and drops a job in flight.

Implementation
--------------

Each butterfly stage registers its output, so a stage of span ``L`` delays
a point by ``L + 1`` cycles. The delay lines are shift registers. A BF2I
stage stores the input during the first half of a block and the difference
(or the rotated difference) during the second, so the loop from the end of
the delay line through one subtraction and a one-hot select closes in one
cycle. A BF2II stage keeps the unscaled difference, one bit wider, and
rounds on the way out.

The multipliers use three real products (``c (a + b)``, ``a (d - c)`` and
``b (c + d)``) in four register stages: the pre-add and Booth encoding, a
carry-save tree of radix-4 Booth partial products, a 4:2 compression to the
real and imaginary rows, and the final addition. They compute modulo
2^(width + 14), which gives the wrap of the result for free. The tables give
``c``, ``d - c`` and ``c + d`` directly. The inter-pass twiddle pipeline
takes nine cycles from the write position to the three operands and runs
ahead of the data.

Every wide adder is a Sklansky prefix adder whose carry levels are kept as
nets. Logic optimization of the flattened engine otherwise folds adders into
ripple carries of majority gates at about 45 ps a bit, and a 20-bit addition
then takes about 850 ps at SS.

Accuracy
--------

Against a floating-point inverse DFT with the same gain, the model's error
is 1 to 2.3 LSB rms for full-band random carriers at ``IQ_BITS`` = 16 to 19
(``python3 model/engine.py --selftest``). Round half up leaves a small bias
in every scaled stage. The bias of pass 0 collects in the first column
outputs and appears as an error of up to about 20 LSB on the few samples
next to ``x[0]``, which is negligible in power.

Model
-----

``transform(bins, n, shift, iq_bits)`` in model/engine.py takes a list of
``n`` pairs ``(i, q)`` of bin values (``bins[k]`` = ``X[k]``, zero for
inactive bins), ``n`` (4,096 or 2,048), the shift ``s`` and ``IQ_BITS``, and
returns the list of ``n`` pairs ``y[m]``, ``m`` = 0..n-1. ``column_pass``
returns the buffer after pass 0, indexed by ``z``.
