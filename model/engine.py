#!/usr/bin/env python3
"""Bit-exact model of the duc_fft engine (Bernau-DUC engine arithmetic)."""

import argparse
import math
import random
import sys

COEF_FRAC = 14
COEF_BITS = 16
ROUND = 1 << (COEF_FRAC - 1)


def coefficient(value):
    return int(math.floor(value * (1 << COEF_FRAC) + 0.5))


# coarse table, exp(+j 2 pi e / 64)
W64 = [(coefficient(math.cos(2 * math.pi * e / 64)),
        coefficient(math.sin(2 * math.pi * e / 64))) for e in range(64)]

# fine table, exp(+j 2 pi e / 4096)
FINE = [(coefficient(math.cos(2 * math.pi * e / 4096)),
         coefficient(math.sin(2 * math.pi * e / 4096))) for e in range(64)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap_pair(value, bits):
    return (wrap(value[0], bits), wrap(value[1], bits))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def cmul(data, coef, bits):
    """Exact complex product, round half up at 2^-14, wrap to bits."""
    real = data[0] * coef[0] - data[1] * coef[1]
    imag = data[0] * coef[1] + data[1] * coef[0]
    return (wrap((real + ROUND) >> COEF_FRAC, bits),
            wrap((imag + ROUND) >> COEF_FRAC, bits))


def rotate(value):
    """Multiply by +j (exact)."""
    return (-value[1], value[0])


def butterfly(frame, span, bits, scale):
    """Radix-2 butterflies of every pair (p, p + span) in blocks of 2 * span."""
    out = list(frame)
    for base in range(0, len(frame), 2 * span):
        for n in range(span):
            upper = frame[base + n]
            lower = frame[base + n + span]
            total = (upper[0] + lower[0], upper[1] + lower[1])
            diff = (upper[0] - lower[0], upper[1] - lower[1])
            if scale:
                total = ((total[0] + 1) >> 1, (total[1] + 1) >> 1)
                diff = ((diff[0] + 1) >> 1, (diff[1] + 1) >> 1)
            out[base + n] = wrap_pair(total, bits)
            out[base + n + span] = wrap_pair(diff, bits)
    return out


def twiddle_w64(frame, exponent, bits):
    return [cmul(value, W64[exponent(p)], bits) for p, value in enumerate(frame)]


def tail_stages(frame, iq_bits):
    """Stages 3 to 6: a 16-point radix-2^2 DIF on every 16-point block."""
    frame = butterfly(frame, 8, iq_bits + 2, False)
    frame = [rotate(v) if p & 15 >= 12 else v for p, v in enumerate(frame)]
    frame = butterfly(frame, 4, iq_bits + 2, True)
    frame = twiddle_w64(
        frame, lambda p: 4 * (p & 3) * ((p >> 3 & 1) + 2 * (p >> 2 & 1)), iq_bits + 2)
    frame = butterfly(frame, 2, iq_bits + 3, False)
    frame = [rotate(v) if p & 3 == 3 else v for p, v in enumerate(frame)]
    frame = butterfly(frame, 1, iq_bits + 3, True)
    return [wrap_pair(v, iq_bits) for v in frame]


def pass64(frame, iq_bits):
    """64-point inverse DFT, gain 1/8, output in bit-reversed order."""
    frame = butterfly(frame, 32, iq_bits + 1, False)
    frame = [rotate(v) if p >= 48 else v for p, v in enumerate(frame)]
    frame = butterfly(frame, 16, iq_bits + 1, True)
    frame = twiddle_w64(
        frame, lambda p: (p & 15) * ((p >> 5 & 1) + 2 * (p >> 4 & 1)), iq_bits + 1)
    return tail_stages(frame, iq_bits)


def pass32(frame, iq_bits):
    """32-point inverse DFT, gain 1/4, output in bit-reversed order."""
    frame = butterfly(frame, 16, iq_bits + 1, False)
    frame = twiddle_w64(frame, lambda p: 2 * (p & 15) * (p >> 4 & 1), iq_bits + 1)
    return tail_stages(frame, iq_bits)


def interpass_twiddle(angle):
    """exp(+j 2 pi angle / 4096) from the coarse and fine tables."""
    return cmul(W64[angle >> 6], FINE[angle & 63], COEF_BITS)


def column_pass(bins, n, shift, iq_bits):
    """Pass 0: returns the buffer contents z[c + 64 b] after the inter-pass twiddle."""
    rows = n // 64
    rows_log = rows.bit_length() - 1
    column_fft = pass64 if n == 4096 else pass32
    buffer = [None] * n
    for c in range(64):
        column = [wrap_pair(bins[c + 64 * d], iq_bits) for d in range(rows)]
        out = column_fft(column, iq_bits)
        for q in range(rows):
            b = (bitrev(q, rows_log) - shift) % rows
            angle = (c * (b + shift) * (4096 // n)) % 4096
            buffer[c + 64 * b] = cmul(out[q], interpass_twiddle(angle), iq_bits)
    return buffer


def row_pass(buffer, n, iq_bits):
    """Pass 1: returns y[m], m = rows * a + b."""
    rows = n // 64
    result = [None] * n
    for b in range(rows):
        out = pass64([buffer[c + 64 * b] for c in range(64)], iq_bits)
        for q in range(64):
            result[rows * bitrev(q, 6) + b] = out[q]
    return result


def transform(bins, n, shift, iq_bits):
    """y[m] = G * x[(m + shift) mod n], x the inverse DFT of bins."""
    if n not in (2048, 4096):
        raise ValueError("n must be 2048 or 4096")
    if len(bins) != n:
        raise ValueError("bins must hold n pairs")
    if not 0 <= shift < 128:
        raise ValueError("shift must be 0 .. 127")
    return row_pass(column_pass(bins, n, shift, iq_bits), n, iq_bits)


def random_bins(n, amplitude, rng, first=0, count=None):
    if count is None:
        count = n
    bins = [(0, 0)] * n
    for i in range(count):
        bins[(first + i) % n] = (rng.randint(-amplitude, amplitude - 1),
                                 rng.randint(-amplitude, amplitude - 1))
    return bins


def selftest():
    import numpy

    rng = random.Random(1)
    cases = [
        (4096, 0, 18, 1 << 15, 0, None),
        (4096, 77, 18, 1 << 15, 500, 3300),
        (2048, 5, 18, 1 << 15, 0, None),
        (2048, 127, 16, 1 << 13, 1800, 1000),
        (4096, 100, 19, 1 << 16, 0, None),
        (4096, 31, 16, 1 << 11, 4000, 96),
    ]
    failed = False
    for n, shift, iq_bits, amplitude, first, count in cases:
        gain = 1 / 64 if n == 4096 else 1 / 32
        bins = random_bins(n, amplitude, rng, first, count)
        spectrum = numpy.array([complex(i, q) for i, q in bins])
        exact = gain * n * numpy.fft.ifft(spectrum)
        exact = numpy.roll(exact, -shift)
        result = transform(bins, n, shift, iq_bits)
        got = numpy.array([complex(i, q) for i, q in result])
        error = got - exact
        rms = math.sqrt(numpy.mean(numpy.abs(error) ** 2) / 2)
        peak = numpy.max(numpy.maximum(numpy.abs(error.real), numpy.abs(error.imag)))
        level = math.sqrt(numpy.mean(numpy.abs(exact) ** 2) / 2)
        good = rms < 3.0 and peak < 32.0
        failed |= not good
        print(f"n={n} shift={shift} iq_bits={iq_bits} signal_rms={level:.0f} "
              f"error_rms={rms:.3f} error_peak={peak:.2f} {'ok' if good else 'FAIL'}")

    # pass 1 runs through the inter-pass multiplier at angle zero
    if interpass_twiddle(0) != (1 << COEF_FRAC, 0):
        print("interpass twiddle of angle zero is not exactly one FAIL")
        failed = True
    print("SELFTEST FAIL" if failed else "SELFTEST PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--tables", action="store_true", help="print the coefficient tables")
    args = parser.parse_args()
    if args.tables:
        for name, table in (("W64", W64), ("FINE", FINE)):
            for e, (real, imag) in enumerate(table):
                print(f"{name} {e:2d} {real:6d} {imag:6d}")
        return 0
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
