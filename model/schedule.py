"""Schedule model of the Bernau-DUC transform buffer.

A sample-level simulation of the loader, scheduler, engine, readout and drain
over the word-level occupancy of the four transform macros. It uses the address
maps of model/layout.py, so a load stalls on exactly the undrained words that
the RTL stalls on. `python3 model/schedule.py` runs the listed cases and prints
the margins; it fails when a supported case has no positive margin. With
--sweep it runs the placement sweep instead. Release 2.0's staging ring is the
default, and --release 1.1 runs release 1.1's direct load and its cases.
--pair-sharing runs the schedule planned for release 1.1's mend of the uneven
30 kHz splits of mode N, in which two 2,048-point symbols share each macro.
Release 1.1's RTL does not have it yet.
"""

import argparse
import itertools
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
SLOTS = 5                 # symbols in flight (loading, queued, running or read)
OPEN_SAMPLES = 3          # from one load's end to the opening of the next
WINDOW_GUARD = 4          # the readout writes at most to drain_time + 6140
UNITS = 8                 # macro halves under pair sharing, unit 2 macro + half

# staging ring of release 2.0
RING_BOUND = 2042         # words in the ring, beats asked for included
RING_WORDS = 2048         # the staging macro's words: a higher peak overwrites a word
ADMIT_DEPTH = 2           # admitted symbols waiting for their load
COPY_READS = 8            # ring reads a sample, two cycles being the bus's
PREFETCH = 4              # copy words read from the ring and not yet written
BUS_LATENCY = 2           # from the ask on smp_tick to the words in the ring

NUMEROLOGY = {
    # (mode, 15 kHz): (N, long prefix, normal prefix, symbols a half subframe)
    ('W', 0): (4096, 352, 288, 14),
    ('N', 1): (4096, 320, 288, 7),
    ('N', 0): (2048, 176, 144, 14),
}
HALF_SUBFRAME = {'W': 61440, 'N': 30720}


def engine_cycles(n, latency=layout.PASS_LATENCY):
    return 2 * n + 2 * latency + 1


def run_samples(n):
    # the engine run and its address pipeline start, in samples, rounded up
    return (engine_cycles(n) + 9) // 10 + 1


def later_than(a, b):
    return a > b


def tenth(j):
    # the scheduler's j / 10: 13 j / 128
    return (13 * j) >> 7


def latest(*values):
    return max(values)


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
        # load order: start time, then the larger count (bit 0 ignored), then the carrier index
        return (self.start, -(self.count // 2), self.carrier)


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
        self.slot_end = None
        self.readable = False
        self.position_macro = None
        # pair sharing: macro halves by lm, and whether the load joined the one before
        self.units = None
        self.followed = False
        # ring of release 2.0, in words
        self.words = 2 * (sym.count // 2)
        self.asked = 0
        self.arrived = 0
        self.fetched = 0


class Model:
    """Mirror of duc_sched: the same predictions, in whole samples, and the
    same order of events; each sample takes up to ten readout reads."""

    def __init__(self, mode, carriers, periods=1.25, horizon=HORIZON,
                 start_delay=START_DELAY, tail_limit=TAIL_LIMIT, release='2.0',
                 ring_bound=RING_BOUND, pair_sharing=False):
        self.mode = mode
        self.release = release
        # pair sharing applies in release 1.1 while every carrier sent is at 30 kHz in mode N
        self.sharing = pair_sharing and release == '1.1' and mode == 'N' and not any(
            car['khz15'] for car in carriers if car['enable'] and car['count'] >= 2)
        self.horizon = horizon
        self.start_delay = start_delay
        self.tail_limit = tail_limit
        self.ring_bound = ring_bound
        self.end_time = int(HALF_SUBFRAME[mode] * periods)
        syms = []
        for car in carriers:
            if car['enable'] and car['count'] >= 2:
                syms += symbols_for(mode, car, self.end_time + 8000)
        syms.sort(key=Symbol.key)
        self.transforms = [Transform(i, s) for i, s in enumerate(syms)]
        self.occ_tid = np.full((4, 2048), -1, dtype=np.int64)
        self.occ_m = np.zeros((4, 2048), dtype=np.int64)
        self.occupant = [None] * 4      # transform whose samples are in the macro
        self.occupant_top = [0] * 4     # its last time sample there
        self.owner = [None] * 4         # transform loading into, or queued on, the macro
        self.rotation = [0] * 4
        self.engine_tr = None
        self.engine_until = -10 ** 9
        self.engine_queue = []
        self.queue_end = -start_delay
        self.load_queue = list(self.transforms)
        self.loading = None
        self.next_open = -start_delay
        self.live = 0
        self.in_flight = []
        self.active = []
        self.slack = {}
        self.load_slack = {}
        self.underruns = 0
        self.engine_busy_samples = 0
        # ring
        self.waiting = []               # admitted, load not open
        self.bus_order = []             # admitted, beats left to ask for
        self.bus_beats = []             # (arrival, transform) of beats asked for
        self.ring_count = 0
        self.ring_peak = 0
        self.readout_reads = [0] * 4
        # pair sharing: owner, occupant and orientation of each macro half
        self.unit_owner = [None] * UNITS
        self.unit_occupant = [None] * UNITS
        self.unit_top = [0] * UNITS
        self.unit_rotation = [0] * UNITS
        self.previous_load = None

    # a word holds an unread sample of the macro's earlier transform
    def word_free(self, macro, addr):
        tid = self.occ_tid[macro, addr]
        if tid < 0:
            return True
        tr = self.transforms[tid]
        return tr.done_reading or tr.free_ptr > self.occ_m[macro, addr]

    def macro_clear(self, macro):
        return self.read_past(self.occupant[macro], self.occupant_top[macro])

    def read_past(self, tid, top):
        if tid is None:
            return True
        tr = self.transforms[tid]
        return tr.done_reading or tr.free_ptr > top

    # pair sharing: a 2,048-point symbol takes one half of each of two macros
    def unit_clear(self, unit):
        return self.read_past(self.unit_occupant[unit], self.unit_top[unit])

    def unit_term(self, tr, unit):
        """(rows start to free, all free) of tr's samples in a macro half."""
        sym = tr.sym
        lm = 0 if unit == tr.units[0] else 1
        low, top = (sym.n // 2, sym.n - 1) if lm == tr.tail_lm else (0, sym.n // 2 - 1)
        return self.span_times(tr, low, top)

    def predict_units(self, sym, now, times, pair):
        """(engine start, load end) of sym on the two halves of pair."""
        macros = {unit // 2 for unit in pair}
        begin = latest(times[pair[0]][0], times[pair[1]][0], now)
        load_end = begin + sym.count // 2

        # a run under way on either macro stalls the load, and a queued run
        # there waits for the load's end
        if self.engine_tr is not None and self.engine_until > begin and macros & set(self.engine_tr.macros):
            load_end += self.engine_until - begin
        engine_end = latest(now, self.engine_until)
        for queued in self.engine_queue:
            run = run_samples(queued.sym.n)
            begin_run = latest(engine_end, queued.slot_end - run)
            if macros & set(queued.macros) and begin_run < load_end:
                begin_run = load_end
            engine_end = begin_run + run
        return latest(load_end, times[pair[0]][1], times[pair[1]][1], engine_end), load_end

    def choose_units(self, sym, now):
        times = self.free_times(self.unit_owner, self.unit_occupant, self.unit_term, now)
        choices = [(a, b) for a in range(UNITS) for b in range(a + 1, UNITS) if a // 2 != b // 2]

        # A load joins the macros of the load before it when one of the two
        # lasts at most half an engine run and that load did not join another.
        # The short load then delays the other's run a little, and the two runs
        # give the engine work on those macros through the next wide load on
        # the other two.
        follow = False
        previous = self.previous_load
        if (previous is not None and not previous.followed
                and min(sym.count, previous.sym.count) // 2 <= run_samples(2048) // 2):
            free = [pair for pair in choices if {unit // 2 for unit in pair} == set(previous.macros)
                    and all(self.unit_owner[unit] is None for unit in pair)]
            if free:
                choices = free
                follow = True

        best = None
        for pair in choices:
            start, load_end = self.predict_units(sym, now, times, pair)
            if best is None or (start, load_end) < best[:2]:
                best = (start, load_end, pair)
        start, _, pair = best
        if times[pair[0]][1] > times[pair[1]][1]:
            pair = pair[::-1]
        return list(pair), start, follow

    def assign_units(self, tr, now):
        sym = tr.sym
        units, _, follow = self.choose_units(sym, now)
        if any(self.unit_owner[unit] is not None for unit in units):
            return False
        rot = [(self.unit_rotation[unit] + 5) % 10 for unit in units]
        half = [unit % 2 for unit in units]
        for unit, r in zip(units, rot):
            self.unit_rotation[unit] = r
            self.unit_owner[unit] = tr.tid
        swap = 1 ^ (layout.PASS_LATENCY & 1)
        tr.job = Job(sym.n, 'T', swap=swap, rotation=rot, half=half,
                     align=layout.alignment(sym.n, 'T', sym.first))
        tr.tail_lm = (layout.PASS_LATENCY & 1) ^ swap
        tr.macros = [unit // 2 for unit in units]
        tr.units = units
        tr.followed = follow
        self.previous_load = tr
        k = (sym.first + np.arange(sym.count)) % sym.n
        tr.bin_lm, tr.bin_addr = tr.job.addr(tr.job.bin_word(k))
        return True

    def engine_holds(self, macro, t):
        return t < self.engine_until and self.engine_tr is not None and macro in self.engine_tr.macros

    def span_times(self, tr, low, top):
        """(rows start to free, all free) of tr's samples low to top."""
        sym = tr.sym
        first = sym.free_base + low
        last = sym.free_base + top
        end = tr.slot_end
        return (latest(end + tenth(first), sym.location + first - OUTPUT_DEPTH),
                latest(end + tenth(last), sym.location + last - OUTPUT_DEPTH))

    def term(self, tr, macro):
        """(rows start to free, all free) of tr's samples in a macro."""
        sym = tr.sym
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
        return self.span_times(tr, low, top)

    def free_times(self, owners, occupants, term, now):
        """(rows start to free, all free) of each macro, or macro half."""
        times = []
        for place, tids in enumerate(zip(owners, occupants)):
            first, last = now, now
            for tid in tids:
                if tid is None:
                    continue
                f, l = term(self.transforms[tid], place)
                first, last = latest(first, f), latest(last, l)
            times.append((first, last))
        return times

    def choose_pair(self, sym, now):
        times = self.free_times(self.owner, self.occupant, self.term, now)
        best = None
        for a in range(4):
            for b in range(a + 1, 4):
                load_end = latest(times[a][0], times[b][0], now) + sym.count // 2
                start = latest(load_end, times[a][1], times[b][1])
                if best is None or (start, load_end) < best[:2]:
                    best = (start, load_end, a, b)
        start, _, a, b = best
        if times[a][1] > times[b][1]:
            a, b = b, a
        return [a, b], start

    def assign(self, tr, now):
        sym = tr.sym
        pair, best_start = self.choose_pair(sym, now)
        if any(self.owner[mc] is not None for mc in pair):
            return False
        flavour = 'T'
        if sym.n == 4096:
            # a transform that ends too early to write its whole span keeps
            # its tail in one macro; one that ends late spreads every row
            end = latest(self.queue_end, best_start) + run_samples(4096)
            slack = sym.location - end - OUTPUT_DEPTH + sym.span
            flavour = 'T' if slack > 0 else 'A'
        step = 5 if flavour == 'T' else 6
        rot = [(self.rotation[mc] + step) % 11 for mc in pair]
        for mc, r in zip(pair, rot):
            self.rotation[mc] = r
        if flavour == 'T':
            swap = 1 ^ (layout.PASS_LATENCY & 1)
            job = Job(sym.n, 'T', swap=swap, rotation=rot,
                      align=layout.alignment(sym.n, 'T', sym.first))
            tr.tail_lm = (layout.PASS_LATENCY & 1) ^ swap
        else:
            probe = Job(4096, 'A', swap=0)
            lm_first = int(probe.bin_word(np.array([sym.first % 4096]))[0][0])
            job = Job(4096, 'A', swap=lm_first, rotation=rot,
                      align=layout.alignment(4096, 'A', sym.first, swap=lm_first))
        tr.job = job
        tr.macros = list(pair)
        for mc in pair:
            self.owner[mc] = tr.tid
        k = (sym.first + np.arange(sym.count)) % sym.n
        tr.bin_lm, tr.bin_addr = job.addr(job.bin_word(k))
        if self.release != '1.1':
            tr.bin_lm = tr.bin_lm.tolist()
            tr.bin_addr = tr.bin_addr.tolist()
        return True

    def take_slot(self, tr, t):
        if tr.slot_end is None:
            tr.slot_end = t
            self.live += 1
            self.in_flight.append(tr)

    def finish_load(self, tr, t):
        tr.load_end = t + 1
        sym = tr.sym
        due = sym.location - PIPE_SAMPLES - run_samples(sym.n)
        self.load_slack[(sym.carrier, sym.index)] = due - tr.load_end
        tr.slot_end = latest(self.queue_end, t) + run_samples(sym.n)
        self.queue_end = tr.slot_end
        self.engine_queue.append(tr)
        self.loading = None
        self.next_open = t + OPEN_SAMPLES

    # release 1.1: the load opens on its slot and pair, then takes one beat a sample
    def load_direct(self, t):
        if self.loading is None and self.load_queue and t >= self.next_open and self.live < SLOTS:
            nxt = self.load_queue[0]
            if nxt.sym.start - t <= self.horizon:
                self.take_slot(nxt, t)
                if (self.assign_units if self.sharing else self.assign)(nxt, t):
                    self.loading = nxt
                    nxt.load_start = t
                    self.load_queue.pop(0)
        if self.loading is not None and t >= self.loading.load_start + 2:
            tr = self.loading
            ok = True
            for b in (tr.loaded, tr.loaded + 1):
                mc = tr.macros[int(tr.bin_lm[b])]
                if self.engine_holds(mc, t) or not self.word_free(mc, int(tr.bin_addr[b])):
                    ok = False
            if ok:
                tr.loaded += 2
                if tr.loaded >= tr.sym.count:
                    self.finish_load(tr, t)

    # release 2.0: admission, bus into the ring, load opening and copy
    def load_staged(self, t):
        while self.bus_beats and self.bus_beats[0][0] <= t:
            _, tr = self.bus_beats.pop(0)
            tr.arrived += 2
            self.ring_count += 2
        self.ring_peak = max(self.ring_peak, self.ring_count)

        while self.load_queue and len(self.waiting) < ADMIT_DEPTH:
            nxt = self.load_queue[0]
            if nxt.sym.start - t > self.horizon:
                break
            self.load_queue.pop(0)
            self.waiting.append(nxt)
            self.bus_order.append(nxt)

        if self.loading is None and self.waiting and t >= self.next_open and self.live < SLOTS:
            nxt = self.waiting[0]
            self.take_slot(nxt, t)
            if self.assign(nxt, t):
                self.loading = nxt
                nxt.load_start = t
                self.waiting.pop(0)

        # sc_ready: the words asked for so far and this beat must fit under the
        # bound, and the bus moves to the next symbol once the last beat of the
        # one before has arrived
        if self.bus_order and (not self.bus_beats or self.bus_beats[-1][1] is self.bus_order[0]):
            if self.ring_count + 2 * len(self.bus_beats) + 2 <= self.ring_bound:
                tr = self.bus_order[0]
                tr.asked += 1
                self.bus_beats.append((t + BUS_LATENCY, tr))
                if 2 * tr.asked >= tr.words:
                    self.bus_order.pop(0)

        tr = self.loading
        if tr is None or t < tr.load_start + 2:
            return
        # copy: bins in order, each once its word is in the ring and its
        # transform word is read out; the readout's reads of the last sample
        # keep their cycles on each macro
        in_ring = tr.arrived - tr.fetched
        reach = min(tr.fetched + min(COPY_READS, in_ring), tr.words)
        queued = tr.fetched - tr.loaded
        cycles = [CYCLES - reads for reads in self.readout_reads]
        written = 0
        while tr.loaded < reach and written < CYCLES:
            b = tr.loaded
            mc = tr.macros[tr.bin_lm[b]]
            if cycles[mc] <= 0 or self.engine_holds(mc, t) or not self.word_free(mc, tr.bin_addr[b]):
                break
            cycles[mc] -= 1
            written += 1
            tr.loaded += 1
        reads = min(COPY_READS, in_ring, PREFETCH - queued + written)
        tr.fetched += reads
        self.ring_count -= reads
        if tr.loaded >= tr.words:
            self.finish_load(tr, t)

    def step(self, t):
        # queue_end follows the drain once it is behind
        self.queue_end = latest(self.queue_end, t)
        if self.release == '1.1':
            self.load_direct(t)
        else:
            self.load_staged(t)
        # engine: in load order, once the earlier samples in both macros are read
        if self.engine_queue and t >= self.engine_until:
            if self.engine_tr is not None and not self.engine_tr.readable:
                self.engine_tr.readable = True
                self.active.append(self.engine_tr)
            tr = self.engine_queue[0]
            sym = tr.sym
            run = run_samples(sym.n)
            earliest = sym.location + sym.span - OUTPUT_DEPTH - self.tail_limit - run
            if self.sharing:
                # the engine also waits while a load writes either of its macros
                clear = all(self.unit_clear(unit) for unit in tr.units) and not (
                    self.loading is not None and set(self.loading.macros) & set(tr.macros))
            else:
                clear = all(self.macro_clear(mc) for mc in tr.macros)
            if t >= earliest and clear:
                tr.engine_start = t
                tr.engine_end = t + run
                tr.slot_end = t + run
                self.queue_end = latest(self.queue_end, t + run)
                self.engine_tr = tr
                self.engine_until = t + run
                self.engine_busy_samples += engine_cycles(sym.n) / CYCLES
                self.engine_queue.pop(0)
                self.start_engine(tr)
        if self.engine_tr is not None and t >= self.engine_until and not self.engine_tr.readable:
            self.engine_tr.readable = True
            self.active.append(self.engine_tr)
        # readout: one sample a core cycle but two cycles a sample left to the
        # loader, the oldest readable transform first
        capacity = CYCLES - 2
        used = 0
        macro_reads = [0] * 4
        for tr in list(self.active):
            sym = tr.sym
            limit = min(sym.span, t + OUTPUT_DEPTH - WINDOW_GUARD - sym.location)
            if tr.read_pos >= limit:
                continue
            avail = capacity - used
            if avail <= 0:
                break
            count = min(avail, limit - tr.read_pos)
            if self.sharing and self.engine_tr is not tr and t < self.engine_until:
                # the engine holds both its macros, so the readout of a symbol
                # in their other halves stops at its first sample there
                held = np.isin(tr.position_macro[tr.read_pos:tr.read_pos + count], self.engine_tr.macros)
                if held.any():
                    count = int(np.argmax(held))
                if count == 0:
                    continue
            when = t + used / CYCLES
            slack = sym.location + tr.read_pos - when - PIPE_SAMPLES
            key = (sym.carrier, sym.index)
            self.slack[key] = min(self.slack.get(key, math.inf), slack)
            if slack < 0:
                self.underruns += 1
            if tr.position_macro is not None and not self.sharing:
                for j in range(tr.read_pos, tr.read_pos + count):
                    macro_reads[tr.position_macro[j]] += 1
            tr.read_pos += count
            used += count
            tr.free_ptr = max(0, tr.read_pos - sym.free_base)
            if tr.read_pos >= sym.span:
                tr.done_reading = True
                self.active.remove(tr)
                self.in_flight.remove(tr)
                self.live -= 1
                for mc in range(4):
                    if self.occupant[mc] == tr.tid:
                        self.occupant[mc] = None
                for unit in range(UNITS):
                    if self.unit_occupant[unit] == tr.tid:
                        self.unit_occupant[unit] = None
        self.readout_reads = macro_reads
        # drain: a sample that is due and unwritten is an underrun
        for tr in self.in_flight:
            sym = tr.sym
            late = sym.location + tr.read_pos - t
            if late < 0:
                self.underruns += 1
                key = (sym.carrier, sym.index)
                self.slack[key] = min(self.slack.get(key, math.inf), late)
        for tr in itertools.islice(itertools.chain(self.waiting, self.load_queue), 4):
            if tr.sym.location < t:
                self.underruns += 1
                key = (tr.sym.carrier, tr.sym.index)
                self.slack[key] = min(self.slack.get(key, math.inf), tr.sym.location - t)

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
            if self.sharing:
                unit = tr.units[v]
                self.unit_owner[unit] = None
                self.unit_occupant[unit] = tr.tid
                self.unit_top[unit] = self.occupant_top[mc]
        if self.sharing:
            sample = (np.arange(sym.span) - sym.free_base) % sym.n
            tr.position_macro = np.array(tr.macros)[lm[sample]]
        elif self.release != '1.1':
            sample = (np.arange(sym.span) - sym.free_base) % sym.n
            tr.position_macro = np.array(tr.macros)[lm[sample]].tolist()

    def run(self):
        for t in range(-self.start_delay, self.end_time):
            self.step(t)
        return self

    def summary(self):
        first = [v for (c, s), v in self.slack.items() if s == 0]
        later = [v for (c, s), v in self.slack.items() if s > 0]
        loads = list(self.load_slack.values())
        util = self.engine_busy_samples / (self.end_time + self.start_delay)
        return dict(start=min(first) if first else math.inf,
                    steady=min(later) if later else math.inf,
                    load=min(loads) if loads else math.inf,
                    underruns=self.underruns, engine=util,
                    ring_peak=self.ring_peak)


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


# (name, mode, carriers, supported). Around DC the second carrier of every split crosses bin N/2,
# so the splits above 1,800 + 1,500 are supported only off it, on bins 2,816 to 819 and 830 to 2,029.
CASES = [
    ('W 1650+1650 at +-25 MHz', 'W', [carrier(0, first=2438), carrier(1, first=8),
                                      carrier(2, first=2438), carrier(3, first=8)], True),
    ('W 1650+1650 around DC', 'W', split('W', 1650, 1650), True),
    ('W 1650+1650 straddling', 'W', [carrier(c, first=1000 + 37 * c) for c in range(4)], True),
    ('W 1650+1650 W=0', 'W', [carrier(c, first=2438 if c % 2 == 0 else 8, window=0) for c in range(4)], True),
    ('W 3300 one an antenna', 'W', [carrier(0, count=3300, first=4096 - 1650), carrier(1, enable=0),
                                    carrier(2, count=3300, first=4096 - 1650), carrier(3, enable=0)], True),
    ('W 1800+1500', 'W', split('W', 1800, 1500), True),
    ('W 1500+1800', 'W', split('W', 1500, 1800), True),
    ('W 1850+1450', 'W', split('W', 1850, 1450), False),
    ('W 1950+1350', 'W', split('W', 1950, 1350), False),
    ('W 2050+1250', 'W', split('W', 2050, 1250), False),
    ('W 2100+1200', 'W', split('W', 2100, 1200), False),
    ('W 1200+2100', 'W', split('W', 1200, 2100), False),
    ('W 2100+1200 off N/2', 'W', [carrier(c, count=count, first=first)
        for c, (count, first) in enumerate(((2100, 2816), (1200, 830)) * 2)], True),
    ('W 1200+2100 off N/2', 'W', [carrier(c, count=count, first=first)
        for c, (count, first) in enumerate(((1200, 830), (2100, 2816)) * 2)], True),
    ('W 2150+1150', 'W', split('W', 2150, 1150), False),
    ('W 2940+288 (90+10 MHz)', 'W', split('W', 2940, 288), False),
    ('N 15 kHz 1650+1650', 'N', [carrier(0, first=2438, khz15=1), carrier(1, first=8, khz15=1),
                                 carrier(2, first=2438, khz15=1), carrier(3, first=8, khz15=1)], True),
    ('N 15 kHz 3300 one an antenna', 'N', [carrier(0, count=3300, first=4096 - 1650, khz15=1),
                                           carrier(1, enable=0),
                                           carrier(2, count=3300, first=4096 - 1650, khz15=1),
                                           carrier(3, enable=0)], True),
    ('N 15 kHz 1800+1500', 'N', split('N', 1800, 1500, khz15=1), True),
    ('N 15 kHz 1850+1450', 'N', split('N', 1850, 1450, khz15=1), False),
    ('N 15 kHz 1950+1350', 'N', split('N', 1950, 1350, khz15=1), False),
    ('N 15 kHz 2050+1250', 'N', split('N', 2050, 1250, khz15=1), False),
    ('N 15 kHz 2100+1200', 'N', split('N', 2100, 1200, khz15=1), False),
    ('N 15 kHz 1200+2100', 'N', split('N', 1200, 2100, khz15=1), False),
    ('N 15 kHz 2100+1200 off N/2', 'N', [carrier(c, count=count, first=first, khz15=1)
        for c, (count, first) in enumerate(((2100, 2816), (1200, 830)) * 2)], True),
    ('N 15 kHz 1200+2100 off N/2', 'N', [carrier(c, count=count, first=first, khz15=1)
        for c, (count, first) in enumerate(((1200, 830), (2100, 2816)) * 2)], True),
    ('N 15 kHz 2150+1150', 'N', split('N', 2150, 1150, khz15=1), False),
    ('N 15 kHz 2940+288 (45+5 MHz)', 'N', split('N', 2940, 288, khz15=1), False),
    ('N 30 kHz 824+824', 'N', [carrier(0, count=824, first=1219), carrier(1, count=824, first=4),
                               carrier(2, count=824, first=1219), carrier(3, count=824, first=4)], True),
    ('N 30 kHz 1650 one an antenna', 'N', [carrier(0, count=1650, first=2048 - 825), carrier(1, enable=0),
                                           carrier(2, count=1650, first=2048 - 825), carrier(3, enable=0)],
     True),
    ('N mixed 15/15/30/30', 'N', mix('1100'), True),
    ('N mixed 30/15/15/30', 'N', mix('0110'), True),
    ('N mixed 30/30/15/15', 'N', mix('0011'), True),
    ('N mixed 15/30/15/30', 'N', mix('1010'), True),
    ('N mixed 15/30/30/15', 'N', mix('1001'), True),
]

# Release 1.1 with pair sharing: the case table and the uneven 30 kHz splits
# of mode N, around DC unless a first bin is given
CASES_SHARED = CASES + [
    ('N 30 kHz 1600+48 F 1248, 810', 'N', [carrier(c, count=count, first=first)
        for c, (count, first) in enumerate(((1600, 1248), (48, 810)) * 2)], True),
]
for big, small in ((1648, 2), (1600, 48), (1536, 114), (1428, 132), (1400, 250), (1272, 288),
                   (1200, 450), (1170, 480), (1160, 490), (1104, 456)):
    CASES_SHARED.append((f'N 30 kHz {big}+{small}', 'N', split('N', big, small), True))

# about 30 symbols of 4,096 points, so each run crosses two long-prefix symbols
PERIODS = {'W': 2.25, 'N': 4.25}


def antennas(first, second, khz15=(0, 0)):
    """Carriers 0 and 1 from the first (larger, smaller) split, 2 and 3 from
    the second, each split around DC at its own spacing."""
    cars = []
    for antenna, (big, small) in enumerate((first, second)):
        cars.append(carrier(2 * antenna, count=big, first=-(big // 2) % 4096, khz15=khz15[antenna]))
        cars.append(carrier(2 * antenna + 1, enable=int(small > 0), count=small, first=big // 2 + 10,
                            khz15=khz15[antenna]))
    return cars


def mixed(wide, narrow, swap_second=False):
    """Mode N, a 15 kHz carrier of `wide` bins from the band's lower edge and
    a 30 kHz carrier of `narrow` bins 10 bins (15 kHz) above it, on both antennas."""
    low = -1650
    first15 = low % 4096
    first30 = ((low + wide + 11) // 2) % 2048
    cars = []
    for antenna in (0, 1):
        pair = [carrier(0, count=wide, first=first15, khz15=1), carrier(0, count=narrow, first=first30)]
        if swap_second and antenna:
            pair.reverse()
        for offset, car in enumerate(pair):
            car['index'] = 2 * antenna + offset
            cars.append(car)
    return cars


# Release 2.0: every case of release 1.1, the 45 + 5 MHz form at 30 kHz, the
# split sweep, antennas loaded differently and mixed spacings. All must pass.
SPLIT_STEP = 100

CASES_STAGED = [(name, mode, cars, True) for name, mode, cars, _ in CASES]
CASES_STAGED.append(('N 30 kHz 1470+144 (45+5 MHz)', 'N', split('N', 1470, 144), True))
for mode, khz15, widest, label in (('W', 0, 3300, 'W'), ('N', 1, 3300, 'N 15 kHz'), ('N', 0, 1650, 'N 30 kHz')):
    step = SPLIT_STEP * widest // 3300
    for big in range(widest, widest // 2, -step):
        cars = antennas((big, widest - big), (big, widest - big), (khz15, khz15))
        CASES_STAGED.append((f'{label} {big}+{widest - big}', mode, cars, True))
for mode, khz15, label in (('W', 0, 'W'), ('N', 1, 'N 15 kHz')):
    for first, second in (((2940, 288), (3300, 0)), ((2940, 288), (1650, 1650)), ((3300, 0), (1650, 1650)),
                          ((2150, 1150), (3300, 0)), ((2150, 1150), (1650, 1650)), ((2940, 288), (2150, 1150)),
                          ((2940, 288), (1800, 1500))):
        name = f'{label} ' + ', '.join(f'{a}+{b}' if b else f'{a}' for a, b in (first, second))
        CASES_STAGED.append((name, mode, antennas(first, second, (khz15, khz15)), True))
CASES_STAGED += [
    ('N 30 kHz 1470+144, 1650', 'N', antennas((1470, 144), (1650, 0)), True),
    ('N 30 kHz 1470+144, 824+824', 'N', antennas((1470, 144), (824, 824)), True),
    ('N 3300 at 15, 1650 at 30 kHz', 'N', antennas((3300, 0), (1650, 0), (1, 0)), True),
    ('N 2940+288 at 15, 1470+144 at 30', 'N', antennas((2940, 288), (1470, 144), (1, 0)), True),
    ('N 3300 at 15, 1470+144 at 30', 'N', antennas((3300, 0), (1470, 144), (1, 0)), True),
    ('N 1470+144 at 30, 2940+288 at 15', 'N', antennas((1470, 144), (2940, 288), (0, 1)), True),
]
for wide in range(3000, 0, -300):
    narrow = 2 * ((3300 - wide - 10) // 4)
    CASES_STAGED.append((f'N {wide} at 15 + {narrow} at 30', 'N', mixed(wide, narrow), True))
CASES_STAGED.append(('N 2940 at 15 + 174 at 30, swapped', 'N', mixed(2940, 174, swap_second=True), True))
CASES_STAGED.append(('N 300 at 15 + 1494 at 30, swapped', 'N', mixed(300, 1494, swap_second=True), True))


# NR carriers (the requirements: 100 MHz in mode W, up to 50 MHz in mode N,
# two carriers an antenna). Each carrier has the subcarriers of the maximum
# transmission bandwidth configuration, 12 a resource block, from 3GPP TS
# 38.104 (NR base station radio transmission and reception), Table 5.3.2-1,
# N_RB by subcarrier spacing and channel bandwidth.
NR_RB = {
    15: {5: 25, 10: 52, 15: 79, 20: 106, 25: 133, 30: 160, 35: 188, 40: 216, 45: 242, 50: 270},
    30: {5: 11, 10: 24, 15: 38, 20: 51, 25: 65, 30: 78, 35: 92, 40: 106, 45: 119, 50: 133,
         60: 162, 70: 189, 80: 217, 90: 245, 100: 273},
}
NR_TOTAL = {'W': 100, 'N': 50}
NR_GAP = 10               # grid bins between an antenna's two carriers


def nr_count(khz, mhz):
    return 12 * NR_RB[khz][mhz]


def nr_configs(mode):
    """Every configuration of one antenna: (first carrier, second carrier or None),
    each carrier (kHz, MHz), in both carrier orders. Mode W: 30 kHz carriers of 5 to
    90 MHz summing to at most 100 MHz, and 100 MHz alone. Mode N: 15 and 30 kHz
    carriers in any mix summing to at most 50 MHz, and 50 MHz alone at each spacing."""
    total = NR_TOTAL[mode]
    spacings = (30,) if mode == 'W' else (15, 30)
    widths = [(k, m) for k in spacings for m in NR_RB[k] if m <= total - 5]
    alone = [((k, total), None) for k in spacings]
    return alone + [(a, b) for a in widths for b in widths if a[1] + b[1] <= total]


def nr_name(mode, config):
    def one(c):
        return f'{c[1]}' if mode == 'W' else f'{c[1]}@{c[0]}'
    return ' + '.join(one(c) for c in config if c is not None)


def nr_grid(mode, config):
    """(bin spacing in kHz, bins in the band) of the placement grid: 15 kHz in
    mode N where a 15 kHz carrier is present, the 30 kHz bins otherwise."""
    if mode == 'W':
        return 30, 4096
    if any(c is not None and c[0] == 15 for c in config):
        return 15, 4096
    return 30, 2048


def nr_span(mode, config):
    unit, _ = nr_grid(mode, config)
    cars = [c for c in config if c is not None]
    return sum(nr_count(*c) * (c[0] // unit) for c in cars) + NR_GAP * (len(cars) - 1)


def nr_antenna(mode, config, lower, antenna):
    """Carriers 2 antenna and 2 antenna + 1: the first from grid bin `lower` up,
    the second NR_GAP grid bins above it (a 30 kHz carrier on a 15 kHz grid
    starts on the next even bin)."""
    unit, _ = nr_grid(mode, config)
    cars = []
    pos = lower
    for offset, c in enumerate(config):
        index = 2 * antenna + offset
        if c is None:
            cars.append(carrier(index, enable=0))
            continue
        khz, mhz = c
        ratio = khz // unit
        n = 4096 if mode == 'W' or khz == 15 else 2048
        start = -(-pos // ratio)
        count = nr_count(khz, mhz)
        cars.append(carrier(index, count=count, first=start % n, khz15=int(mode == 'N' and khz == 15)))
        pos = (start + count) * ratio + NR_GAP
    return cars


def nr_case(mode, first, second=None, lower=None):
    """Both antennas, the second with its own configuration if given; around DC
    unless `lower` gives the first grid bin."""
    cars = []
    for antenna, config in enumerate((first, second or first)):
        _, size = nr_grid(mode, config)
        at = (-(nr_span(mode, config) // 2)) % size if lower is None else lower
        cars += nr_antenna(mode, config, at, antenna)
    return cars


def nr_widest(mode):
    return [c for c in nr_configs(mode) if sum(x[1] for x in c if x is not None) == NR_TOTAL[mode]]


# the widest configurations of mode N that antenna 1 takes beside each of antenna 0's
NR_SECOND_N = [((15, 50), None), ((30, 50), None), ((15, 45), (30, 5)), ((30, 5), (15, 45)),
               ((30, 45), (15, 5)), ((15, 25), (30, 25))]

CASES_NR = []
for mode in ('W', 'N'):
    for config in nr_configs(mode):
        CASES_NR.append((f'{mode} NR {nr_name(mode, config)}', mode, nr_case(mode, config), True))
for first in nr_widest('W'):
    for second in nr_widest('W'):
        if second != first:
            CASES_NR.append((f'W NR {nr_name("W", first)}, {nr_name("W", second)}', 'W',
                             nr_case('W', first, second), True))
for first in nr_widest('N'):
    for second in NR_SECOND_N:
        if second != first:
            CASES_NR.append((f'N NR {nr_name("N", first)}, {nr_name("N", second)}', 'N',
                             nr_case('N', first, second), True))
CASES_STAGED += CASES_NR

# Placement sweep. Each split is a pair of neighbouring carriers, SWEEP_GAP
# bins apart and the same on both antennas, with its first bin in steps of
# SWEEP_STEP. A split whose larger carrier has at most ANY_PLACEMENT
# subcarriers must fit everywhere, a wider one only where neither carrier
# crosses bin N/2. Its placements across N/2 are run only where the flag is
# set, and their misses are reported without failing.
SWEEP_STEP = 64
SWEEP_GAP = 10
ANY_PLACEMENT = 1800
SWEEP = [
    # (mode, 15 kHz, larger, smaller, run the placements across N/2)
    ('W', 0, 1650, 1650, True),
    ('W', 0, 1800, 1500, True),
    ('W', 0, 1850, 1450, False),
    ('W', 0, 1950, 1350, False),
    ('W', 0, 2050, 1250, False),
    ('W', 0, 2100, 1200, True),
    ('N', 1, 1650, 1650, True),
    ('N', 1, 1800, 1500, True),
    ('N', 1, 1850, 1450, False),
    ('N', 1, 1950, 1350, False),
    ('N', 1, 2050, 1250, False),
    ('N', 1, 2100, 1200, True),
    ('N', 0, 824, 824, True),
]

# Pair sharing changes only the 30 kHz splits of mode N, which run at every placement.
SWEEP_SHARED = [('N', 0, big, small, True)
                for big, small in ((1650, 0), (1648, 2), (1600, 48), (1550, 100), (1536, 114), (1500, 150),
                                   (1428, 132), (1400, 250), (1300, 350), (1272, 288), (1222, 428),
                                   (1220, 430), (1200, 450), (1104, 456), (1000, 650), (826, 824))]

# Release 2.0 supports every placement, so every split runs at all of them.
SWEEP_STAGED = [(mode, khz15, big, small, True)
                for mode, khz15 in (('W', 0), ('N', 1))
                for big, small in ((3300, 0), (3200, 100), (3100, 200), (2940, 288), (2700, 600),
                                   (2400, 900), (2150, 1150), (1800, 1500), (1650, 1650))]
SWEEP_STAGED += [('N', 0, big, small, True)
                 for big, small in ((1650, 0), (1550, 100), (1470, 144), (1350, 300), (1200, 450),
                                    (1074, 576), (900, 750), (824, 824))]


def crosses_half(first, count, n):
    # the carrier holds bins on both sides of the boundary between N/2 - 1 and N/2
    return 0 < (n // 2 - first) % n < count


def placements(mode, khz15, big, small):
    n = NUMEROLOGY[(mode, khz15 if mode == 'N' else 0)][0]
    for first in range(0, n, SWEEP_STEP):
        second = (first + big + SWEEP_GAP) % n
        across = crosses_half(first, big, n) or (small > 0 and crosses_half(second, small, n))
        cars = [carrier(0, count=big, first=first, khz15=khz15),
                carrier(1, enable=int(small > 0), count=small, first=second, khz15=khz15),
                carrier(2, count=big, first=first, khz15=khz15),
                carrier(3, enable=int(small > 0), count=small, first=second, khz15=khz15)]
        yield first, across, cars


def bins(firsts):
    if len(firsts) <= 8:
        return str(firsts)
    return f'{firsts[0]} to {firsts[-1]} ({len(firsts)} placements)'


def run_case(args):
    name, mode, cars, scale, options = args
    model = Model(mode, cars, periods=PERIODS[mode] * scale, **options)
    return name, model.run().summary()


def passes(r, staged):
    ok = r['underruns'] == 0 and min(r['start'], r['steady']) > 0
    if staged:
        ok = ok and r['load'] > 0 and r['ring_peak'] <= RING_WORDS
    return ok


def failure(r):
    reasons = []
    if r['underruns'] or min(r['start'], r['steady'], r['load']) <= 0:
        reasons.append('margin')
    if r['ring_peak'] > RING_WORDS:
        reasons.append('ring overwritten')
    return 'FAIL (' + ', '.join(reasons) + ')'


def run_all(todo, jobs):
    with Pool(jobs) as pool:
        return dict(pool.imap_unordered(run_case, todo, chunksize=1))


def sweep(jobs, scale, options):
    staged = options['release'] != '1.1'
    splits = SWEEP_STAGED if staged else (SWEEP_SHARED if options.get('pair_sharing') else SWEEP)
    todo = []
    for mode, khz15, big, small, run_across in splits:
        for first, across, cars in placements(mode, khz15, big, small):
            if run_across or not across:
                todo.append(((mode, khz15, big, small, first, across), mode, cars, scale, options))
    results = run_all(todo, jobs).items()
    print(f'placement sweep, first bin in steps of {SWEEP_STEP}, carriers {SWEEP_GAP} bins apart')
    if staged:
        print(f"{'split':24s} {'inside':>7s} {'across':>7s} {'least':>7s} {'where':>6s} {'ring':>6s}  verdict")
    else:
        print(f"{'split':24s} {'inside':>7s} {'across':>7s} {'least':>7s}  verdict")
    bad = 0
    for mode, khz15, big, small, _ in splits:
        rows = [(key, r) for key, r in results if key[:4] == (mode, khz15, big, small)]
        rows.sort()
        least = math.inf
        where = None
        peak = 0
        missed = []
        failed = []
        for key, r in rows:
            margin = min(r['start'], r['steady'])
            ok = passes(r, staged)
            supported = staged or big <= ANY_PLACEMENT or not key[5]
            peak = max(peak, r['ring_peak'])
            if supported:
                if margin < least:
                    least, where = margin, key[4]
                if not ok:
                    failed.append(key[4])
            elif not ok:
                missed.append(key[4])
        inside = sum(1 for key, _ in rows if not key[5])
        spacing = '15 kHz ' if mode == 'N' and khz15 else ('30 kHz ' if mode == 'N' else '')
        name = f'{mode} {spacing}{big}+{small}'
        verdict = 'ok' if not failed else f'FAIL at first bin {bins(failed)}'
        if missed:
            verdict += f', open across N/2 at first bin {bins(missed)}'
        bad += len(failed)
        if staged:
            print(f'{name:24s} {inside:7d} {len(rows) - inside:7d} {least:7.1f} {where:6d} {peak:6d}  {verdict}')
        else:
            print(f'{name:24s} {inside:7d} {len(rows) - inside:7d} {least:7.1f}  {verdict}')
    print()
    print(f'placement sweep: {len(todo)} placements, {bad} supported ones missed')
    return 1 if bad else 0


def nr_sweep(jobs, scale, options):
    """Every NR configuration at every placement of the sweep, both antennas
    alike: the first carrier's lowest bin in steps of SWEEP_STEP grid bins."""
    todo = []
    for mode in ('W', 'N'):
        for config in nr_configs(mode):
            _, size = nr_grid(mode, config)
            name = f'{mode} NR {nr_name(mode, config)}'
            for lower in range(0, size, SWEEP_STEP):
                cars = nr_case(mode, config, lower=lower)
                todo.append(((name, lower), mode, cars, scale, options))
    results = run_all(todo, jobs)
    print(f'NR configurations, first bin in steps of {SWEEP_STEP}, carriers {NR_GAP} bins apart')
    print(f"{'configuration':36s} {'runs':>5s} {'least':>7s} {'where':>6s} {'ring':>6s}  verdict")
    bad = 0
    least_by_mode = {}
    names = []
    for (name, _), *_ in todo:
        if name not in names:
            names.append(name)
    for name in names:
        rows = sorted((key[1], r) for key, r in results.items() if key[0] == name)
        least, where, peak, failed = math.inf, None, 0, []
        for lower, r in rows:
            margin = min(r['start'], r['steady'])
            if margin < least:
                least, where = margin, lower
            peak = max(peak, r['ring_peak'])
            if not passes(r, True):
                failed.append(lower)
        mode = name.split()[0]
        if least < least_by_mode.get(mode, (math.inf,))[0]:
            least_by_mode[mode] = (least, name, where)
        verdict = 'ok' if not failed else f'FAIL at first bin {bins(failed)}'
        bad += len(failed)
        print(f'{name:36s} {len(rows):5d} {least:7.1f} {where:6d} {peak:6d}  {verdict}')
    print()
    for mode, (least, name, where) in sorted(least_by_mode.items()):
        print(f'least margin in mode {mode}: {least:.1f} samples, {name} at first bin {where}')
    print(f'NR sweep: {len(todo)} runs, {bad} missed')
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', default=None)
    parser.add_argument('--scale', type=float, default=1.0, help='run length relative to the default')
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--sweep', action='store_true', help='run the placement sweep instead of the cases')
    parser.add_argument('--sweep-nr', action='store_true', help='run every NR configuration at every placement')
    parser.add_argument('--release', choices=('1.1', '2.0'), default='2.0')
    parser.add_argument('--ring-bound', type=int, default=RING_BOUND)
    parser.add_argument('--horizon', type=int, default=HORIZON)
    parser.add_argument('--pair-sharing', action='store_true',
                        help="release 1.1's planned pair sharing, two 2,048-point symbols on each macro")
    args = parser.parse_args()
    if args.pair_sharing and args.release != '1.1':
        parser.error('--pair-sharing needs --release 1.1')
    options = dict(release=args.release, ring_bound=args.ring_bound, horizon=args.horizon)
    if args.pair_sharing:
        options['pair_sharing'] = True
    if args.sweep:
        return sweep(args.jobs, args.scale, options)
    if args.sweep_nr:
        return nr_sweep(args.jobs, args.scale, options)
    staged = args.release != '1.1'
    table = CASES_STAGED if staged else (CASES_SHARED if args.pair_sharing else CASES)
    cases = [c for c in table if not args.case or args.case in c[0]]
    todo = [(name, mode, cars, args.scale, options) for name, mode, cars, _ in cases]
    results = run_all(todo, args.jobs)
    bad = 0
    print('load order by start time, ties to the larger count, then the lower carrier index')
    if args.pair_sharing:
        print('pair sharing (planned, not in the RTL): two 2,048-point symbols on each macro while every carrier is at 30 kHz in mode N')
    if staged:
        print(f'staging ring: bound {args.ring_bound} words; a peak over the store\'s {RING_WORDS} words '
              'overwrites a word and fails')
        print(f"{'case':36s} {'start':>8s} {'steady':>8s} {'load':>8s} {'engine':>7s} {'ring':>6s}  verdict")
    else:
        print(f"{'case':32s} {'start':>8s} {'steady':>8s} {'load':>8s} {'engine':>7s}  verdict")
    for name, _, _, supported in cases:
        s = results[name]
        ok = passes(s, staged)
        verdict = ('ok' if ok else failure(s)) if supported else ('fits' if ok else 'open')
        if supported and not ok:
            bad += 1
        if staged:
            print(f"{name:36s} {s['start']:8.1f} {s['steady']:8.1f} {s['load']:8.1f} {s['engine']:7.0%} "
                  f"{s['ring_peak']:6d}  {verdict}")
        else:
            print(f"{name:32s} {s['start']:8.1f} {s['steady']:8.1f} {s['load']:8.1f} {s['engine']:7.0%}  {verdict}")
    print()
    print(f'schedule model: {len(todo) - bad} passed, {bad} failed')
    return 1 if bad else 0


if __name__ == '__main__':
    sys.exit(main())
