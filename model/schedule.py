"""Schedule model of the Bernau-DUC transform buffer.

A sample-level simulation of the loader, scheduler, engine, readout and drain
over the word-level occupancy of the four transform macros. It uses the address
maps of model/layout.py, so a load stalls on exactly the undrained words that
the RTL stalls on. `python3 model/schedule.py` runs the listed cases and prints
the margins; it fails when a supported case has no positive margin.
"""

import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import layout
from layout import Job

START_DELAY = 8192
OUTPUT_DEPTH = 6144
PIPE_SAMPLES = 4          # readout to accumulator write, rounded up
CYCLES = 10               # core cycles a sample
HORIZON = 6144            # a load opens at most this long before its symbol starts
TAIL_LIMIT = 2048         # a transform ends at most this far ahead of its window

NUMEROLOGY = {
    # (mode, 15 kHz): (N, long prefix, normal prefix, symbols a half subframe)
    ('W', 0): (4096, 352, 288, 14),
    ('N', 1): (4096, 320, 288, 7),
    ('N', 0): (2048, 176, 144, 14),
}
HALF_SUBFRAME = {'W': 61440, 'N': 30720}


def engine_cycles(n, latency=layout.PASS_LATENCY):
    return 2 * n + 2 * latency + 1


class Symbol:
    def __init__(self, carrier, index, start, n, prefix, count, first, window):
        self.carrier = carrier
        self.index = index
        self.start = start
        self.n = n
        self.prefix = prefix
        self.count = count
        self.first = first
        self.window = window
        self.half = window // 2
        self.span = prefix + n + window
        self.location = start - self.half
        # y[m] is read for the last time at readout position free_base + m
        self.free_base = self.half + prefix + layout.SHIFT

    def key(self):
        # load order: start time, then the longer load, then the carrier index
        return (self.start, -self.count, self.carrier)


def symbols_for(mode, car, until):
    n, long_prefix, normal, per_hsf = NUMEROLOGY[(mode, car['khz15'] if mode == 'N' else 0)]
    out = []
    t = 0
    index = 0
    while t < until:
        for j in range(per_hsf):
            prefix = long_prefix if j == 0 else normal
            out.append(Symbol(car['index'], index, t, n, prefix, car['count'],
                              car['first'], car['window']))
            t += prefix + n
            index += 1
    return out


class Transform:
    def __init__(self, tid, sym):
        self.tid = tid
        self.sym = sym
        self.job = None
        self.macros = None
        self.tail_lm = None
        self.load_start = None
        self.load_end = None
        self.loaded = 0
        self.engine_start = None
        self.engine_end = None
        self.read_pos = 0
        self.free_ptr = 0
        self.done_reading = False
        self.bin_lm = None
        self.bin_addr = None


class Model:
    def __init__(self, mode, carriers, periods=1.25, horizon=HORIZON,
                 start_delay=START_DELAY, tail_limit=TAIL_LIMIT):
        self.mode = mode
        self.horizon = horizon
        self.start_delay = start_delay
        self.tail_limit = tail_limit
        self.end_time = int(HALF_SUBFRAME[mode] * periods)
        syms = []
        for car in carriers:
            if car['enable']:
                syms += symbols_for(mode, car, self.end_time + 8000)
        syms.sort(key=Symbol.key)
        self.transforms = [Transform(i, s) for i, s in enumerate(syms)]
        self.occ_tid = np.full((4, 2048), -1, dtype=np.int64)
        self.occ_m = np.zeros((4, 2048), dtype=np.int64)
        self.occupant = [None] * 4      # transform whose output is in the macro
        self.occupant_top = [0] * 4     # its last time sample in the macro
        self.owner = [None] * 4         # transform loading into, or queued on, the macro
        self.rotation = [0] * 4
        self.engine_busy_until = -10 ** 12
        self.engine_macros = ()
        self.engine_queue = []
        self.load_queue = list(self.transforms)
        self.loading = None
        self.active = []
        self.slack = {}                 # (carrier, symbol) -> least output slack
        self.load_slack = {}
        self.underruns = 0
        self.engine_busy_cycles = 0

    # occupancy of one word by an earlier transform's time samples
    def word_free(self, macro, addr):
        tid = self.occ_tid[macro, addr]
        if tid < 0:
            return True
        tr = self.transforms[tid]
        return tr.done_reading or tr.free_ptr > self.occ_m[macro, addr]

    def macro_free(self, macro):
        tid = self.occupant[macro]
        if tid is None:
            return True
        tr = self.transforms[tid]
        return tr.done_reading or tr.free_ptr > self.occupant_top[macro]

    def engine_end_estimate(self, tr):
        if tr.engine_end is not None:
            return tr.engine_end
        end = self.engine_busy_until
        for queued in self.engine_queue:
            end += engine_cycles(queued.sym.n)
            if queued is tr:
                return end
        return end + engine_cycles(tr.sym.n)

    def occupant_times(self, tr, macro):
        """Times at which tr's samples in a macro start to free and are all free."""
        sym = tr.sym
        end = self.engine_end_estimate(tr) / CYCLES
        low, top = sym.n, 0
        for lm in (0, 1):
            if tr.macros[lm] != macro:
                continue
            if tr.job.flavour == 'T' and lm != tr.tail_lm:
                low, top = min(low, 0), max(top, sym.n // 2 - 1)
            elif tr.job.flavour == 'T':
                low, top = min(low, sym.n // 2), max(top, sym.n - 1)
            else:
                low, top = 0, sym.n - 1

        def when(j):
            return max(end + j / 10.0, sym.location + j - OUTPUT_DEPTH)

        return when(sym.free_base + low), when(sym.free_base + top)

    def macro_times(self, macro, now):
        first, last = now, now
        for tid in (self.owner[macro], self.occupant[macro]):
            if tid is None:
                continue
            tr = self.transforms[tid]
            if tr.done_reading:
                continue
            f, l = self.occupant_times(tr, macro)
            first, last = max(first, f), max(last, l)
        return first, last

    def choose_pair(self, sym, now):
        """The two macros in which the load can run and the engine start soonest."""
        times = [self.macro_times(mc, now) for mc in range(4)]
        best = None
        for a in range(4):
            for b in range(a + 1, 4):
                load_end = max(times[a][0], times[b][0], now) + sym.count / 2.0
                start = max(load_end, times[a][1], times[b][1])
                score = (start, load_end, a, b)
                if best is None or score < best:
                    best = score
        a, b = best[2], best[3]
        if times[a][1] > times[b][1]:
            a, b = b, a
        return [a, b], times

    def assign(self, tr, now):
        sym = tr.sym
        pair, times = self.choose_pair(sym, now)
        if any(self.owner[mc] is not None for mc in pair):
            return False
        early, late = pair
        flavour = 'T'
        if sym.n == 4096:
            # a transform that ends too early to write its whole span keeps
            # the tail in one macro; one that ends late spreads every row
            queue_end = max([self.engine_busy_until] +
                            [self.engine_end_estimate(t) for t in self.engine_queue])
            load_end = max(now, times[early][0], times[late][0]) + sym.count / 2.0
            start = max(load_end, queue_end / CYCLES, times[early][1], times[late][1])
            end = start + engine_cycles(4096) / CYCLES
            tail = (sym.location - end) - (OUTPUT_DEPTH - sym.span)
            flavour = 'T' if tail > 0 else 'A'
        step = 5 if flavour == 'T' else 6
        rot = [(self.rotation[mc] + step) % 11 for mc in pair]
        for mc, r in zip(pair, rot):
            self.rotation[mc] = r
        if flavour == 'T':
            # the time samples m >= N/2 go to the macro that frees later
            swap = 1 ^ (layout.PASS_LATENCY & 1)
            job = Job(sym.n, 'T', swap=swap, rotation=rot,
                      align=layout.alignment(sym.n, 'T', sym.first))
            tr.tail_lm = (layout.PASS_LATENCY & 1) ^ swap
        else:
            # the first bins go to the macro that frees first
            probe = Job(4096, 'A', swap=0)
            lm_first = int(probe.bin_word(np.array([sym.first % 4096]))[0][0])
            job = Job(4096, 'A', swap=lm_first, rotation=rot,
                      align=layout.alignment(4096, 'A', sym.first, swap=lm_first))
        tr.job = job
        tr.macros = [early, late]
        for mc in pair:
            self.owner[mc] = tr.tid
        k = (sym.first + np.arange(sym.count)) % sym.n
        tr.bin_lm, tr.bin_addr = job.addr(job.bin_word(k))
        return True

    def engine_holds(self, macro, cycle):
        return cycle < self.engine_busy_until and macro in self.engine_macros

    def step(self, t):
        c0 = t * CYCLES
        # loader: one beat of two subcarriers a sample
        took = 0
        if self.loading is None and self.load_queue:
            nxt = self.load_queue[0]
            if nxt.sym.start - t <= self.horizon and self.assign(nxt, t):
                self.loading = nxt
                nxt.load_start = t
                self.load_queue.pop(0)
        if self.loading is not None:
            tr = self.loading
            ok = True
            for b in (tr.loaded, tr.loaded + 1):
                mc = tr.macros[int(tr.bin_lm[b])]
                if self.engine_holds(mc, c0 + 9) or not self.word_free(mc, int(tr.bin_addr[b])):
                    ok = False
            if ok:
                tr.loaded += 2
                took = 2
                if tr.loaded >= tr.sym.count:
                    tr.load_end = t + 1
                    sym = tr.sym
                    due = sym.location - PIPE_SAMPLES - engine_cycles(sym.n) / CYCLES
                    self.load_slack[(sym.carrier, sym.index)] = due - tr.load_end
                    self.engine_queue.append(tr)
                    self.loading = None
        # engine: in load order, once every earlier sample in its macros is free
        if self.engine_queue and self.engine_busy_until <= c0 + 9:
            tr = self.engine_queue[0]
            sym = tr.sym
            earliest = ((sym.location - (OUTPUT_DEPTH - sym.span) - self.tail_limit) * CYCLES
                        - engine_cycles(sym.n))
            if c0 + 9 >= earliest and all(self.macro_free(mc) for mc in tr.macros):
                start = max(self.engine_busy_until, c0, earliest)
                tr.engine_start = start
                tr.engine_end = start + engine_cycles(sym.n)
                self.engine_busy_until = tr.engine_end
                self.engine_macros = tuple(tr.macros)
                self.engine_busy_cycles += engine_cycles(sym.n)
                self.engine_queue.pop(0)
                self.start_engine(tr)
        # readout: one sample a core cycle, earliest window first
        capacity = CYCLES - took
        self.active.sort(key=lambda x: (x.sym.location, x.sym.carrier))
        used = 0
        for tr in list(self.active):
            if tr.engine_end > c0 + used:
                continue
            sym = tr.sym
            limit = min(sym.span, t + OUTPUT_DEPTH - 1 - sym.location)
            if tr.read_pos >= limit:
                continue
            avail = capacity - used
            if avail <= 0:
                break
            count = self.macro_limit(tr, min(avail, limit - tr.read_pos), c0 + used)
            if count <= 0:
                continue
            when = t + used / CYCLES
            slack = sym.location + tr.read_pos - when - PIPE_SAMPLES
            key = (sym.carrier, sym.index)
            self.slack[key] = min(self.slack.get(key, math.inf), slack)
            if slack < 0:
                self.underruns += 1
            tr.read_pos += count
            used += count
            tr.free_ptr = max(0, tr.read_pos - sym.free_base)
            if tr.read_pos >= sym.span:
                tr.done_reading = True
                self.active.remove(tr)
        # drain: a sample that is due and unwritten is an underrun
        for tr in self.active:
            sym = tr.sym
            late = sym.location + tr.read_pos - t
            if late < 0:
                self.underruns += 1
                key = (sym.carrier, sym.index)
                self.slack[key] = min(self.slack.get(key, math.inf), late)
        for tr in self.load_queue[:4] + self.engine_queue + ([self.loading] if self.loading else []):
            if tr.sym.location < t:
                self.underruns += 1
                key = (tr.sym.carrier, tr.sym.index)
                self.slack[key] = min(self.slack.get(key, math.inf), tr.sym.location - t)

    def macro_limit(self, tr, count, cycle):
        busy = [self.engine_holds(tr.macros[lm], cycle) for lm in (0, 1)]
        if not any(busy):
            return count
        if tr.job.flavour == 'A':
            return 0
        sym = tr.sym
        j = tr.read_pos + np.arange(count)
        m = ((j - sym.half - sym.prefix) % sym.n - layout.SHIFT) % sym.n
        lm = tr.job.out_word(m)[0]
        bad = np.array([busy[v] for v in lm])
        return int(np.argmax(bad)) if bad.any() else count

    def start_engine(self, tr):
        # from here the words hold the transform's time samples; the macros
        # can take the next load, which stalls on each word until it is read
        sym = tr.sym
        m = np.arange(sym.n)
        lm, addr = tr.job.addr(tr.job.out_word(m))
        for v in (0, 1):
            mc = tr.macros[v]
            sel = lm == v
            self.occ_tid[mc, addr[sel]] = tr.tid
            self.occ_m[mc, addr[sel]] = m[sel]
            self.occupant[mc] = tr.tid
            self.occupant_top[mc] = int(m[sel].max())
            self.owner[mc] = None
        self.active.append(tr)

    def run(self):
        for t in range(-self.start_delay, self.end_time):
            self.step(t)
        return self

    def summary(self):
        first = [v for (c, s), v in self.slack.items() if s == 0]
        later = [v for (c, s), v in self.slack.items() if s > 0]
        loads = list(self.load_slack.values())
        util = self.engine_busy_cycles / ((self.end_time + self.start_delay) * CYCLES)
        return dict(start=min(first) if first else math.inf,
                    steady=min(later) if later else math.inf,
                    load=min(loads) if loads else math.inf,
                    underruns=self.underruns, engine=util)


def carrier(index, enable=1, count=1650, first=0, window=128, khz15=0):
    return dict(index=index, enable=enable, count=count, first=first, window=window, khz15=khz15)


def split(mode, big, small, khz15=0):
    """Two carriers an antenna, the same on both antennas, around DC."""
    return [carrier(0, count=big, first=-(big // 2) % 4096, khz15=khz15),
            carrier(1, count=small, first=big // 2 + 10, khz15=khz15),
            carrier(2, count=big, first=-(big // 2) % 4096, khz15=khz15),
            carrier(3, count=small, first=big // 2 + 10, khz15=khz15)]


def mix(pattern):
    cars = []
    for c, bit in enumerate(pattern):
        if bit == '1':
            cars.append(carrier(c, count=1650, first=2438 if c % 2 == 0 else 8, khz15=1))
        else:
            cars.append(carrier(c, count=824, first=1219 if c % 2 == 0 else 4))
    return cars


# (name, mode, carriers, supported)
CASES = [
    ('W 1650+1650 at +-25 MHz', 'W', [carrier(0, first=2438), carrier(1, first=8),
                                      carrier(2, first=2438), carrier(3, first=8)], True),
    ('W 1650+1650 around DC', 'W', split('W', 1650, 1650), True),
    ('W 1650+1650 straddling', 'W', [carrier(c, first=1000 + 37 * c) for c in range(4)], True),
    ('W 1650+1650 W=0', 'W', [carrier(c, first=2438 if c % 2 == 0 else 8, window=0) for c in range(4)], True),
    ('W 3300 one an antenna', 'W', [carrier(0, count=3300, first=4096 - 1650), carrier(1, enable=0),
                                    carrier(2, count=3300, first=4096 - 1650), carrier(3, enable=0)], True),
    ('W 1900+1400', 'W', split('W', 1900, 1400), True),
    ('W 2150+1150', 'W', split('W', 2150, 1150), True),
    ('W 2200+1100', 'W', split('W', 2200, 1100), False),
    ('W 2940+288 (90+10 MHz)', 'W', split('W', 2940, 288), False),
    ('N 15 kHz 1650+1650', 'N', [carrier(0, first=2438, khz15=1), carrier(1, first=8, khz15=1),
                                 carrier(2, first=2438, khz15=1), carrier(3, first=8, khz15=1)], True),
    ('N 15 kHz 3300 one an antenna', 'N', [carrier(0, count=3300, first=4096 - 1650, khz15=1),
                                           carrier(1, enable=0),
                                           carrier(2, count=3300, first=4096 - 1650, khz15=1),
                                           carrier(3, enable=0)], True),
    ('N 15 kHz 2100+1200', 'N', split('N', 2100, 1200, khz15=1), True),
    ('N 15 kHz 2200+1100', 'N', split('N', 2200, 1100, khz15=1), False),
    ('N 15 kHz 2940+288 (45+5 MHz)', 'N', split('N', 2940, 288, khz15=1), False),
    ('N 30 kHz 824+824', 'N', [carrier(0, count=824, first=1219), carrier(1, count=824, first=4),
                               carrier(2, count=824, first=1219), carrier(3, count=824, first=4)], True),
    ('N 30 kHz 1650 one an antenna', 'N', [carrier(0, count=1650, first=2048 - 825), carrier(1, enable=0),
                                           carrier(2, count=1650, first=2048 - 825), carrier(3, enable=0)],
     True),
    ('N mixed 15/15/30/30', 'N', mix('1100'), True),
    ('N mixed 15/30/15/30', 'N', mix('1010'), True),
    ('N mixed 15/30/30/15', 'N', mix('1001'), True),
    ('N mixed 30/15/15/30', 'N', mix('0110'), True),
    ('N mixed 30/30/15/15', 'N', mix('0011'), True),
]


# about 30 symbols of 4,096 points, so each run crosses two long-prefix symbols
PERIODS = {'W': 2.25, 'N': 4.25}


def run_case(args):
    name, mode, cars, supported, scale = args
    return name, supported, Model(mode, cars, periods=PERIODS[mode] * scale).run().summary()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', default=None)
    parser.add_argument('--scale', type=float, default=1.0, help='run length relative to the default')
    parser.add_argument('--jobs', type=int, default=3)
    args = parser.parse_args()
    todo = [(n, m, c, s, args.scale) for n, m, c, s in CASES if not args.case or args.case in n]
    with Pool(args.jobs) as pool:
        results = pool.map(run_case, todo)
    print(f"{'case':32s} {'start':>8s} {'steady':>8s} {'load':>8s} {'engine':>7s}  verdict")
    bad = 0
    for name, supported, s in results:
        ok = s['underruns'] == 0 and min(s['start'], s['steady']) > 0
        verdict = ('ok' if ok else 'FAIL') if supported else ('open, as expected' if not ok else 'fits')
        if supported and not ok:
            bad += 1
        print(f"{name:32s} {s['start']:8.1f} {s['steady']:8.1f} {s['load']:8.1f} {s['engine']:7.0%}  {verdict}")
    print(f'schedule model: {len(results) - bad} passed, {bad} failed')
    return 1 if bad else 0


if __name__ == '__main__':
    sys.exit(main())
