"""Transform buffer address maps of Bernau-DUC.

Every map takes logical indices of one transform (bin k, column-pass element z,
time sample m, or a pass position) and returns the logical macro (0 or 1 of the
transform's pair) and the physical word address. The RTL in duc_pkg.sv computes
the same functions. `python3 model/layout.py` checks them cycle by cycle against
the engine's read and write order.
"""

import sys

import numpy as np

PASS_LATENCY = 84
SHIFT = 64


def bitrev(value, bits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def rotl(value, amount, width):
    value = np.asarray(value, dtype=np.int64)
    amount = amount % width
    mask = (1 << width) - 1
    return ((value << amount) | (value >> (width - amount))) & mask


def rotr(value, amount, width):
    return rotl(value, (width - amount % width) % width, width)


class Job:
    """One transform's layout: size, flavour, alignment and orientation.

    flavour 'T' keeps the second half of the time samples (m >= N/2) in one
    macro, so a symbol's tail sits in one macro. Flavour 'A' spreads every
    64-sample row over both macros, so a readout frees both at once.
    """

    def __init__(self, n, flavour='T', swap=0, align=(0, 0), rotation=(0, 0),
                 half=None, latency=PASS_LATENCY, shift=SHIFT):
        assert n in (4096, 2048)
        assert flavour in ('T', 'A')
        assert flavour == 'T' or n == 4096
        assert latency >= 64
        self.n = n
        self.n1 = n // 64
        self.hb = 6 if n == 4096 else 5
        self.flavour = flavour
        self.swap = swap
        self.align = tuple(align)
        self.rotation = tuple(rotation)
        # macro half (bit 10) of each logical macro under pair sharing, 2,048 points only
        self.half = tuple(half) if half is not None else None
        self.latency = latency
        self.shift = shift
        self.raw_bits = 11 if n == 4096 else 10
        lam, delta = divmod(latency, 64)
        self.lam = lam
        self.delta = delta
        # flavour A column offset of each logical macro
        self.offset = []
        for lm in range(2):
            top = 1 ^ lm ^ swap ^ (shift & 1)
            self.offset.append(((top + 1 - lam - shift) // 2) % 32)

    # physical address of a raw address in logical macro lm
    def physical(self, lm, raw):
        lm = np.asarray(lm, dtype=np.int64)
        raw = np.asarray(raw, dtype=np.int64)
        out = np.empty_like(raw)
        if self.n == 2048 and self.half is not None:
            # pair sharing: bit 10 is the macro half, and the 10-bit raw
            # address turns inside it, so two symbols share a macro
            for index in range(2):
                sel = lm == index
                out[sel] = (self.half[index] << 10) | rotl(raw[sel], self.rotation[index], 10)
            return out
        if self.n == 2048:
            # 2,048 points: the 10-bit raw address keeps bit 5 of the
            # 11-bit address clear, so loads trail the same way as at 4,096
            raw = ((raw >> 5) << 6) | (raw & 31)
        for index in range(2):
            sel = lm == index
            out[sel] = rotl(raw[sel], self.rotation[index], 11)
        return out

    # flavour T: physical index phi -> (lm, raw)
    def _phi(self, phi):
        phi = np.asarray(phi, dtype=np.int64)
        hb = self.hb
        lm = ((phi >> hb) & 1) ^ self.swap
        raw = ((phi >> (hb + 1)) << hb) | (phi & (self.n1 - 1))
        return lm, raw

    def _column_g(self, lm, x):
        lm = np.asarray(lm, dtype=np.int64)
        off = np.where(lm == 0, self.offset[0], self.offset[1])
        start = np.where(lm == 0, self.align[0], self.align[1])
        return (bitrev((x - off) & 31, 5) - start) & 31

    # flavour A: output position -> (lm, raw)
    def _word_a(self, position):
        position = np.asarray(position, dtype=np.int64) % self.n
        b = position >> 6
        i = position & 63
        a = bitrev(i, 6)
        f = ((i + self.delta) >= 64).astype(np.int64)
        lm = (((position + self.latency) >> 6) & 1) ^ self.swap
        column = ((b + f) >> 1) & 31
        raw = (a << 5) | self._column_g(lm, column)
        return lm, raw

    # index decompositions
    def read0_position(self, k):
        k = np.asarray(k, dtype=np.int64)
        return self.n1 * (k & 63) + (k >> 6)

    def write0_position(self, z):
        z = np.asarray(z, dtype=np.int64)
        c = z & 63
        b = z >> 6
        return self.n1 * c + bitrev((b + self.shift) % self.n1, self.hb)

    def read1_position(self, z):
        z = np.asarray(z, dtype=np.int64)
        return 64 * (z >> 6) + (z & 63)

    def write1_position(self, m):
        m = np.asarray(m, dtype=np.int64)
        a = m >> self.hb
        b = m & (self.n1 - 1)
        return 64 * b + bitrev(a, 6)

    # element -> (lm, raw)
    def bin_word(self, k):
        if self.flavour == 'T':
            r = self.read0_position(k)
            e = (r + self.n1 - self.latency) % self.n
            lo = (e - self.align[0]) & (self.n1 - 1)
            phi = (e & ~(self.n1 - 1)) | lo
            return self._phi(phi)
        r = self.read0_position(k)
        p = (r - self.latency + 32) % self.n
        return self._z_word_a_position(p)

    def _z_word_a_position(self, p):
        # pass-0 write position p -> the word of its element z
        p = np.asarray(p, dtype=np.int64)
        c = p >> 6
        i = p & 63
        b = (bitrev(i, 6) - self.shift) % 64
        q = 64 * b + c
        return self._word_a(q - self.latency + 64)

    def z_word(self, z):
        z = np.asarray(z, dtype=np.int64)
        if self.flavour == 'T':
            return self._phi(self.n1 * (z & 63) + (z >> 6))
        return self._word_a(self.read1_position(z) - self.latency + 64)

    def out_word(self, m):
        m = np.asarray(m, dtype=np.int64)
        if self.flavour == 'T':
            a = m >> self.hb
            b = m & (self.n1 - 1)
            sel = 1 ^ (a >> 5) ^ (self.latency & 1)
            return self._phi(self.n1 * (2 * (a & 31) + sel) + b)
        return self._word_a(self.write1_position(m))

    def addr(self, word):
        lm, raw = word
        return lm, self.physical(lm, raw)


def inverse_positions(n):
    idx = np.arange(n)
    return idx


def check_pass_order(job, bins=None):
    """Run both passes cycle by cycle with labelled words.

    Returns the number of cycles checked. Raises AssertionError on a read of a
    wrong label, or on a read and a write in one macro in the same cycle.
    """
    n = job.n
    L0 = job.latency
    k_all = np.arange(n)
    if bins is None:
        bins = k_all
    memory = {}
    b_lm, b_addr = job.addr(job.bin_word(k_all))
    for k in bins:
        memory[(int(b_lm[k]), int(b_addr[k]))] = ('k', int(k))
    active = np.zeros(n, dtype=bool)
    active[np.asarray(bins, dtype=np.int64)] = True

    # per position tables
    pos_k = np.empty(n, dtype=np.int64)
    pos_k[job.read0_position(k_all)] = k_all
    z_all = np.arange(n)
    pos_z0 = np.empty(n, dtype=np.int64)
    pos_z0[job.write0_position(z_all)] = z_all
    pos_z1 = np.empty(n, dtype=np.int64)
    pos_z1[job.read1_position(z_all)] = z_all
    m_all = np.arange(n)
    pos_m = np.empty(n, dtype=np.int64)
    pos_m[job.write1_position(m_all)] = m_all
    z_lm, z_addr = job.addr(job.z_word(z_all))
    m_lm, m_addr = job.addr(job.out_word(m_all))
    assert len(set(zip(b_lm.tolist(), b_addr.tolist()))) == n, 'bin map not a bijection'
    assert len(set(zip(z_lm.tolist(), z_addr.tolist()))) == n, 'z map not a bijection'
    assert len(set(zip(m_lm.tolist(), m_addr.tolist()))) == n, 'output map not a bijection'

    cycles = 0
    for t in range(n + L0):
        rd = None
        if t < n:
            k = pos_k[t]
            rd = (int(b_lm[k]), int(b_addr[k]))
            if active[k]:
                assert memory.get(rd) == ('k', int(k)), f'pass 0 cycle {t}: bin {k} lost'
        if t >= L0:
            z = pos_z0[t - L0]
            wr = (int(z_lm[z]), int(z_addr[z]))
            if rd is not None:
                assert wr[0] != rd[0], f'pass 0 cycle {t}: read and write in macro {wr[0]}'
            memory[wr] = ('z', int(z))
        cycles += 1
    for t in range(n + L0):
        rd = None
        if t < n:
            z = pos_z1[t]
            rd = (int(z_lm[z]), int(z_addr[z]))
            assert memory.get(rd) == ('z', int(z)), f'pass 1 cycle {t}: element {z} lost'
        if t >= L0:
            m = pos_m[t - L0]
            wr = (int(m_lm[m]), int(m_addr[m]))
            if rd is not None:
                assert wr[0] != rd[0], f'pass 1 cycle {t}: read and write in macro {wr[0]}'
            memory[wr] = ('m', int(m))
        cycles += 1
    for m in m_all:
        assert memory[(int(m_lm[m]), int(m_addr[m]))] == ('m', int(m)), f'sample {m} lost'
    return cycles


def tail_macros(job):
    """Logical macros holding the last 2,048 (or 1,024) time samples."""
    m = np.arange(job.n // 2, job.n)
    lm, _ = job.out_word(m)
    return sorted(set(lm.tolist()))


def load_groups(job, first, count):
    """Old-layout rows needed by each bin of a load, in load order.

    Returns (lm, raw) of every bin in the order the loader writes them.
    """
    k = (first + np.arange(count)) % job.n
    return job.bin_word(k)


def alignment(n, flavour, first, latency=PASS_LATENCY, swap=0, shift=SHIFT):
    """Alignment values that put a load's first bin group on row 0."""
    d = (first % n) >> 6
    if flavour == 'T':
        return ((d - latency) % (n // 64), 0)
    delta = latency % 64
    job = Job(n, 'A', swap=swap, latency=latency, shift=shift)
    lm_first = int(job.bin_word(np.array([first % n]))[0][0])
    start = [0, 0]
    start[lm_first] = (d - delta) & 31
    return tuple(start)


def selftest(verbose=True):
    failures = 0
    configs = []
    for latency in (64, 84, 100, 127, 128, 150):
        for swap in (0, 1):
            configs.append(dict(n=4096, flavour='T', swap=swap, latency=latency,
                                align=(latency % 64, 0), rotation=(3, 8)))
            configs.append(dict(n=4096, flavour='A', swap=swap, latency=latency,
                                align=(5, 17), rotation=(5, 6)))
            configs.append(dict(n=2048, flavour='T', swap=swap, latency=latency,
                                align=(7, 0), rotation=(2, 9)))
            configs.append(dict(n=2048, flavour='T', swap=swap, latency=latency,
                                align=(7, 0), rotation=(3, 8), half=(1, 0)))
    for cfg in configs:
        job = Job(**cfg)
        try:
            cycles = check_pass_order(job)
            if job.flavour == 'T':
                assert len(tail_macros(job)) == 1, 'tail spread over both macros'
            ok = 'ok'
        except AssertionError as exc:
            failures += 1
            ok = f'FAIL {exc}'
        if verbose:
            halves = f" halves={cfg['half']}" if 'half' in cfg else ''
            print(f"layout n={cfg['n']} flavour={cfg['flavour']} swap={cfg['swap']} "
                  f"latency={cfg['latency']}{halves}: {ok}")
    # a partial load: bins outside the range are never written or read
    job = Job(4096, 'A', latency=84, align=alignment(4096, 'A', 1000), rotation=(4, 9))
    check_pass_order(job, bins=np.arange(1000, 2650))
    # the check must fail on a bad map: pass-0 write position off by one
    bad = Job(4096, 'T', latency=84)
    bad.write0_position = lambda z, f=bad.write0_position: (f(z) + 1) % 4096
    try:
        check_pass_order(bad)
        failures += 1
        if verbose:
            print('layout check accepted a broken map')
    except AssertionError:
        if verbose:
            print('layout check rejects a broken map: ok')
    return failures


if __name__ == '__main__':
    sys.exit(1 if selftest() else 0)
