#!/usr/bin/env python3
"""Search for the short cycle of lines that costs the labeler the most, and
for the one that fills the run queue the most.

    python3 model/worst_lines.py [--seed N] [--restarts N]

A pattern is a cycle of two to six lines, each line a tile of a few beams
repeated over 256 beams. For its cost, a pattern counts only if every run of
every line touches a run of the line before it in the cycle, so that a
stream of it needs no new label after its first line and keeps all of its
runs. The cost is the labeler's cycles per line in a stream of it that waits
in the queue from the start, so that the overlap of successive walks is
included.

The fill is the largest number of runs waiting in the queue in a ping of 24
lines of the pattern at one line every 128 cycles, with each run arriving as
the run builder delivers it. Every pattern counts for the fill, because a run that
needs a new label costs the walk the same cycles.

A tile repeats over the whole line, so the families cannot make a line whose
last beat alone ends several runs behind a long run, such as beams 0 to 249,
251, 253 and 255. Its long run reads the comb before it only after the last
beat, while the next comb queues, and the three runs after it add to that.
The fill search therefore also takes such lines on their own: a long run from
beam 0 to beam e and one-beam runs at every other beam after it, for every e
from 200 to 255, after a comb of either phase and followed by alternating
combs, 24 lines in all.
"""

import argparse
import itertools
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from labeling import LABELS, Labeler, Run  # noqa: E402
from wcd_model import (CONFIG_DEFAULT, LINE_PERIOD, QUEUE_CYCLES, QUEUE_RUN_LIMIT, RUN_DELAY,  # noqa: E402
                       Model, Ping)

BEAMS = 256
FILL_LINES = 24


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


# Queue fill with real arrival
# A run can be loaded from the cycle of the beat that holds its last beam
# plus RUN_DELAY, and it enters the queue QUEUE_CYCLES before that, as in
# Model.back_end. The walk makes the decisions of line_ends_fast and also
# keeps the ping's labels, because a run that finds all 256 in use is not
# written and the next walk does not read it.
def arrivals_of(lines):
    return [(line, start, end, LINE_PERIOD * line + end // 8 + RUN_DELAY)
            for line, bits in enumerate(lines) for start, end in runs_of(bits)]


def queue_fill_fast(lines):
    arrivals = arrivals_of(lines)
    total = len(arrivals)
    if not total:
        return 0
    head = 0
    admitted = 0
    peak = 0
    labels = 0
    walk = None
    previous = []
    index = 0
    written = []
    current = None
    joined = False
    last = None
    cycle = arrivals[0][3] - QUEUE_CYCLES
    while head < total or current is not None:
        written_before = len(written)
        consumed = False
        if current is not None:
            reach = current[2] + 1
            if index < len(previous) and previous[index][0] <= reach:
                last = previous[index]
                index += 1
                consumed = True
                joined = joined or touches(last, current[1:3])
            if index >= len(previous) or previous[index][0] > reach:
                if not joined and labels < LABELS:
                    labels += 1
                    joined = True
                if joined:
                    written.append(current[1:3])
                current = None
        if current is None and head < total and arrivals[head][3] <= cycle:
            run = arrivals[head]
            head += 1
            if run[0] == walk:
                joined = last is not None and touches(last, run[1:3])
                if not consumed and not joined and index < len(previous) and previous[index][0] <= run[2] + 1:
                    last = previous[index]
                    index += 1
                    joined = touches(last, run[1:3])
            else:
                follows = walk is not None and run[0] == walk + 1
                previous = written if follows else []
                walk = run[0]
                written = []
                index = 0
                last = None
                joined = False
                if follows and written_before and previous[0][0] <= run[2] + 1:
                    last = previous[0]
                    index = 1
                    joined = touches(last, run[1:3])
            current = run
        while admitted < total and arrivals[admitted][3] - QUEUE_CYCLES <= cycle:
            admitted += 1
        peak = max(peak, admitted - head)
        cycle += 1

        # An idle labeler only lets the queue grow until the next load
        if current is None and head < total:
            cycle = max(cycle, arrivals[head][3] - 1)
    return peak


def queue_fill_model(lines):
    """The same ping on the model's back end. With no line starts of its
    own the model takes the input as legal and never drops, so it counts the
    runs that the queue's limit would drop instead."""
    model = Model([])
    ping = Ping(0, -LINE_PERIOD, 511, CONFIG_DEFAULT)
    model.pings.append(ping)
    for line, start, end, ready in arrivals_of(lines):
        ping.runs.append(Run(line, start, end, 100 * (end - start + 1), ready=ready, ping=0))
    model.back_end()
    return model.queue_peak, model.would_drop, ping.labeler


def fill_lines(tiles):
    count = len(tiles)
    return [tile_line(tiles[line % count]) for line in range(FILL_LINES)]


def queue_fill(tiles):
    return queue_fill_fast(fill_lines(tiles))


def last_beat_line(end):
    return [1 if beam <= end or (beam - end) % 2 == 0 else 0 for beam in range(BEAMS)]


def last_beat_search():
    """Largest fill over the streams of a comb, a long run with one-beam runs
    after it, and alternating combs. The pattern names each line as a tile,
    the long-run line by its own 256 beams."""
    fullest = None
    for end in range(200, BEAMS):
        line = "".join(str(bit) for bit in last_beat_line(end))
        for before in ("01", "10"):
            for after in ("01", "10"):
                combs = [after if index % 2 == 0 else after[::-1] for index in range(FILL_LINES - 2)]
                pattern = (before, line) + tuple(combs)
                fullest = keep(fullest, queue_fill(pattern), pattern)
    return fullest


def pattern_name(pattern):
    """Tiles as they are, a line of 256 beams by its runs."""
    names = []
    for tile in pattern:
        if len(tile) < BEAMS:
            names.append(tile)
        else:
            runs = runs_of(tile_line(tile))
            names.append("[%s]" % " ".join("%d-%d" % run if run[0] != run[1] else "%d" % run[0] for run in runs))
    return " ".join(names)


# Searches
def exhaustive(count, period):
    """Largest cost and largest fill over every cycle of count lines."""
    tiles = ["".join(bits) for bits in itertools.product("01", repeat=period) if "1" in bits]
    cost = None
    fill = None
    for pattern in itertools.product(tiles, repeat=count):
        if pattern[0] != min(pattern):
            continue
        fill = keep(fill, queue_fill(pattern), pattern)
        if sustainable([tile_line(tile) for tile in pattern]):
            cost = keep(cost, cycles_per_line(pattern), pattern)
    return cost, fill


def keep(best, cost, pattern):
    if best is None or cost > best[0]:
        return (cost, tuple(pattern))
    return best


def cost_score(candidate):
    if not sustainable([tile_line(tile) for tile in candidate]):
        return -1.0
    return cycles_per_line(candidate)


def local_search(rng, steps, score=cost_score):
    """Random tiles, then single-beam changes that do not lower the score."""
    count = rng.randint(2, 6)
    period = rng.randint(4, 12)
    pattern = ["".join(rng.choice("01") for _ in range(period)) for _ in range(count)]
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


def show(family, cost, fill):
    cycles = "%8.2f" % cost[0] if cost else "%8s" % "-"
    peak = "%5d" % fill[0] if fill else "%5s" % "-"
    patterns = "%s; %s" % (" ".join(cost[1]) if cost else "-", pattern_name(fill[1]) if fill else "-")
    print("%-44s %s %s  %s" % (family, cycles, peak, patterns))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=60)
    parser.add_argument("--steps", type=int, default=400)
    options = parser.parse_args()

    print("%-44s %8s %5s  %s" % ("family", "cycles", "fill", "worst patterns (tiles, one per line): cycles; fill"))
    overall = None
    fullest = None
    for count, largest in ((2, 7), (3, 5)):
        for period in range(2, largest + 1):
            cost, fill = exhaustive(count, period)
            show("all cycles of %d lines, period %d" % (count, period), cost, fill)
            if cost is not None:
                overall = keep(overall, *cost)
            fullest = keep(fullest, *fill)

    rng = random.Random(options.seed)
    best = None
    for _ in range(options.restarts):
        best = keep(best, *local_search(rng, options.steps))
    show("local search on cycles, seed %d, %d restarts" % (options.seed, options.restarts), best, None)
    overall = keep(overall, *best)

    rng = random.Random(options.seed)
    best = None
    for _ in range(options.restarts):
        best = keep(best, *local_search(rng, options.steps, queue_fill))
    show("local search on the fill, seed %d, %d restarts" % (options.seed, options.restarts), None, best)
    fullest = keep(fullest, *best)

    best = last_beat_search()
    show("a comb, runs ending in the last beat, combs", None, best)
    fullest = keep(fullest, *best)

    # Confirm on the model
    failed = False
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
        failed = True

    peak, pattern = fullest
    peak_model, over_limit, labeler = queue_fill_model(fill_lines(pattern))
    runs = [len(runs_of(tile_line(tile))) for tile in pattern]
    print("fullest: %s, %s runs a line, %d lines every %d cycles, peak %d entries on the model's back end "
          "with no limit, %d runs over the limit of %d, %d labels"
          % (pattern_name(pattern), "/".join(map(str, runs)), FILL_LINES, LINE_PERIOD, peak_model, over_limit,
             QUEUE_RUN_LIMIT, labeler.next_label))
    if peak_model != peak:
        print("FAIL the fast walk gives a peak of %d entries, the model %d" % (peak, peak_model))
        failed = True
    if over_limit:
        print("FAIL %d runs of a legal stream would be dropped at the limit of %d" % (over_limit, QUEUE_RUN_LIMIT))
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
