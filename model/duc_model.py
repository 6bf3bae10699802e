#!/usr/bin/env python3
"""Whole-block model of duc: carrier settings and subcarriers to the expected tx stream."""

import math
from dataclasses import dataclass, replace

import numpy as np

import engine

START_DELAY = 8192
OUTPUT_WORDS = 6144
HORIZON = 6144
MODES = ("W", "N")

# half subframe in samples
HALF_SUBFRAME = {"W": 61440, "N": 30720}

# (mode, spacing in kHz): transform size, long prefix, normal prefix, symbols a half subframe
NUMEROLOGY = {
    ("W", 30): (4096, 352, 288, 14),
    ("N", 15): (4096, 320, 288, 7),
    ("N", 30): (2048, 176, 144, 14),
}

# Time shift of every job, y[m] = G x[(m + s) mod N], so that a span's tail is contiguous
ENGINE_SHIFT = 64

# ramp table and step of the window unit
RC = [round(65536 * 0.5 * (1 - math.cos(math.pi / 2 * (q + 0.5) / 256))) for q in range(256)]
RAMP_STEP_NUMERATOR = 1 << 23


def half_subframe(mode):
    return HALF_SUBFRAME[mode]


def symbol_length(mode, spacing, position):
    size, long_prefix, prefix, _ = NUMEROLOGY[(mode, spacing)]
    return size + (long_prefix if position == 0 else prefix)


def boundaries(mode, spacing):
    """Symbol start offsets inside one half subframe."""
    _, _, _, count = NUMEROLOGY[(mode, spacing)]
    starts = [0]
    for j in range(count - 1):
        starts.append(starts[-1] + symbol_length(mode, spacing, starts[-1]))
    assert starts[-1] + symbol_length(mode, spacing, starts[-1]) == half_subframe(mode)
    return starts


@dataclass(frozen=True)
class Settings:
    """One carrier's PLACE and CFG fields as written."""
    first: int = 0
    count: int = 0
    enable: bool = False
    khz15: bool = False
    window: int = 0

    def place_word(self):
        return (self.first & 0xFFF) | (self.count & 0x1FFF) << 16

    def cfg_word(self):
        return int(self.enable) | int(self.khz15) << 1 | (self.window & 0xFF) << 8

    def spacing(self, mode):
        return 15 if mode == "N" and self.khz15 else 30

    def size(self, mode):
        return NUMEROLOGY[(mode, self.spacing(mode))][0]

    def effective_window(self):
        return min(self.window & 0xFF, 128) & ~1

    def sends(self, mode):
        if not self.enable:
            return False
        if self.count == 0 or self.count > self.size(mode):
            return False
        if self.count & 1:
            raise ValueError("odd subcarrier count is not defined")
        return True


def mix32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def _mix32_array(x):
    x = x.astype(np.uint64) & 0xFFFFFFFF
    x ^= x >> np.uint64(16)
    x = (x * np.uint64(0x7FEB352D)) & np.uint64(0xFFFFFFFF)
    x ^= x >> np.uint64(15)
    x = (x * np.uint64(0x846CA68B)) & np.uint64(0xFFFFFFFF)
    x ^= x >> np.uint64(16)
    return x


def symbol_key(seed, segment, carrier, load):
    base = mix32(seed + 0x9E3779B9 * (1 + 4 * segment + carrier))
    return mix32(base ^ load)


def subcarriers(seed, segment, carrier, load, count, amplitude_shift):
    """Subcarrier i of a load is mix32(key + i): I in bits 15:0, Q in 31:16, then >>> shift."""
    key = symbol_key(seed, segment, carrier, load)
    words = _mix32_array((np.arange(count, dtype=np.uint64) + np.uint64(key)) & np.uint64(0xFFFFFFFF))
    words = words.astype(np.int64)
    i = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    q = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return i >> amplitude_shift, q >> amplitude_shift


def beat_word(seed, segment, carrier, load, beat, amplitude_shift):
    """The 64-bit sc_data word of one beat, as the front end sends it."""
    i, q = subcarriers(seed, segment, carrier, load, 2 * beat + 2, amplitude_shift)
    lanes = [(int(q[n]) & 0xFFFF) << 16 | (int(i[n]) & 0xFFFF) for n in (2 * beat, 2 * beat + 1)]
    return lanes[1] << 32 | lanes[0]


def ramp(width):
    """R(i), i = 0 .. W-1."""
    if width == 0:
        return []
    step = RAMP_STEP_NUMERATOR // width
    rising = [RC[((2 * i + 1) * step) >> 15] for i in range(width // 2)]
    return rising + [65536 - rising[width - 1 - i] for i in range(width // 2, width)]


def window_values(prefix, size, width):
    """window(u) for u = -W/2 .. C + N + W/2 - 1."""
    span = prefix + size + width
    values = np.full(span, 65536, dtype=np.int64)
    if width:
        edge = np.array(ramp(width), dtype=np.int64)
        values[:width] = edge
        values[span - width:] = edge[::-1]
    return values


def wrap(values, bits):
    return ((values + (1 << (bits - 1))) & ((1 << bits) - 1)) - (1 << (bits - 1))


def saturate16(values):
    return np.clip(values, -32768, 32767)


@dataclass
class Symbol:
    carrier: int
    load: int          # index among the carrier's loads in this segment
    start: int         # T
    spacing: int
    size: int
    prefix: int
    settings: Settings

    @property
    def width(self):
        return self.settings.effective_window()

    @property
    def span_first(self):
        return self.start - self.width // 2

    @property
    def span_end(self):
        return self.start + self.prefix + self.size + self.width // 2


class Segment:
    """One run from t = -START_DELAY: the held settings at its start and the changes made during it.

    A change (carrier, after, settings) reaches the core after load `after` of the carrier has
    started and before load `after + 1` starts. It applies to that next load, except that a change
    from 30 to 15 kHz waits for a 15 kHz boundary and the symbol before it keeps the old settings.
    A landing (carrier, first, last, settings) is a transfer that lands somewhere between output
    times first and last. It reaches every symbol of the carrier that starts more than HORIZON
    after it and none that starts earlier, so it can also enable or silence a carrier in mid-run.
    A carrier takes changes or landings, not both, and its symbols are then counted from t = 0
    with the silent ones included.
    A sc_last misplaced on one load is given as (carrier, load) -> beat.
    """

    def __init__(self, mode, held, seed, index, amplitude_shift, iq_bits=18):
        assert mode in MODES
        self.mode = mode
        self.held = list(held)
        self.seed = seed
        self.index = index
        self.amplitude_shift = amplitude_shift
        self.iq_bits = iq_bits
        self.changes = {c: [] for c in range(4)}
        self.landings = {c: [] for c in range(4)}
        self.last_beat = {}
        self.length = None

    def change(self, carrier, after, settings):
        self.changes[carrier].append((after, settings))
        self.changes[carrier].sort(key=lambda item: item[0])

    def settings_for_load(self, carrier, load):
        current = self.held[carrier]
        for after, settings in self.changes[carrier]:
            if after < load:
                current = settings
        return current

    def land(self, carrier, first, last, settings):
        self.landings[carrier].append((first, last, settings))
        self.landings[carrier].sort(key=lambda item: item[0])

    def settings_at(self, carrier, start):
        current = self.held[carrier]
        for first, last, settings in self.landings[carrier]:
            if start - last > HORIZON:
                current = settings
            elif start - first > HORIZON:
                raise ValueError(f"carrier {carrier}: a transfer landing between t = {first} and {last} "
                                 f"may or may not reach the symbol at {start}")
        return current

    def carrier_symbols(self, carrier, horizon):
        mode = self.mode
        landed = bool(self.landings[carrier])
        if landed and self.changes[carrier]:
            raise ValueError("changes and landings on one carrier are not modelled")
        if not landed and not self.held[carrier].sends(mode):
            for after, settings in self.changes[carrier]:
                if settings.sends(mode):
                    raise ValueError("enabling a carrier by a change at a load is not modelled")
            return []
        hsf = half_subframe(mode)
        grid15 = set(boundaries("N", 15)) if mode == "N" else set()
        symbols = []
        start = 0
        load = 0
        previous = None
        while start < horizon:
            if landed:
                settings = self.settings_at(carrier, start)
            else:
                settings = self.settings_for_load(carrier, load)
            if previous is not None:
                if previous.spacing(mode) == 30 and settings.spacing(mode) == 15 \
                        and start % hsf not in grid15:
                    settings = previous
            if not landed and not settings.sends(mode):
                raise ValueError("disabling a carrier by a change at a load is not modelled")
            spacing = settings.spacing(mode)
            position = start % hsf
            if position not in boundaries(mode, spacing):
                raise ValueError(f"carrier {carrier} start {start} is off the {spacing} kHz grid")
            size, long_prefix, prefix, _ = NUMEROLOGY[(mode, spacing)]
            if settings.sends(mode):
                symbols.append(Symbol(carrier, load, start, spacing, size,
                                      long_prefix if position == 0 else prefix, settings))
            start += symbol_length(mode, spacing, position)
            previous = settings
            load += 1
        return symbols

    def symbols(self, horizon):
        every = []
        for carrier in range(4):
            every += self.carrier_symbols(carrier, horizon)
        # A symbol held back by a change to 15 kHz keeps its previous settings, so its count is
        # the previous one here too, as the load order requires.
        every.sort(key=lambda s: (s.start, -s.settings.count, s.carrier))
        return every

    def load_order(self, horizon):
        """Every load the front end must be ready to send, in the order the loader takes them:
        by start time, then the larger count, then the lower carrier index."""
        return self.symbols(horizon)

    def time_domain(self, symbol, transform):
        settings = symbol.settings
        count = settings.count
        i, q = subcarriers(self.seed, self.index, symbol.carrier, symbol.load, count,
                           self.amplitude_shift)
        bins = [(0, 0)] * symbol.size
        for n in range(count):
            bins[(settings.first + n) % symbol.size] = (int(i[n]), int(q[n]))
        return transform(bins, symbol.size, self.iq_bits)

    def output(self, length, transform):
        """tx samples t = 0 .. length-1 as 64-bit words (antenna 1 in 63:32, Q above I)."""
        total = [np.zeros(length, dtype=np.int64) for _ in range(4)]   # I0, Q0, I1, Q1
        for symbol in self.symbols(length + 128):
            if symbol.span_first >= length or symbol.span_end <= 0:
                continue
            x = self.time_domain(symbol, transform)
            xi = np.array([v[0] for v in x], dtype=np.int64)
            xq = np.array([v[1] for v in x], dtype=np.int64)
            width = symbol.width
            offsets = np.arange(-(width // 2), symbol.prefix + symbol.size + width // 2)
            index = (offsets - symbol.prefix) % symbol.size
            weight = window_values(symbol.prefix, symbol.size, width)
            times = symbol.start + offsets
            keep = (times >= 0) & (times < length)
            antenna = symbol.carrier // 2
            for lane, x_lane in ((0, xi), (1, xq)):
                contribution = (x_lane[index] * weight + 32768) >> 16
                np.add.at(total[2 * antenna + lane], times[keep], contribution[keep])
        lanes = [(saturate16(wrap(v, self.iq_bits)) & 0xFFFF).astype(np.uint64) for v in total]
        words = lanes[0] | lanes[1] << np.uint64(16) | lanes[2] << np.uint64(32) | lanes[3] << np.uint64(48)
        return [int(w) for w in words]


def engine_transform(shift=ENGINE_SHIFT):
    """x[n] from the bit-exact engine, undoing the job's time shift."""

    def transform(bins, size, iq_bits):
        y = engine.transform(bins, size, shift, iq_bits)
        return [y[(n - shift) % size] for n in range(size)]

    return transform


def float_transform(bins, size, iq_bits):
    """Rounded floating-point stand-in with the engine's gain."""
    gain = 1 / 64 if size == 4096 else 1 / 32
    spectrum = np.array([complex(i, q) for i, q in bins])
    x = gain * size * np.fft.ifft(spectrum)
    xi = wrap(np.floor(x.real + 0.5).astype(np.int64), iq_bits)
    xq = wrap(np.floor(x.imag + 0.5).astype(np.int64), iq_bits)
    return list(zip(xi.tolist(), xq.tolist()))


def identity_transform(bins, size, iq_bits):
    """x[n] = X[n]; used only with the testbench's own stand-in of the block."""
    return list(bins)


TRANSFORMS = {"engine": engine_transform(), "float": float_transform, "identity": identity_transform}
