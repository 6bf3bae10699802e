#!/usr/bin/env python3
"""Stimulus and expected output for the window unit test."""
import argparse
import math
import random

# Window of the specification, section Windowing and overlap-add
RC = [math.floor(65536 * 0.5 * (1 - math.cos(math.pi / 2 * (q + 0.5) / 256)) + 0.5) for q in range(256)]


def ramp(width, i):
    step = (1 << 23) // width
    if i < width // 2:
        return RC[((2 * i + 1) * step) >> 15]
    return 65536 - RC[((2 * (width - 1 - i) + 1) * step) >> 15]


def window(u, width, prefix, size):
    if u < width // 2:
        return ramp(width, u + width // 2)
    if u >= prefix + size - width // 2:
        return ramp(width, prefix + size + width // 2 - 1 - u)
    return 65536


CASES = [
    (0, 288, 4096),
    (2, 352, 4096),
    (6, 144, 2048),
    (64, 176, 2048),
    (100, 320, 4096),
    (128, 288, 4096),
    (128, 144, 2048),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iq-bits", type=int, default=18)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one bit of this expected sample")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    bits = args.iq_bits
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    mask = (1 << bits) - 1
    lines = []
    for width, prefix, size in CASES:
        location = rng.randrange(6144)
        antenna = rng.randrange(2)
        for u in range(-(width // 2), prefix + size + width // 2):
            values = []
            for _ in range(2):
                pick = rng.random()
                if pick < 0.05:
                    values.append(high)
                elif pick < 0.10:
                    values.append(low)
                elif pick < 0.12:
                    values.append(-1)
                else:
                    values.append(rng.randint(low, high))
            gain = window(u, width, prefix, size)
            result = [(v * gain + 32768) >> 16 for v in values]
            gap = rng.choice([0, 0, 0, 0, 1, 2]) if rng.random() < 0.3 else 0
            lines.append([gap, u & 0x3FFF, width, prefix, size == 4096, antenna, location,
                          values[0] & mask, values[1] & mask, result[0] & mask, result[1] & mask])
            location = (location + 1) % 6144
    if 0 <= args.corrupt < len(lines):
        lines[args.corrupt][9] ^= 1
    with open(args.out, "w") as handle:
        handle.write(f"{len(lines)}\n")
        for fields in lines:
            handle.write(" ".join(f"{int(f):x}" for f in fields) + "\n")


if __name__ == "__main__":
    main()
