#!/usr/bin/env python3
"""Search for the short cycle of lines that costs the labeler the most.

    python3 model/worst_lines.py [--seed N] [--restarts N]

A pattern is a cycle of two to six lines, each line a tile of a few beams
repeated over 256 beams. A pattern counts only if every run of every line
touches a run of the line before it in the cycle, so that a stream of it
needs no new label after its first line and keeps all of its runs. Its cost
is the labeler's cycles per line in a stream of it that waits in the queue
from the start, so that the overlap of successive walks is included.
"""

import argparse
import itertools
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from labeling import Labeler, Run  # noqa: E402
from wcd_model import Model  # noqa: E402

BEAMS = 256


def tile_line(tile):
    return [int(tile[beam % len(tile)]) for beam in range(BEAMS)]


def runs_of(bits):
    runs = []
    beam = 0
    while beam < BEAMS:
        if bits[beam]:
            start = beam
            while beam + 1 < BEAMS and bits[beam + 1]:
                beam += 1
            runs.append((start, beam))
        beam += 1
    return runs


def touches(first, second):
    return first[0] <= second[1] + 1 and second[0] <= first[1] + 1


def sustainable(lines):
    for index, bits in enumerate(lines):
        before = runs_of(lines[index - 1])
        current = runs_of(bits)
        if not current:
            return False
        for start, end in current:
            if not any(touches((start, end), other) for other in before):
                return False
    return True


# Walk timing without labels
# The same decisions as Model.labeler_cycle on run positions alone, which is
# about a hundred times faster. The search uses it and the result is
# confirmed on the model itself.
def line_ends_fast(lines):
    queue = [(line, start, end) for line, bits in enumerate(lines) for start, end in runs_of(bits)]
    total = len(queue)
    head = 0
    walk = None
    previous = []
    index = 0
    written = []
    current = None
    last = None
    ends = {}
    cycle = 0
    while head < total or current is not None:
        written_before = len(written)
        consumed = False
        if current is not None:
            reach = current[2] + 1
            if index < len(previous) and previous[index][0] <= reach:
                last = previous[index]
                index += 1
                consumed = True
            if index >= len(previous) or previous[index][0] > reach:
                written.append(current[1:])
                ends[current[0]] = cycle
                current = None
        if current is None and head < total:
            run = queue[head]
            head += 1
            if run[0] == walk:
                meets_last = last is not None and touches(last, run[1:])
                if not consumed and not meets_last and index < len(previous) and previous[index][0] <= run[2] + 1:
                    last = previous[index]
                    index += 1
            else:
                follows = walk is not None and run[0] == walk + 1
                previous = written if follows else []
                walk = run[0]
                written = []
                index = 0
                last = None
                if follows and written_before and previous[0][0] <= run[2] + 1:
                    last = previous[0]
                    index = 1
            current = run
        cycle += 1
    return ends


# Walk timing on the model
class Backlog:
    """The labeler part of the model with every run already queued."""

    overlap_retire = True
    labeler_cycle = Model.labeler_cycle

    def __init__(self):
        self.counted = []
        self.retire_times = []
        self.ping = argparse.Namespace(labeler=Labeler(), lost=False)

    def count(self, cycle, kind):
        self.counted.append((cycle, kind))


def line_ends_model(lines):
    stream = Backlog()
    queue = deque(Run(line, start, end, 100 * (end - start + 1))
                  for line, bits in enumerate(lines) for start, end in runs_of(bits))
    ends = {}
    cycle = 0
    while queue or stream.ping.labeler.current is not None:
        retired = stream.labeler_cycle(queue, cycle)
        if retired is not None:
            ends[retired.line] = cycle
        cycle += 1
    return ends, stream.ping.labeler


def cycles_per_line(tiles, ends_of=line_ends_fast):
    """Cycles per line over the third repetition of the cycle."""
    count = len(tiles)
    ends = ends_of([tile_line(tiles[line % count]) for line in range(3 * count)])
    if isinstance(ends, tuple):
        ends = ends[0]
    return (ends[3 * count - 1] - ends[2 * count - 1]) / count


# Searches
def exhaustive(count, period, best):
    tiles = ["".join(bits) for bits in itertools.product("01", repeat=period) if "1" in bits]
    for pattern in itertools.product(tiles, repeat=count):
        if pattern[0] != min(pattern):
            continue
        if not sustainable([tile_line(tile) for tile in pattern]):
            continue
        best = keep(best, cycles_per_line(pattern), pattern)
    return best


def keep(best, cost, pattern):
    if best is None or cost > best[0]:
        return (cost, tuple(pattern))
    return best


def local_search(rng, steps):
    """Random tiles, then single-beam changes that do not lower the cost."""
    count = rng.randint(2, 6)
    period = rng.randint(4, 12)
    pattern = ["".join(rng.choice("01") for _ in range(period)) for _ in range(count)]

    def score(candidate):
        if not sustainable([tile_line(tile) for tile in candidate]):
            return -1.0
        return cycles_per_line(candidate)

    cost = score(pattern)
    for _ in range(steps):
        trial = list(pattern)
        for _ in range(rng.randint(1, 2)):
            line = rng.randrange(count)
            beam = rng.randrange(period)
            bits = list(trial[line])
            bits[beam] = "1" if bits[beam] == "0" else "0"
            trial[line] = "".join(bits)
        trial_cost = score(trial)
        if trial_cost >= cost:
            pattern, cost = trial, trial_cost
    return cost, tuple(pattern)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=60)
    parser.add_argument("--steps", type=int, default=400)
    options = parser.parse_args()

    print("%-40s %8s  %s" % ("family", "cycles", "worst pattern (tiles, one per line)"))
    overall = None
    for count, largest in ((2, 7), (3, 5)):
        for period in range(2, largest + 1):
            best = exhaustive(count, period, None)
            if best is None:
                continue
            print("%-40s %8.2f  %s" % ("all cycles of %d lines, period %d" % (count, period), best[0],
                                       " ".join(best[1])))
            overall = keep(overall, *best)

    rng = random.Random(options.seed)
    best = None
    for _ in range(options.restarts):
        best = keep(best, *local_search(rng, options.steps))
    print("%-40s %8.2f  %s" % ("local search, seed %d, %d restarts" % (options.seed, options.restarts),
                               best[0], " ".join(best[1])))
    overall = keep(overall, *best)

    # Confirm on the model
    cost, pattern = overall
    count = len(pattern)
    ends, labeler = line_ends_model([tile_line(pattern[line % count]) for line in range(3 * count)])
    confirmed = (ends[3 * count - 1] - ends[2 * count - 1]) / count
    runs = [len(runs_of(tile_line(tile))) for tile in pattern]
    print()
    print("worst: %s, %s runs a line, %.2f cycles per line on the model's walk, %d labels"
          % (" ".join(pattern), "/".join(map(str, runs)), confirmed, labeler.next_label))
    if confirmed != cost:
        print("FAIL the fast walk gives %.2f cycles per line, the model %.2f" % (cost, confirmed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
