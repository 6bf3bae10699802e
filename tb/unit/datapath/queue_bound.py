#!/usr/bin/env python3
"""Largest accumulator queue for interleaved runs of consecutive locations.

Searches every order in which --runs runs, each stepping through consecutive
locations, can send one sample a cycle, from every start phase of the read
slots and the drain, and fails if a queue would need more than --depth
entries. With --quiet the sender leaves two cycles of every ten idle, five
apart, as the readout does, and every phase of them is tried. The lane model follows duc_accum: a lane takes one
read on every second cycle, the drain takes its lane's next read cycle, and a
drain request comes every ten cycles for the next location.
"""
import argparse
import sys
from collections import deque


def step(state, choice):
    runs, queue, read_slot, tick, drain_macro, pending = state
    queue = list(queue)
    runs = list(runs)
    if read_slot:
        for macro in range(3):
            if pending and drain_macro == macro:
                pending = False
            elif queue[macro] > 0:
                queue[macro] -= 1
    if choice is not None:
        macro = runs[choice]
        queue[macro] += 1
        runs[choice] = (macro + 1) % 3
    tick = (tick + 1) % 10
    if tick == 0:
        if pending:
            raise SystemExit("drain request while one is pending")
        pending = True
        drain_macro = (drain_macro + 1) % 3
    return (tuple(runs), tuple(queue), not read_slot, tick, drain_macro, pending)


def worst_queue(run_count, limit, quiet):
    start = set()
    for code in range(3 ** run_count):
        runs = tuple((code // 3 ** k) % 3 for k in range(run_count))
        for read_slot in (False, True):
            for tick in range(10):
                for drain_macro in range(3):
                    start.add((runs, (0, 0, 0), read_slot, tick, drain_macro, False))
    seen = set(start)
    frontier = deque(start)
    worst = 0
    while frontier:
        state = frontier.popleft()
        choices = [None]
        if state[3] not in quiet:
            choices += list(range(run_count))
        for choice in choices:
            following = step(state, choice)
            worst = max(worst, max(following[1]))
            if worst > limit:
                return worst
            if following not in seen:
                seen.add(following)
                frontier.append(following)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--depth", type=int, default=4, help="queue entries of duc_accum")
    parser.add_argument("--runs", type=int, default=3)
    parser.add_argument("--quiet", action="store_true", help="two idle cycles in every ten, five apart")
    args = parser.parse_args()
    if args.quiet:
        worst = max(worst_queue(args.runs, args.depth, {first, first + 5}) for first in range(5))
    else:
        worst = worst_queue(args.runs, args.depth, set())
    if worst > args.depth:
        print(f"FAIL queue bound: {args.runs} runs need {worst} entries, the queue has {args.depth}")
        sys.exit(1)
    print(f"PASS queue bound: {args.runs} runs{' with two idle cycles in ten' if args.quiet else ''}"
          f" need at most {worst} of {args.depth} entries")


if __name__ == "__main__":
    main()
