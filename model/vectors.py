#!/usr/bin/env python3
"""Generate the testbench runs of duc into tests/cases/<run>/ (script, loads and expected samples)."""

import argparse
import multiprocessing
import os
import random
import sys
from dataclasses import replace

import duc_model as model
from duc_model import Settings

# script operations, one 128-bit line each: op[127:120] a[119:96] b[95:64] c[63:32] d[31:0]
OP = {
    "END": 0x00, "CONFIG": 0x01, "SEGMENT": 0x02,
    "WRITE": 0x10, "READ": 0x11, "POLL": 0x12, "NOSEL": 0x13, "OTHER": 0x14, "DRAIN": 0x15,
    "WAIT_NS": 0x20, "WAIT_OUT": 0x21, "WAIT_LOAD": 0x22, "HOLD": 0x23, "RELEASE": 0x24,
    "FE_MODE": 0x25, "STALL": 0x26, "ARM": 0x27, "CLOSE": 0x28, "EXPECT_CLOSED": 0x29,
    "WAIT_CHECKED": 0x2A,
    "RST": 0x30, "HRST": 0x31,
    "FIGURE": 0x40, "MARK": 0x41,
    "ORDER_FREE": 0x2B, "WAIT_BUS_HELD": 0x2C, "RING_STOP": 0x2D, "RING_CHECK": 0x2E,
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
RST_MID_BEAT, RST_WITH_HRESET, RST_READS, RST_STOP_N = 1, 2, 4, 8
HRST_OTHER_OWNS_DATA = 1
FIGURE_PRINT, FIGURE_LIMIT = 1, 2
CONFIG_GAPS, CONFIG_OTHER_TRAFFIC = 1, 2

# ns
CFG_TIMEOUT = 2000
MODE_TIMEOUT = 10000

# samples from the run or mode write to the first valid sample: at least the output-buffer clear
# (2,048 core cycles, ten a sample) and START_DELAY
CLEAR_SAMPLES = 2048 // 10
START_EARLIEST = model.START_DELAY + CLEAR_SAMPLES
START_LATENCY = 8192 + 400
SWITCH_LATENCY = 2 * 4384           # two symbol periods of the new mode

# samples from the front end's return after the reset run's stall until the output is compared
# again; the schedule needs about 2,200 there
RESET_STALL_SKIP = 3000

# A transfer written at output time t is taken to land between t - 16 and t + 48. The write and the
# transfer take about 15 hclk cycles (eight samples in mode W), and the rest allows for the offset
# between the scheduler's time and the output.
LANDING = (-16, 48)

# every even window length that a carrier can take, mixed; the settings run takes them from the
# front and the hreset run from the back
WINDOWS = [(37 * k) % 64 * 2 + 2 for k in range(64)]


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
        self.unchecked = []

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
        return Settings(first=place & 0xFFF, count=place >> 16 & 0x1FFF, enable=bool(cfg & 1),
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
            self.read(PLACE(c), settings.place_word(), 0x1FFF0FFF)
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
        self.op("ARM", segment.index, START_EARLIEST, START_LATENCY)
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
        self.op("ARM", segment.index, START_EARLIEST, SWITCH_LATENCY)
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
        if error is not None:
            self.read(ERROR, error, 0xFF)
        self.stop()
        self.op("END")

    def misplace_last(self, carrier, load, beat):
        """Send sc_last on the wrong beat of one load."""
        self.segment.last_beat[(carrier, load)] = beat

    def stall(self, timeout_ns=400000, skip=None, checked=0):
        """Stop sending and wait for the underrun flag of the carrier whose load is next. With skip,
        the front end then goes on, the output is not checked for `skip` samples, and the run must
        check at least `checked` samples after them."""
        self.op("STALL", int(skip is not None), timeout_ns, skip or 0, checked)

    def load_beats(self, carrier, load):
        settings = self.segment.settings_for_load(carrier, load)
        return settings.count // 2

    def hold_load(self, carrier, load):
        """Hold the last beat of a load, so that a change made now reaches the core before the
        carrier's next load can start."""
        last = self.load_beats(carrier, load) - 1
        self.op("WAIT_LOAD", carrier, load, 0)
        self.op("HOLD", carrier, load, last)

    def change(self, carrier, after, settings, **options):
        self.changes([(carrier, after, settings, options)])

    def changes(self, items):
        """Several changes, written in the order in which their loads come."""
        for carrier, after, settings, options in items:
            self.segment.change(carrier, after, settings)
        order = {(sym.carrier, sym.load): n for n, sym in enumerate(self.segment.load_order(200000))}
        for carrier, after, settings, options in sorted(items, key=lambda i: order[(i[0], i[1])]):
            self.change_ops(carrier, after, settings, **options)
            self.held[carrier] = settings

    def change_ops(self, carrier, after, settings, reset_delay=None, other_owns_data=False,
                   first_write=None):
        """New settings for the loads of `carrier` after load `after`, written while that load runs.
        With reset_delay, hresetn is pulsed that many hclk cycles after the CFG write completes, and
        the access in the first cycle after it is a read of the cleared PLACE, or with first_write
        a write of (address, value) that is then read back."""
        self.hold_load(carrier, after)
        self.write(PLACE(carrier), settings.place_word())
        self.write(CFG(carrier), settings.cfg_word())
        if reset_delay is None:
            self.poll(STATUS, 0, 1 << (4 + carrier), CFG_TIMEOUT)
        else:
            self.hreset(delay=reset_delay, other_owns_data=other_owns_data)
            if first_write:
                self.write(*first_write)
                self.read(first_write[0], first_write[1])
            self.read(PLACE(carrier), 0, 0x1FFF0FFF)
            self.read(CFG(carrier), 0, 0xFF03)
            self.wait_ns(100)
            self.poll(STATUS, 0, 1 << (4 + carrier), CFG_TIMEOUT)
        self.op("RELEASE")

    def land(self, carrier, t, settings):
        """Write new settings at output time t, without holding a load. The transfer lands within
        LANDING samples of t and reaches the carrier's symbols that start more than HORIZON later."""
        self.wait_out(t)
        if settings.place_word() != self.shadow_place[carrier]:
            self.write(PLACE(carrier), settings.place_word())
        self.write(CFG(carrier), settings.cfg_word())
        self.poll(STATUS, 0, 1 << (4 + carrier), CFG_TIMEOUT)
        self.segment.land(carrier, t + LANDING[0], t + LANDING[1], settings)

    def hreset(self, length_ps=20000, delay=None, other_owns_data=False):
        flags = HRST_OTHER_OWNS_DATA if other_owns_data else 0
        self.op("HRST", flags, length_ps, 0xFFFFFFFF if delay is None else delay)
        self.hreset_shadows()

    def reset(self, flags=RST_MID_BEAT | RST_READS, length_ps=100000, hreset_ps=20000, delay=None):
        self.op("RST", flags, length_ps, hreset_ps, 0xFFFFFFFF if delay is None else delay)
        self.held = [Settings()] * 4
        self.ctrl = 0
        self.mode = "W"
        if flags & RST_WITH_HRESET:
            self.hreset_shadows()

    def figure(self, low, high, limit_size=None, show=True):
        flags = (FIGURE_PRINT if show else 0) | (FIGURE_LIMIT if limit_size else 0)
        self.op("FIGURE", limit_size or 0, int(low * 1000), int(high * 1000), flags)

    # output

    def windows(self):
        """Window lengths of the symbols whose output the run checks."""
        used = set()
        for segment in self.segments:
            for symbol in segment.symbols(segment.length):
                if symbol.span_first >= segment.length:
                    continue
                if any(index == segment.index and first <= symbol.span_first and symbol.span_end <= last
                       for index, first, last in self.unchecked):
                    continue
                used.add(symbol.width)
        return used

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

def carrier(first, count, window=128, khz15=False):
    return Settings(first=first, count=count, enable=True, khz15=khz15, window=window)


def run_workload():
    """Mode W, two half-band carriers an antenna, W = 128, through the second long-prefix symbol."""
    s = Script("workload", seed=1, amplitude_shift=2)
    carriers = [carrier(2446, 1650), carrier(0, 1650, khz15=True), carrier(2500, 1650), carrier(54, 1650)]
    for c, settings in enumerate(carriers):
        s.configure(c, settings)
    s.read(ID, ID_VALUE)
    s.start()
    # steady traffic for power, from the first full symbol to the end
    s.wait_out(4448)
    s.op("MARK", 0)
    s.wait_out(61440 + 4448 + 256)
    s.op("MARK", 1)
    s.figure(2.0, 2.5, limit_size=4096)
    s.finish()
    return s


def run_mixed():
    """Mode N, four aligned carriers with W = 128 and spacings 30/15/15/30, so that each antenna
    mixes 15 and 30 kHz, through the long-prefix symbol at t = 30720, with bus gaps and other
    bus traffic."""
    s = Script("mixed", seed=2, amplitude_shift=1, flags=CONFIG_GAPS | CONFIG_OTHER_TRAFFIC)
    s.set_mode("N")
    carriers = [carrier(1219, 824), carrier(8, 1650, 128, True), carrier(2438, 1650, 128, True),
                carrier(4, 824)]
    # four CFG writes back to back share the one transfer channel, and a second write to one
    # CFG waits for its first transfer
    for c, settings in enumerate(carriers):
        s.write(PLACE(c), settings.place_word())
    s.write(CFG(3), carriers[2].cfg_word(), nowait=True)
    for c, settings in enumerate(carriers):
        s.write(CFG(c), settings.cfg_word(), nowait=True)
    s.op("DRAIN")
    s.poll(STATUS, 0, 0xF4, CFG_TIMEOUT)
    for c, settings in enumerate(carriers):
        s.read(CFG(c), settings.cfg_word(), 0xFF03)
    s.start()
    s.wait_out(30720 + 4416 + 256)
    s.finish()
    return s


def run_four30():
    """Mode N, four 30 kHz carriers, one of them without a window; at most 2.1 engine cycles a
    point."""
    s = Script("four30", seed=4, amplitude_shift=2)
    s.set_mode("N")
    for c in range(4):
        s.configure(c, carrier(1219 if c % 2 == 0 else 4, 824, 0 if c == 3 else 128))
    s.start()
    s.wait_out(2224 + 2 * 2192 + 256)
    s.figure(2.0, 2.1, limit_size=2048)
    s.finish()
    return s


def run_switch():
    """W to N to W under traffic, each switch written in mid-symbol, with the widest supported
    unequal split (1800 + 1500 around DC on each antenna) in both modes."""
    s = Script("switch", seed=5, amplitude_shift=2)
    carriers = [carrier(4096 - 900, 1800, 128, True), carrier(910, 1500, 128, True),
                carrier(4096 - 900, 1800, 128, True), carrier(910, 1500, 64, True)]
    for c, settings in enumerate(carriers):
        s.configure(c, settings)
    s.start()
    s.wait_out(4448 + 4384 + 500)
    s.switch("N")
    s.wait_out(4416 + 4384 + 500)
    s.switch("W")
    s.wait_out(1000)
    s.finish()
    return s


def run_reset():
    """An underrun that the schedule recovers from, rst_n alone and with hresetn, at their minimum
    lengths, in mid-beat and in each cycle of a settings transfer, with an access in the first
    cycle after each, and starts stopped in the start delay and in the buffer clear."""
    s = Script("reset", seed=6, amplitude_shift=2, flags=CONFIG_OTHER_TRAFFIC)
    # carrier 2 has more subcarriers than a symbol holds, so it is silent, and carrier 3 is disabled
    carriers = [carrier(3000, 600, 72), carrier(200, 600, 32),
                carrier(3500, 4098, 0), Settings(first=100, count=600, enable=False, window=128)]

    def configure_all():
        for c, settings in enumerate(carriers):
            s.configure(c, settings)

    configure_all()
    s.start()
    # The front end stops in the middle of carrier 0's first load until that carrier reports an
    # underrun. It goes on from there, and once the schedule has caught up the output is checked
    # again, until 1,024 samples past a whole turn of the output buffer, so that a late sample
    # written anyway would show. No underrun may follow.
    s.op("WAIT_LOAD", 0, 0, 10)
    s.stall(skip=RESET_STALL_SKIP, checked=model.OUTPUT_WORDS + 1024)
    s.unchecked.append((s.segment.index, -64, RESET_STALL_SKIP))
    s.op("WAIT_CHECKED")
    s.write(ERROR, 0xF)
    s.wait_out(model.OUTPUT_WORDS + 1024, margin=9000)
    s.read(ERROR, 0, 0xFF)
    s.reset()
    s.write(PLACE(1), carriers[1].place_word())
    s.read(PLACE(1), carriers[1].place_word(), 0x1FFF0FFF)
    for flags, first in ((0, PLACE), (RST_WITH_HRESET, CFG)):
        for delay in range(14):
            c = delay % 4
            s.write(PLACE(c), carriers[(c + 1) % 4].place_word())
            s.write(CFG(c), carriers[(c + 1) % 4].cfg_word())
            s.reset(flags, delay=delay)
            s.read(STATUS, 0, 0x3)
            s.write(first(c), 0x12345678)
            s.read(first(c), 0x12345678 & (0x1FFF0FFF if first == PLACE else 0xFF03),
                   0x1FFF0FFF if first == PLACE else 0xFF03)
            s.poll(STATUS, 0, 0xF4, CFG_TIMEOUT)
    # after the reset, one carrier of the whole band without a window, and one enabled with a
    # count of zero
    carriers = [carrier(4096 - 1650, 3300, 0), Settings(first=10, count=0, enable=True, window=64),
                Settings(first=100, count=600, enable=False, window=128), Settings()]
    configure_all()
    # a start dropped in its start delay
    s.start()
    s.op("WAIT_LOAD", 0, 0, 10)
    s.stop()
    s.wait_ns(2000)
    s.op("EXPECT_CLOSED")
    # A start dropped early in its buffer clear, and a new start 0.8 us later, while that clear
    # (1.67 us) would still run. The new start must clear in full before its run begins.
    s.write(CTRL, 1, nowait=True)
    s.write(CTRL, 0)
    s.wait_ns(800)
    s.read(STATUS, 0, 0x7)
    s.op("EXPECT_CLOSED")
    s.start()
    s.wait_out(1500, margin=9000)
    s.reset(RST_MID_BEAT | RST_WITH_HRESET | RST_READS)
    s.read(ID, ID_VALUE)
    s.read(STATUS, 0, 0xF7)
    s.read(PLACE(0), 0, 0x1FFF0FFF)
    s.op("END")
    return s


def run_hreset():
    """hresetn alone under traffic: in each cycle of a settings and of a CTRL transfer, with the first
    access after it accepted while another slave owns the data phase. Then rst_n alone in mode N under
    traffic, after which the block must run in mode W with the N clocks stopped."""
    s = Script("hreset", seed=7, amplitude_shift=2, watchdog_us=1000)
    s.set_mode("N")
    # Placement and count alternate between two bit patterns, and every entry has a window length
    # of its own. Load 6 takes plain changes.
    a = Settings(first=0x2AA, count=0xAA, enable=True)
    b = Settings(first=0x155, count=0x154, enable=True)
    windows = iter(reversed(WINDOWS))
    for c in range(4):
        s.configure(c, replace(a, window=next(windows)))
    s.start()
    steps = []
    for step in range(16):
        c = step % 4
        after = 1 + step // 4
        settings = replace(b if after % 2 == 1 else a, window=next(windows))
        first_write = (PLACE(c ^ 1), 0x05550AAA ^ step) if step % 4 == 1 else None
        steps.append((c, after, settings, dict(reset_delay=step, other_owns_data=step % 2 == 1,
                                               first_write=first_write)))
    for c in range(4):
        steps.append((c, 5, replace(b, window=next(windows)), {}))
    s.changes(steps)
    for delay in range(12):
        s.op("WAIT_NS", 0, 200)
        s.write(CTRL, 0x7)
        s.hreset(delay=delay, other_owns_data=delay % 2 == 0)
        s.read(CTRL, 0x3, 0x7)
        s.poll(STATUS, 0x3, 0x7, CFG_TIMEOUT)
    s.hreset()
    s.write(PLACE(2), 0)
    s.read(PLACE(2), 0)
    # the output is compared up to the reset below, which waits for a beat and so can come up to one
    # symbol's gap between loads later
    s.wait_out(5 * 2192 + 2224 + 64, margin=2500)
    s.read(ERROR, 0, 0xFF)

    # rst_n alone at its minimum length in mid-beat. PLACE_1 is written before it and must survive it.
    after_reset = carrier(2900, 1000, 96)
    s.write(PLACE(1), after_reset.place_word())
    s.reset(RST_MID_BEAT | RST_READS | RST_STOP_N)

    # The N clocks stay stopped, so the settings transfer only ends if rst_n has moved both roots
    # to W. Carriers 0, 2 and 3 were cleared and must stay silent.
    s.write(CFG(1), after_reset.cfg_word())
    s.poll(STATUS, 0, 1 << 5, CFG_TIMEOUT)
    s.read(STATUS, 0, 0xF7)
    s.read(PLACE(1), after_reset.place_word(), 0x1FFF0FFF)
    s.op("EXPECT_CLOSED")
    s.start()
    s.wait_out(1024)
    s.finish()
    return s


def run_settings():
    """Placement, count and window changed on every symbol of every carrier, spacing changes both
    ways (30 to 15 kHz requested before an odd symbol), a misplaced sc_last, register access rules,
    and starts stopped around the end of the buffer clear."""
    s = Script("settings", seed=8, amplitude_shift=2, flags=CONFIG_GAPS)

    # register access
    s.read(ID, ID_VALUE)
    for addr in (0x018, 0x0FC, 0x108, 0x10C, 0x140, 0x200, 0xFFC):
        s.write(addr, 0xFFFFFFFF)
        s.read(addr, 0)
    s.write(PLACE(3) | 2, 0x0ABC0123, size=0)
    s.read(PLACE(3) | 1, 0x0ABC0123, 0x1FFF0FFF)
    s.write(PLACE(2), 0x01230456, nowait=True)
    s.read(PLACE(2), 0x01230456, 0x1FFF0FFF)
    s.op("NOSEL", CTRL, 1 | 0 << 4, 0x3)
    s.op("NOSEL", CFG(0), 1 | 1 << 4, 0x1)
    s.op("DRAIN")
    s.read(CTRL, 0, 0x7)
    s.read(CFG(0), 0, 0xFF03)
    s.read(STATUS, 0, 0xF7)

    s.set_mode("N")
    # With no carrier enabled, starts stopped 3.32 to 3.34 us later, around the end of the
    # 3.33 us buffer clear: the stop lands in the clear, while the run waits for its sample edge,
    # or in the start delay, and no port may open.
    for step in range(6):
        s.write(CTRL, 3)
        s.wait_ns(3320 + 4 * step)
        s.write(CTRL, 2)
        s.poll(STATUS, 2, 0x3, 5000)
        s.op("EXPECT_CLOSED")

    # Every load from load 1 on takes new settings, each with a window length not used before.
    # The changes reach loads up to t = 26336.
    windows = iter(WINDOWS)
    rng = s.rng

    def fresh(khz15):
        size = 4096 if khz15 else 2048
        count = 2 * rng.randrange(200, 501) if khz15 else 2 * rng.randrange(100, 413)
        return carrier(rng.randrange(size), count, next(windows), khz15)

    # carrier 0 also takes register values 127, 200 and 255, N subcarriers, and a single beat
    rules = {3: carrier(10, 1000, 127), 4: carrier(1500, 824, 200), 5: carrier(0, 2048, 255),
             6: carrier(777, 2, 1)}
    s.configure(0, carrier(100, 600, next(windows)))
    s.configure(1, carrier(2438, 800, next(windows), True))
    s.configure(2, carrier(1300, 500, next(windows)))
    s.configure(3, carrier(100, 800, next(windows), True))
    s.start()
    s.misplace_last(1, 1, 3)
    items = []
    for after in range(1, 12):
        items.append((0, after, rules.get(after) or fresh(False), {}))
    # carrier 1 goes from 15 to 30 kHz at load 3 (t = 13184)
    for after in range(0, 9):
        items.append((1, after, fresh(after < 2), {}))
    # 30 to 15 kHz asked for after load 2, before an odd 30 kHz symbol, so load 3 keeps the old
    # settings and the change waits for load 4; back to 30 kHz at load 6 (t = 17568)
    for after in (0, 1, 2, 4, 5, 6, 7, 8, 9):
        items.append((2, after, fresh(2 <= after < 5), {}))
    # 15 to 30 kHz from load 2 on
    for after in range(0, 10):
        items.append((3, after, fresh(after == 0), {}))
    s.changes(items)
    s.read(ERROR, 1 << 5, 0xFF)
    s.write(ERROR, 1 << 5)
    s.read(ERROR, 0, 0xFF)
    s.wait_out(26336 + 256)
    s.finish()
    return s


def run_split():
    """The widest supported unequal split, 2100 + 1200 on each antenna with neither carrier across
    bin N/2, in mode W and at 15 kHz in mode N. Each symbol time loads the two larger carriers first."""
    s = Script("split", seed=9, amplitude_shift=2)

    # The larger carrier holds bins 2816 to 819 across DC and the smaller 830 to 2029. Of the
    # placement sweep's supported points this one keeps the least margin, and with ties to the
    # carrier index alone the schedule model has carrier 3 late from the third symbol on.
    big, small = carrier(2816, 2100), carrier(830, 1200)

    # mode W loads carriers 0, 2, 1, 3
    for c, settings in enumerate((big, small, big, small)):
        s.configure(c, settings)
    s.start()
    s.wait_out(4448 + 4384 + 256)
    s.figure(2.0, 2.5, limit_size=4096, show=False)
    s.read(ERROR, 0, 0xFF)
    s.stop()

    # mode N loads carriers 1, 2, 0, 3
    s.set_mode("N")
    big, small = replace(big, khz15=True), replace(small, khz15=True)
    for c, settings in enumerate((small, big, big, small)):
        s.configure(c, settings)
    s.start()
    s.wait_out(4416 + 4384 + 256)
    s.figure(2.0, 2.5, limit_size=4096, show=False)
    s.read(ERROR, 0, 0xFF)
    s.stop()

    # At 30 kHz carrier 1 is silent (above N), between carrier 0 and the larger carrier 2, and
    # must not disturb their order (2, 0). Carrier 3 is enabled with a count of zero.
    for c, settings in enumerate((carrier(1219, 824), carrier(100, 3000), carrier(2048 - 825, 1650),
                                  Settings(first=10, count=0, enable=True, window=64))):
        s.configure(c, settings)
    s.start()
    s.wait_out(2224 + 2192 + 256)
    s.finish()
    return s


# runs of release 2.0's staging store

# a symbol is admitted at most this many samples before its start
HORIZON = 6144

# words that the staging ring may hold, and how close to that a stop must land
RING_BOUND = 2042
RING_NEAR = 64

# the front end holds back each load's last beat the first time it is asked for
CONFIG_LAST_GAPS = 4


def loaded_count(count):
    """The count a carrier is loaded and ordered with: bit 0 ignored, and silent below 2."""
    return count & ~1 if count >= 2 else 0


def configure_written(s, c, settings):
    """Configure a carrier with a count that the model takes as loaded_count(). The interface does not
    say whether PLACE reads back bit 0 of an odd count, so that bit is not compared."""
    s.write(PLACE(c), settings.place_word())
    s.write(CFG(c), settings.cfg_word())
    s.poll(STATUS, 0, 1 << (4 + c), CFG_TIMEOUT)
    s.read(PLACE(c), settings.place_word(), 0x1FFE0FFF if settings.count & 1 else 0x1FFF0FFF)
    s.read(CFG(c), settings.cfg_word(), 0xFF03)
    s.held[c] = replace(settings, count=loaded_count(settings.count))


def run_wide_w():
    """Mode W through the long-prefix symbol at t = 61440, with 90 + 10 MHz on antenna 0 and one carrier
    of the whole band on antenna 1, whose other carrier is silent. Then 90 + 10 MHz on both antennas
    for two symbols."""
    s = Script("wide_w", seed=10, amplitude_shift=2)

    # Both wide carriers hold bins on both sides of bin N/2 (600 to 3539 and 400 to 3699), and every
    # symbol time loads carriers 2, 1, 0.
    carriers = [carrier(3550, 288, 64), carrier(600, 2940), carrier(400, 3300),
                Settings(first=100, count=1650, enable=False, window=128)]
    for c, settings in enumerate(carriers):
        s.configure(c, settings)
    s.start()
    s.wait_out(61440 + 4448 + 256)
    s.figure(2.0, 2.5, limit_size=4096, show=False)
    s.read(ERROR, 0, 0xFF)
    s.stop()

    # One wide carrier an antenna fits in release 1.1 too. With two, each symbol time needs 4,612
    # samples there, and carrier 3 is late from symbol 1 on. This is the schedule model's listed
    # case W 2940+288, around DC.
    for c, settings in enumerate((carrier(2626, 2940), carrier(1480, 288, 64), carrier(2626, 2940),
                                  carrier(1480, 288, 32))):
        s.configure(c, settings)
    s.start()
    s.wait_out(4448 + 1024)
    s.finish()
    return s


def run_wide_n():
    """Mode N, 1,600 + 48 subcarriers at 30 kHz on each antenna, then 45 + 5 MHz at 15 kHz on each
    antenna through the long-prefix symbol at t = 30720."""
    s = Script("wide_n", seed=11, amplitude_shift=2)
    s.set_mode("N")

    # The larger carrier around DC and the smaller ten bins above it, W = 128. Release 1.1 has
    # carrier 3 late at t = 15376, and antenna 1 differs from t = 15314 on.
    wide, narrow = carrier(1248, 1600), carrier(810, 48)
    for c, settings in enumerate((wide, narrow, wide, narrow)):
        s.configure(c, settings)
    s.start()
    s.wait_out(15376 + 2192 + 256)
    s.read(ERROR, 0, 0xFF)
    s.stop()

    # Carrier 0 holds bins 700 to 3639 across N/2 and carrier 3 bins 2626 to 1469 across DC. Every
    # symbol time loads carriers 0, 3, 1, 2.
    carriers = [carrier(700, 2940, 128, True), carrier(3650, 288, 96, True), carrier(1480, 288, 32, True),
                carrier(2626, 2940, 128, True)]
    for c, settings in enumerate(carriers):
        s.configure(c, settings)
    s.start()
    s.wait_out(30720 + 4416 + 256)
    s.figure(2.0, 2.5, limit_size=4096, show=False)
    s.finish()
    return s


def run_restart():
    """A stop while the staging ring is near its bound and the bus takes beats, then a start that must
    not take the words left in the ring as its bins."""
    s = Script("restart", seed=12, amplitude_shift=2)

    # Four aligned carriers of 1,650 fill the ring to its bound in a symbol time where the third load's
    # copy trails the readout of the first and the fourth waits for its macros. After 64 sample periods
    # of sc_ready low in mid-load, the stop is written once the copy has made room for two beats in a
    # row, so it lands with a beat in flight, the copy running and the ring within RING_NEAR words of
    # its bound, which the testbench checks from sc_ready. Four beats in a row already leave the
    # testbench's floor of the ring below that.
    carriers = [carrier(2438, 1650), carrier(8, 1650), carrier(2500, 1650, 96), carrier(54, 1650, 64)]
    for c, settings in enumerate(carriers):
        s.configure(c, settings)
    segment = s.start()

    # From a start state of zeros the ring fills in the first symbol time, some 3,000 samples before
    # t = 0. From other start states the first transform can launch early and the fourth load then
    # finds its macros free, so we wait for the held bus over several symbol times and compare the
    # output up to wherever the stop lands.
    held_ns = 180000
    # mode W samples in the wait, less the earliest first sample
    segment.length = held_ns * 12288 // 100000 + 1 - START_EARLIEST
    s.op("WAIT_BUS_HELD", 64, held_ns, 2)
    s.op("RING_STOP")
    s.stop()
    s.op("RING_CHECK", RING_BOUND - RING_NEAR)

    s.start()
    s.wait_out(4448 + 256)
    s.finish()
    return s


def run_counts():
    """A count of 1, odd counts, and a count change that lands between the decisions of two tied loads.
    Then silent symbols against the horizon: every carrier silent, one carrier disabled and enabled
    again, and a 30 kHz carrier enabled beside 15 kHz ones. The front end holds back every last beat
    once."""
    s = Script("counts", seed=13, amplitude_shift=2, flags=CONFIG_LAST_GAPS)

    # Carrier 0 is silent with a count of 1. Carrier 2's 1,651 loads 825 beats and ties with carrier 1's
    # 1,650 on the carrier index, so every symbol time loads carriers 1, 2, 3.
    for c, settings in enumerate((carrier(100, 1, 64), carrier(8, 1650), carrier(2438, 1651),
                                  carrier(60, 1650, 96))):
        configure_written(s, c, settings)
    s.start()

    # Carrier 3's count goes to 1,701 while the last beat of its symbol 1 is held. Until that beat
    # arrives the load of symbol 1 cannot end and at most two admitted symbols wait behind it, so
    # carrier 3's symbol 2, the third behind it, is admitted after the change. The hold lasts until
    # the horizon has passed t = 8832, so carriers 1 and 2 may already have been admitted for that
    # start with the old ranks, and the order of its three loads is free.
    raised = carrier(60, 1701, 96)
    s.segment.change(3, 1, replace(raised, count=loaded_count(raised.count)))
    s.op("ORDER_FREE", s.segment.index, 8832)
    s.hold_load(3, 1)
    s.wait_out(8832 - HORIZON + 40)
    s.write(PLACE(3), raised.place_word())
    s.write(CFG(3), raised.cfg_word())
    s.poll(STATUS, 0, 1 << 7, CFG_TIMEOUT)
    s.op("RELEASE")
    s.held[3] = replace(raised, count=loaded_count(raised.count))

    # Symbol 3's loads, carrier 3's first, are all asked for by t = 10000, and the output is compared
    # up to there, 1,200 samples into carrier 3's raised symbol.
    s.wait_out(10000)
    s.read(ERROR, 0, 0xFF)
    s.stop()

    every_carrier_silent(s)
    carrier_reenabled(s)
    enabled_beside_15khz(s)
    s.op("END")
    return s


# Segments of silent symbols and the horizon. Each configures all four carriers and starts the radio
# from idle, and ends with the radio stopped.

def every_carrier_silent(s):
    """Mode W with every carrier silent, then carrier 0 enabled about 6,390 samples before its symbol
    at t = 13216."""
    if s.mode != "W":
        s.set_mode("W")

    # While every carrier is silent nothing is sent, and the carriers' symbol times must still stay
    # with the drain, so the symbol at t = 13216 is loaded within the horizon and sent at its start.
    quiet = [Settings(first=first, count=1200, enable=False, window=64) for first in (3496, 1000, 200, 2400)]
    for c, settings in enumerate(quiet):
        s.configure(c, settings)
    s.start()
    s.land(0, 6819, replace(quiet[0], enable=True))
    s.wait_out(13216 + 4384 + 256)
    s.read(ERROR, 0, 0xFF)
    s.stop()


def carrier_reenabled(s):
    """Mode W, one carrier alone, disabled three times for HORIZON and two to three symbol periods
    and enabled again 3,000, 5,000 and 1,000 samples before a symbol start."""
    if s.mode != "W":
        s.set_mode("W")

    # Each disable lands about 2,200 samples from the horizon of the symbols on either side, and
    # each enable reaches the first symbol that starts more than HORIZON after it: t = 26368,
    # 52672 and 79040. Every other carrier is disabled throughout.
    alone = carrier(3496, 1200, 0)
    s.configure(0, alone)
    for c, first in ((1, 1000), (2, 200), (3, 2400)):
        s.configure(c, Settings(first=first, count=1200, enable=False, window=64))
    s.start()
    for disable, enable in ((2000, 21984 - 3000), (26800, 48288 - 5000), (53100, 70272 - 1000)):
        s.land(0, disable, replace(alone, enable=False))
        s.land(0, enable, alone)
    s.wait_out(83424 + 1024)
    s.read(ERROR, 0, 0xFF)
    s.stop()


def enabled_beside_15khz(s):
    """Mode N, a 30 kHz carrier enabled beside two running 15 kHz carriers, about 7,000 samples before
    its odd symbol at t = 15376."""
    if s.mode != "N":
        s.set_mode("N")

    # Carrier 3's silent symbol at t = 13184 ranks after the sent symbols of carriers 0 and 2 that
    # start with it. Release 2.0 passes it over once they are admitted (t = 7040), release 1.1 once
    # both are loaded (before t = 7700), and a transfer that lands between the two reaches it in
    # release 1.1 alone. This one lands later, still more than HORIZON before the odd symbol at
    # t = 15376, which comes next.
    s.configure(0, carrier(3796, 600, 128, True))
    s.configure(1, Settings(first=400, count=200, enable=False, window=32))
    s.configure(2, carrier(150, 300, 64, True))
    enabled = carrier(300, 400, 96)
    s.configure(3, replace(enabled, enable=False))
    s.start()
    s.land(3, 8360, enabled)
    s.wait_out(17568 + 256)
    s.read(ERROR, 0, 0xFF)
    s.stop()


RUNS = {
    "workload": run_workload,
    "mixed": run_mixed,
    "four30": run_four30,
    "switch": run_switch,
    "reset": run_reset,
    "hreset": run_hreset,
    "settings": run_settings,
    "split": run_split,
    "wide_w": run_wide_w,
    "wide_n": run_wide_n,
    "restart": run_restart,
    "counts": run_counts,
}


def write_run(args):
    name, out, transform_name = args
    script = RUNS[name]()
    transform = model.TRANSFORMS[transform_name]
    script_lines, load_lines, sample_lines = script.lines(transform)
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    note = f"// generated by model/vectors.py with the {transform_name} transform (make vectors); do not edit"
    for file, lines in (("script.hex", script_lines), ("loads.hex", load_lines),
                        ("expect.hex", sample_lines)):
        with open(os.path.join(folder, file), "w") as handle:
            handle.write(note + "\n" + "\n".join(lines) + "\n")
    return name, len(script_lines), len(load_lines), len(sample_lines), script.windows()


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
    windows = set()
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        for name, ops, loads, samples, used in pool.imap_unordered(write_run, jobs):
            print(f"{name}: {ops} script lines, {loads} loads, {samples} samples")
            windows |= used
    if set(names) == set(RUNS):
        missing = sorted(set(WINDOWS) - windows)
        print(f"window lengths never checked: {missing or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
