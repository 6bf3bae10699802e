#!/usr/bin/env python3
"""Generate the testbench runs of duc into tests/cases/<run>/ (script, loads and expected samples)."""

import argparse
import multiprocessing
import os
import random
import sys

import duc_model as model
from duc_model import Settings

# script operations, one 128-bit line each: op[127:120] a[119:96] b[95:64] c[63:32] d[31:0]
OP = {
    "END": 0x00, "CONFIG": 0x01, "SEGMENT": 0x02,
    "WRITE": 0x10, "READ": 0x11, "POLL": 0x12, "NOSEL": 0x13, "OTHER": 0x14, "DRAIN": 0x15,
    "WAIT_NS": 0x20, "WAIT_OUT": 0x21, "WAIT_LOAD": 0x22, "HOLD": 0x23, "RELEASE": 0x24,
    "FE_MODE": 0x25, "STALL": 0x26, "ARM": 0x27, "CLOSE": 0x28, "EXPECT_CLOSED": 0x29,
    "RST": 0x30, "HRST": 0x31,
    "FIGURE": 0x40,
}

# register map
ID, CTRL, STATUS, ERROR, BUSY, POINTS = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
ID_VALUE = 0x0DC00001


def PLACE(c):
    return 0x100 + 16 * c


def CFG(c):
    return 0x104 + 16 * c


# script flags
WRITE_NOWAIT = 1 << 16
RST_MID_BEAT, RST_WITH_HRESET, RST_READS = 1, 2, 4
HRST_OTHER_OWNS_DATA = 1
FIGURE_PRINT, FIGURE_LIMIT = 1, 2
CONFIG_GAPS, CONFIG_OTHER_TRAFFIC = 1, 2

# ns
CFG_TIMEOUT = 2000
MODE_TIMEOUT = 10000
START_LATENCY = 8192 + 400          # samples from the run write to the first valid sample
SWITCH_LATENCY = 2 * 4384           # two symbol periods of the new mode


class Script:
    def __init__(self, name, seed, amplitude_shift=2, flags=0, watchdog_us=3000):
        self.name = name
        self.seed = seed
        self.amplitude_shift = amplitude_shift
        self.flags = flags
        self.watchdog_us = watchdog_us
        self.ops = []
        self.segments = []
        self.shadow_place = [0] * 4
        self.shadow_cfg = [0] * 4
        self.held = [Settings()] * 4
        self.ctrl = 0
        self.mode = "W"
        self.segment = None
        self.rng = random.Random(seed)

    # low-level operations

    def op(self, name, a=0, b=0, c=0, d=0):
        self.ops.append((OP[name], a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF))

    def write(self, addr, data, nowait=False, size=2):
        self.op("WRITE", addr | size << 12 | (WRITE_NOWAIT if nowait else 0), data)
        word = addr & 0xFFC
        if word == CTRL:
            self.ctrl = data & 3
        for c in range(4):
            if word == PLACE(c):
                self.shadow_place[c] = data
            if word == CFG(c):
                self.shadow_cfg[c] = data
                self.held[c] = self.shadow_settings(c)

    def read(self, addr, expect, mask=0xFFFFFFFF):
        self.op("READ", addr, expect, mask)

    def poll(self, addr, value, mask, timeout_ns):
        self.op("POLL", addr, value, mask, timeout_ns)

    def wait_ns(self, ns):
        self.op("WAIT_NS", 0, ns)

    def shadow_settings(self, c):
        place, cfg = self.shadow_place[c], self.shadow_cfg[c]
        return Settings(first=place & 0xFFF, count=place >> 16 & 0xFFF, enable=bool(cfg & 1),
                        khz15=bool(cfg >> 1 & 1), window=cfg >> 8 & 0xFF)

    def hreset_shadows(self):
        self.shadow_place = [0] * 4
        self.shadow_cfg = [0] * 4

    # registers

    def configure(self, c, settings, check=True):
        self.write(PLACE(c), settings.place_word())
        self.write(CFG(c), settings.cfg_word())
        self.poll(STATUS, 0, 1 << (4 + c), CFG_TIMEOUT)
        if check:
            self.read(PLACE(c), settings.place_word(), 0x0FFF0FFF)
            self.read(CFG(c), settings.cfg_word(), 0xFF03 if settings.window <= 128 and not settings.window & 1 else 3)

    def set_mode(self, mode):
        """Change the clock mode while idle."""
        self.write(CTRL, int(mode == "N") << 1)
        self.poll(STATUS, int(mode == "N") << 1, 0x3, MODE_TIMEOUT)
        self.op("FE_MODE", int(mode == "N"))
        self.mode = mode

    # segments

    def new_segment(self):
        segment = model.Segment(self.mode, self.held, self.seed, len(self.segments), self.amplitude_shift)
        segment.length = 0
        segment.horizon = 0
        self.segments.append(segment)
        self.segment = segment
        return segment

    def start(self):
        """Start a run from idle in the current mode."""
        segment = self.new_segment()
        self.op("ARM", segment.index, model.START_DELAY, START_LATENCY)
        self.write(CTRL, 1 | int(self.mode == "N") << 1)
        self.poll(STATUS, 1 | int(self.mode == "N") << 1, 0x3, 5000)
        return segment

    def wait_out(self, t, margin=64):
        self.op("WAIT_OUT", 0, t)
        self.segment.length = max(self.segment.length, t + margin)

    def switch(self, mode):
        """Change CTRL.mode while running."""
        self.op("CLOSE")
        segment_mode = mode
        self.mode = mode
        segment = self.new_segment()
        self.op("ARM", segment.index, model.START_DELAY, SWITCH_LATENCY)
        self.write(CTRL, 1 | int(segment_mode == "N") << 1)
        self.poll(STATUS, int(mode == "N") << 1, 0x2, MODE_TIMEOUT)
        self.op("FE_MODE", int(mode == "N"))
        self.poll(STATUS, 1 | int(mode == "N") << 1, 0x3, MODE_TIMEOUT)
        return segment

    def stop(self):
        self.op("CLOSE")
        self.write(CTRL, self.ctrl & 2)
        self.poll(STATUS, 0, 1, 5000)
        self.op("EXPECT_CLOSED")

    def finish(self, error=0):
        self.read(ERROR, error, 0xFF)
        self.stop()
        self.op("END")

    def load_beats(self, carrier, load):
        settings = self.segment.settings_for_load(carrier, load)
        return settings.count // 2

    def hold_load(self, carrier, load):
        """Hold the last beat of a load, so that a change made now reaches the core before the
        carrier's next load can start."""
        last = self.load_beats(carrier, load) - 1
        self.op("WAIT_LOAD", carrier, load, 0)
        self.op("HOLD", carrier, load, last)

    def change(self, carrier, after, settings, reset_delay=None, other_owns_data=False):
        """New settings for the loads of `carrier` after load `after`, written while that load runs.
        With reset_delay, hresetn is pulsed that many hclk cycles after the CFG write completes."""
        self.hold_load(carrier, after)
        self.write(PLACE(carrier), settings.place_word())
        self.write(CFG(carrier), settings.cfg_word())
        if reset_delay is None:
            self.poll(STATUS, 0, 1 << (4 + carrier), CFG_TIMEOUT)
        else:
            self.hreset(delay=reset_delay, other_owns_data=other_owns_data)
            self.read(PLACE(carrier), 0, 0x0FFF0FFF)
            self.wait_ns(100)
            self.poll(STATUS, 0, 1 << (4 + carrier), CFG_TIMEOUT)
        self.op("RELEASE")
        self.segment.change(carrier, after, settings)
        self.held[carrier] = settings

    def hreset(self, length_ps=20000, delay=None, other_owns_data=False):
        flags = HRST_OTHER_OWNS_DATA if other_owns_data else 0
        self.op("HRST", flags, length_ps, 0xFFFFFFFF if delay is None else delay)
        self.hreset_shadows()

    def reset(self, flags=RST_MID_BEAT | RST_READS, length_ps=100000, hreset_ps=20000):
        self.op("RST", flags, length_ps, hreset_ps)
        self.held = [Settings()] * 4
        self.ctrl = 0
        self.mode = "W"
        if flags & RST_WITH_HRESET:
            self.hreset_shadows()

    def figure(self, low, high, limit_size=None, show=True):
        flags = (FIGURE_PRINT if show else 0) | (FIGURE_LIMIT if limit_size else 0)
        self.op("FIGURE", limit_size or 0, int(low * 1000), int(high * 1000), flags)

    # output

    def lines(self, transform):
        """Script, loads and expected samples of the whole run."""
        loads = []
        expected = []
        segment_ops = []
        for segment in self.segments:
            length = segment.length
            horizon = max(segment.horizon, length + 16000)
            first_load = len(loads)
            for symbol in segment.load_order(horizon):
                beats = symbol.settings.count // 2
                last = segment.last_beat.get((symbol.carrier, symbol.load), beats - 1)
                loads.append((symbol.carrier, symbol.load, beats, last, symbol.size >> 10,
                              symbol.span_first, symbol.start))
            loads.append((0xFF, 0, 0, 0, 0, 0, 0))
            first_expected = len(expected)
            expected += segment.output(length, transform)
            segment_ops.append((OP["SEGMENT"], segment.index | int(segment.mode == "N") << 16,
                                first_expected, length, first_load))
        header = [(OP["CONFIG"], self.amplitude_shift, self.seed, self.watchdog_us, self.flags)]
        ops = header + segment_ops + self.ops
        script = [f"{o:02x}{a:06x}{b:08x}{c:08x}{d:08x}" for o, a, b, c, d in ops]
        load_lines = [f"{c:02x}{k:04x}{beats:04x}{last:04x}{size:02x}"
                      f"{span & 0xFFFFFFFF:08x}{start & 0xFFFFFFFF:08x}"
                      for c, k, beats, last, size, span, start in loads]
        sample_lines = [f"{w:016x}" for w in expected]
        return script, load_lines, sample_lines


# carrier layouts

def half_band(first, window, khz15=False, count=1650):
    return Settings(first=first, count=count, enable=True, khz15=khz15, window=window)


def run_workload():
    """Mode W, two half-band carriers an antenna, W = 128, through the second long-prefix symbol."""
    s = Script("workload", seed=1, amplitude_shift=2)
    carriers = [half_band(2446, 128), half_band(0, 128, khz15=True),
                half_band(2500, 128), half_band(54, 128)]
    for c, settings in enumerate(carriers):
        s.configure(c, settings)
    s.read(ID, model_id())
    s.start()
    s.wait_out(61440 + 4448 + 256)
    s.figure(2.0, 2.5, limit_size=4096)
    s.finish()
    return s


def model_id():
    return ID_VALUE


RUNS = {
    "workload": run_workload,
}


def write_run(args):
    name, out, transform_name = args
    script = RUNS[name]()
    transform = model.TRANSFORMS[transform_name]
    script_lines, load_lines, sample_lines = script.lines(transform)
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    note = f"// generated by model/vectors.py ({transform_name} transform); do not edit"
    for file, lines in (("script.hex", script_lines), ("loads.hex", load_lines),
                        ("expect.hex", sample_lines)):
        with open(os.path.join(folder, file), "w") as handle:
            handle.write(note + "\n" + "\n".join(lines) + "\n")
    return name, len(script_lines), len(load_lines), len(sample_lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--transform", default="engine", choices=sorted(model.TRANSFORMS))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error(f"unknown run {name}")
    jobs = [(name, args.out, args.transform) for name in names]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        for name, ops, loads, samples in pool.imap_unordered(write_run, jobs):
            print(f"{name}: {ops} script lines, {loads} loads, {samples} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
