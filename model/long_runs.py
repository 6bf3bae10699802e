"""Long mode N runs of the uneven 30 kHz splits, both releases, and with
--pair-sharing also release 1.1 with its planned pair sharing on the wider splits."""

import argparse
import math
import sys
from multiprocessing import Pool

import schedule

HALF_SUBFRAMES = 12.75
SPLITS = [(824, 824), (1104, 456), (1160, 490), (1170, 480), (1200, 450), (1272, 288)]
RELEASES = ('1.1', '2.0')
SHARED = '1.1 with pair sharing'
SPLITS_SHARED = SPLITS + [(1400, 250), (1428, 132), (1536, 114), (1600, 48), (1648, 2)]
JOBS = 2


def least_by_half_subframe(args):
    release, big, small = args
    sharing = release == SHARED
    model = schedule.Model('N', schedule.split('N', big, small), periods=HALF_SUBFRAMES,
                           release='1.1' if sharing else release, pair_sharing=sharing)
    model.run()

    # least margin of the symbols that start in each half subframe
    least = {}
    for tr in model.transforms:
        key = (tr.sym.carrier, tr.sym.index)
        if key in model.slack:
            half = tr.sym.start // schedule.HALF_SUBFRAME['N']
            least[half] = min(least.get(half, model.slack[key]), model.slack[key])
    return release, big, small, least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pair-sharing', action='store_true')
    args = parser.parse_args()
    releases = RELEASES + (SHARED,) if args.pair_sharing else RELEASES
    todo = [(release, big, small) for release in releases
            for big, small in (SPLITS_SHARED if release == SHARED else SPLITS)]
    with Pool(JOBS) as pool:
        results = pool.map(least_by_half_subframe, todo)

    count = math.ceil(HALF_SUBFRAMES)
    missing = []
    print(f'mode N at 30 kHz, {HALF_SUBFRAMES} half subframes, both carriers of each antenna around DC '
          '(as the case table places a split)')
    print('least margin in samples of the symbols that start in each half subframe, the loss a half subframe '
          f'from the 2nd to the {count - 1}th, and the first half subframe with a late symbol')
    for release in releases:
        print()
        print(f'release {release}')
        print(f"{'split':10s}" + ''.join(f'{h + 1:>7d}' for h in range(count)) + f"{'loss':>7s}  first late")
        for row_release, big, small, least in results:
            if row_release != release:
                continue
            name = f'{big}+{small}'
            absent = [h + 1 for h in range(count) if h not in least]
            if absent:
                missing.append(f'release {release} {name}')
                print(f'{name:10s} no margin measured in half subframes ' + ', '.join(map(str, absent)))
                continue
            values = [least[h] for h in range(count)]
            loss = (values[1] - values[count - 2]) / (count - 3)
            late = [h + 1 for h in range(count) if values[h] < 0]
            first_late = str(late[0]) if late else 'none'
            print(f'{name:10s}' + ''.join(f'{v:7.0f}' for v in values) + f'{loss:7.0f}  {first_late}')

    print()
    if missing:
        print(f'long runs: half subframes without a margin in {", ".join(missing)}')
        return 1
    print(f'long runs: {len(results)} runs, {count} half subframes measured in each')
    return 0


if __name__ == '__main__':
    sys.exit(main())
