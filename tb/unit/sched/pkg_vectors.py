#!/usr/bin/env python3
"""Vectors for the address maps of duc_pkg, from model/layout.py."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))
import layout  # noqa: E402

KINDS = {'bin': 0, 'zw': 1, 'zr': 2, 'ow': 3, 'sample': 4}


def job_word(job):
    size = 1 if job.n == 4096 else 0
    flav = 1 if job.flavour == 'A' else 0
    return (size << 26) | (flav << 25) | (job.swap << 24) | ((job.align[0] & 63) << 18) | \
        ((job.align[1] & 31) << 13) | (job.rotation[0] << 9) | (job.rotation[1] << 5)


def main(path, count=400, seed=3):
    rng = np.random.default_rng(seed)
    lines = []
    for _ in range(count):
        n = int(rng.choice([4096, 2048]))
        flav = 'A' if (n == 4096 and rng.random() < 0.5) else 'T'
        swap = int(rng.integers(2))
        if flav == 'T':
            align = (int(rng.integers(n // 64)), 0)
        else:
            align = (int(rng.integers(32)), int(rng.integers(32)))
        rot = (int(rng.integers(11)), int(rng.integers(11)))
        job = layout.Job(n, flav, swap=swap, align=align, rotation=rot)
        idx = rng.integers(n, size=8)
        pos_k = np.empty(n, dtype=np.int64)
        pos_k[job.read0_position(np.arange(n))] = np.arange(n)
        pos_z0 = np.empty(n, dtype=np.int64)
        pos_z0[job.write0_position(np.arange(n))] = np.arange(n)
        pos_z1 = np.empty(n, dtype=np.int64)
        pos_z1[job.read1_position(np.arange(n))] = np.arange(n)
        pos_m = np.empty(n, dtype=np.int64)
        pos_m[job.write1_position(np.arange(n))] = np.arange(n)
        for pos in idx:
            pos = int(pos)
            cases = [('bin', pos, job.bin_word(np.array([pos_k[pos]]))),
                     ('zw', pos, job.z_word(np.array([pos_z0[pos]]))),
                     ('zr', pos, job.z_word(np.array([pos_z1[pos]]))),
                     ('ow', pos, job.out_word(np.array([pos_m[pos]]))),
                     ('sample', pos, job.out_word(np.array([pos])))]
            for kind, arg, (lm, raw) in cases:
                lm = int(lm[0])
                phys = int(job.physical(np.array([lm]), raw)[0])
                lines.append(f'{job_word(job):08x} {KINDS[kind]:x} {arg:03x} {lm:x} {phys:03x}')
            # inverse: the sample at the physical word of sample pos
            lm, raw = job.out_word(np.array([pos]))
            lm = int(lm[0])
            phys = int(job.physical(np.array([lm]), raw)[0])
            lines.append(f'{job_word(job):08x} 5 {phys:03x} {lm:x} {(0x1000 | pos):04x}')
    # alignment helpers
    for first in rng.integers(4096, size=64):
        first = int(first)
        t4 = layout.alignment(4096, 'T', first)[0]
        t2 = layout.alignment(2048, 'T', first % 2048)[0]
        probe = layout.Job(4096, 'A', swap=0)
        lm_first = int(probe.bin_word(np.array([first]))[0][0])
        a0 = layout.alignment(4096, 'A', first, swap=lm_first)[0]
        lines.append(f'00000000 6 {first:03x} {lm_first:x} {(t4 << 16) | (t2 << 8) | a0:06x}')
    Path(path).write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main(sys.argv[1])
