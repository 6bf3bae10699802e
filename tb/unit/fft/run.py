#!/usr/bin/env python3
"""Build and run the duc_fft unit testbench against model/engine.py."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import engine  # noqa: E402

SOURCES = [
    "rtl/duc_fft.sv",
    "rtl/duc_fft_bf2i.sv",
    "rtl/duc_fft_bf2ii.sv",
    "rtl/duc_fft_adder.sv",
    "rtl/duc_cmul.sv",
    "rtl/duc_cmul_tree.sv",
    "rtl/duc_twiddle_w64.sv",
    "rtl/duc_twiddle_fine.sv",
    "rtl/duc_twiddle_interpass.sv",
]

# n, shift, first bin, active bins (None = all), input level
# The last two jobs overflow on purpose: full-scale random bins, and bins
# drawn from the extreme values only, so every wrap must agree with the model.
JOBS = [
    (4096, 77, 0, None, "normal"),
    (2048, 101, 0, None, "normal"),
    (4096, 127, 3900, 1000, "normal"),
    (2048, 0, 0, None, "full"),
    (4096, 64, 0, None, "extreme"),
]

STAND_IN = """\
module duc_clock_gate (input logic clk, input logic enable, input logic test_en, output logic gclk);
  logic enable_latched;
  always_latch begin
    if (!clk) enable_latched = enable | test_en;
  end
  assign gclk = clk & enable_latched;
endmodule
"""


def word(pair, iq_bits):
    mask = (1 << iq_bits) - 1
    return ((pair[1] & mask) << iq_bits) | (pair[0] & mask)


def write_vectors(directory, iq_bits, seed, corrupt):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "jobs.hex"), "w") as handle:
        for n, shift, _, _, _ in JOBS:
            handle.write(f"{(256 if n == 4096 else 0) | shift:x}\n")
    for j, (n, shift, first, count, level) in enumerate(JOBS):
        if level == "extreme":
            extremes = (-(1 << (iq_bits - 1)), (1 << (iq_bits - 1)) - 1, 0)
            bins = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(n)]
        else:
            amplitude = 1 << (iq_bits - (1 if level == "full" else 3))
            bins = engine.random_bins(n, amplitude, rng, first, count)
        result = engine.transform(bins, n, shift, iq_bits)
        if corrupt and j == 1:
            result[5] = (result[5][0] ^ 1, result[5][1])
        for name, values in (("bins", bins), ("expected", result)):
            with open(os.path.join(directory, f"{name}{j}.hex"), "w") as handle:
                for pair in values:
                    handle.write(f"{word(pair, iq_bits):x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iq-bits", type=int, default=18)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected sample; the run must fail")
    args = parser.parse_args()

    work = os.path.join(ROOT, "build", "fft", "unit", f"iq{args.iq_bits}")
    vectors = os.path.join(work, "vectors")
    write_vectors(vectors, args.iq_bits, args.seed, args.corrupt)

    stand_in = os.path.join(work, "duc_clock_gate.sv")
    if not os.path.exists(stand_in):
        with open(stand_in, "w") as handle:
            handle.write(STAND_IN)

    binary = os.path.join(work, "obj", "Vduc_fft_unit_tb")
    build = ["verilator", "--binary", "--timing", "-j", "2", "-O1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "duc_fft_unit_tb", f"-GIQ_BITS={args.iq_bits}", f"-GJOBS={len(JOBS)}",
             "--Mdir", os.path.join(work, "obj"),
             os.path.join(ROOT, "tb/unit/fft/duc_fft_unit_tb.sv"), stand_in]
    build += [os.path.join(ROOT, source) for source in SOURCES]
    inputs = [os.path.join(ROOT, source) for source in SOURCES + ["tb/unit/fft/duc_fft_unit_tb.sv"]]
    inputs.append(os.path.abspath(__file__))
    stale = (not os.path.exists(binary)
             or max(os.path.getmtime(path) for path in inputs) > os.path.getmtime(binary))
    if stale:
        result = subprocess.run(build, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
            print("FFT UNIT FAIL (build)")
            return 1

    result = subprocess.run([binary, f"+vectors={vectors}"], capture_output=True, text=True,
                            timeout=120)
    sys.stdout.write(result.stdout)
    lines = [line for line in result.stdout.splitlines()
             if line.strip() and not line.startswith("- ")]
    passed = (result.returncode == 0 and lines and lines[-1].startswith("BENCH PASS")
              and "BENCH FAIL" not in result.stdout)
    print(f"FFT UNIT {'PASS' if passed else 'FAIL'} iq_bits={args.iq_bits}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
