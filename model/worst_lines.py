#!/usr/bin/env python3
"""Search for the short cycle of lines that costs the labeler the most, and
for the one that fills the run queue the most.

    python3 model/worst_lines.py [--seed N] [--restarts N] [--limit N]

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

Each fill is also taken with headers between the lines, in the layouts of
HEADER_LAYOUTS, and the fullest pattern of each kind is confirmed on the
model's back end with the halves never busy. The search fails when any fill
exceeds the run limit, which --limit lowers to see it fail.
"""

import argparse
import itertools
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wcd_model  # noqa: E402
from labeling import LABELS, Labeler, Run  # noqa: E402
from wcd_model import (CONFIG_DEFAULT, LINE_PERIOD, QUEUE_CYCLES, QUEUE_RUN_LIMIT, RUN_DELAY,  # noqa: E402
                       TOKEN_PLACES, Model, Ping)

BEAMS = 256
BEATS = 32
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
    token_due = Model.token_due
    pop = Model.pop

    def __init__(self):
        self.counted = []
        self.retire_times = []
        self.tokens = []
        self.runs_out = 0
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
# Model.back_end. A header's token enters the queue likewise from its header
# beat. The walk makes the decisions of line_ends_fast and also keeps the
# ping's labels, because a run that finds all 256 in use is not written and
# the next walk does not read it.
def arrivals_of(lines, headers=()):
    """Runs and header tokens in order of arrival. A header is given by the
    line before it and its beat's offset from that line's first beat."""
    entries = [(LINE_PERIOD * line + end // 8 + RUN_DELAY, line, start, end)
               for line, bits in enumerate(lines) for start, end in runs_of(bits)]
    entries += [(LINE_PERIOD * line + offset + RUN_DELAY, None, 0, 0) for line, offset in headers]
    return sorted(entries, key=lambda entry: entry[0])


def queue_fill_fast(lines, headers=()):
    """Largest number of runs queued, with the token queue's timing of
    Model.labeler_cycle: a token is due the cycle after it arrives once the
    runs before it have left, is taken when the current run is free, and
    the run behind it loads in that cycle unless another token is due."""
    entries = arrivals_of(lines, headers)
    runs = [entry for entry in entries if entry[1] is not None]
    total = len(runs)
    if not total:
        return 0
    arrived = 0
    admitted = 0
    head = 0
    tokens = deque()
    peak = 0
    labels = 0
    lost = False
    last_take = None
    walk = None
    previous = []
    index = 0
    written = []
    current = None
    joined = False
    last = None
    cycle = entries[0][0] - QUEUE_CYCLES
    while arrived < len(entries) or head < total or current is not None or tokens:
        waiting = len(tokens)
        written_before = len(written)
        consumed = False
        if current is not None:
            reach = current[3] + 1
            if index < len(previous) and previous[index][0] <= reach:
                last = previous[index]
                index += 1
                consumed = True
                joined = joined or touches(last, current[2:4])
            if index >= len(previous) or previous[index][0] > reach:
                if not joined and labels < LABELS:
                    labels += 1
                    joined = True
                if joined:
                    written.append(current[2:4])
                current = None

        due = [token for token in itertools.islice(tokens, 2) if token[1] <= cycle and token[0] == head]
        run = runs[head] if head < total and runs[head][0] <= cycle and len(due) < 2 else None
        if due and current is None:
            tokens.popleft()
            ended_lost = lost
            lost = last_take is not None and last_take[0] == cycle - 1 and not last_take[1]
            last_take = (cycle, ended_lost)
            walk = None
            written = []
            written_before = 0
            labels = 0
        elif due:
            run = None
        if run is not None and current is None:
            head += 1
            if lost:
                run = None
            elif run[1] == walk:
                joined = last is not None and touches(last, run[2:4])
                if not consumed and not joined and index < len(previous) and previous[index][0] <= run[3] + 1:
                    last = previous[index]
                    index += 1
                    joined = touches(last, run[2:4])
            else:
                follows = walk is not None and run[1] == walk + 1
                previous = written if follows else []
                walk = run[1]
                written = []
                index = 0
                last = None
                joined = False
                if follows and written_before and previous[0][0] <= run[3] + 1:
                    last = previous[0]
                    index = 1
                    joined = touches(last, run[2:4])
            current = run

        while arrived < len(entries) and entries[arrived][0] - QUEUE_CYCLES <= cycle:
            entry = entries[arrived]
            arrived += 1
            if entry[1] is not None:
                admitted += 1
            elif waiting < TOKEN_PLACES:
                tokens.append((admitted, cycle + 1))
        peak = max(peak, admitted - head)
        cycle += 1

        # An idle labeler only lets the queue grow until the next load
        if current is None and head == admitted and not tokens and arrived < len(entries):
            cycle = max(cycle, entries[arrived][0] - QUEUE_CYCLES)
    return peak


class Unshared(Model):
    """The model's back end with the halves never busy, as in the walk bench."""

    def close_bounds(self, close, now=None):
        return -1, -1


def queue_fill_model(lines, headers=()):
    """The same stream on the model's back end. With no line starts of its
    own the model takes the input as legal and never drops, so it counts the
    runs that the queue's limit would drop instead."""
    model = Unshared([])
    ping = Ping(0, -LINE_PERIOD, 511, CONFIG_DEFAULT)
    model.pings.append(ping)
    line_of = {}
    for ready, line, start, end in arrivals_of(lines, headers):
        if line is None:
            ping = Ping(len(model.pings), ready - RUN_DELAY, len(model.pings) << 16 | 511, CONFIG_DEFAULT)
            model.pings.append(ping)
            line_of = {}
            continue
        number = line_of.setdefault(line, len(line_of))
        ping.runs.append(Run(number, start, end, 100 * (end - start + 1), ready=ready, ping=ping.index))
    model.back_end()
    labels = max(ping.labeler.next_label for ping in model.pings if ping.labeler is not None)
    return model.queue_peak, model.would_drop, labels


def fill_lines(tiles):
    count = len(tiles)
    return [tile_line(tiles[line % count]) for line in range(FILL_LINES)]


# Headers between lines
# A token takes no place among the runs and no cycle of the walk, and a
# header starts a new ping with all 256 labels free and no line before. But
# each further token due at once holds the next run back a cycle, and the
# ping after a ping without runs is lost, its runs dropped one a cycle. The
# layouts put one header in every gap, early or in its last cycle, or in
# every other gap, and two or four in every gap, four cycles apart, early or
# late.
HEADER_LAYOUTS = {
    "none": lambda gap: [],
    "one in every gap, early": lambda gap: [BEATS],
    "one in every gap, last cycle": lambda gap: [LINE_PERIOD - 1],
    "one in every other gap": lambda gap: [BEATS] if gap % 2 else [],
    "two in every gap, late": lambda gap: [LINE_PERIOD - 5, LINE_PERIOD - 1],
    "four in every gap, early": lambda gap: [BEATS, BEATS + 4, BEATS + 8, BEATS + 12],
    "four in every gap, late": lambda gap: [LINE_PERIOD - 13, LINE_PERIOD - 9, LINE_PERIOD - 5, LINE_PERIOD - 1],
}
ONE_HEADER = ("one in every gap, early", "one in every gap, last cycle", "one in every other gap")
SEVERAL_HEADERS = ("two in every gap, late", "four in every gap, early", "four in every gap, late")

# The searches over every pattern take one layout of each kind, the rest
# only change where a token waits
SEARCH_ONE = ("one in every gap, early", "one in every other gap")
SEARCH_SEVERAL = ("two in every gap, late", "four in every gap, late")


def headers_of(layout, count=FILL_LINES):
    return [(gap, offset) for gap in range(count - 1) for offset in HEADER_LAYOUTS[layout](gap)]


def queue_fill(tiles, layouts=("none",)):
    """Largest fill of a pattern over the header layouts, and that layout."""
    lines = fill_lines(tiles)
    return max((queue_fill_fast(lines, headers_of(layout)), layout) for layout in layouts)


def last_beat_line(end):
    return [1 if beam <= end or (beam - end) % 2 == 0 else 0 for beam in range(BEAMS)]


def last_beat_search(layouts):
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
                fullest = keep(fullest, queue_fill(pattern, layouts), pattern)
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
    """Largest cost, and largest fill without headers, with one header in a
    gap and with several, over every cycle of count lines."""
    tiles = ["".join(bits) for bits in itertools.product("01", repeat=period) if "1" in bits]
    cost = None
    fills = [None, None, None]
    for pattern in itertools.product(tiles, repeat=count):
        if pattern[0] != min(pattern):
            continue
        for kind, layouts in enumerate((("none",), SEARCH_ONE, SEARCH_SEVERAL)):
            fills[kind] = keep(fills[kind], queue_fill(pattern, layouts), pattern)
        if sustainable([tile_line(tile) for tile in pattern]):
            cost = keep(cost, cycles_per_line(pattern), pattern)
    return cost, fills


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


def show(family, cost, fills):
    cycles = "%8.2f" % cost[0] if cost else "%8s" % "-"
    peaks = " ".join("%5d" % fill[0][0] if fill else "%5s" % "-" for fill in fills)
    patterns = [" ".join(cost[1]) if cost else "-"]
    for fill in fills:
        if fill is None:
            patterns.append("-")
        elif fill[0][1] == "none":
            patterns.append(pattern_name(fill[1]))
        else:
            patterns.append("%s (%s)" % (pattern_name(fill[1]), fill[0][1]))
    print("%-44s %s %s  %s" % (family, cycles, peaks, "; ".join(patterns)))


def confirm(title, fill, limit):
    """The fast walk's fill of a pattern and layout against the model's back
    end, and against the run limit."""
    (peak, layout), pattern = fill
    peak_model, over_limit, labels = queue_fill_model(fill_lines(pattern), headers_of(layout))
    runs = [len(runs_of(tile_line(tile))) for tile in pattern]
    print("%s: %s, %s runs a line, %d lines every %d cycles, headers: %s, peak %d runs on the model's back "
          "end with no limit, %d runs over the limit of %d, at most %d labels in a ping"
          % (title, pattern_name(pattern), "/".join(map(str, runs)), FILL_LINES, LINE_PERIOD, layout,
             peak_model, over_limit, limit, labels))
    failed = False
    if peak_model != peak:
        print("FAIL the fast walk gives a peak of %d runs, the model %d" % (peak, peak_model))
        failed = True
    if over_limit:
        print("FAIL %d runs of a legal stream would be dropped at the limit of %d" % (over_limit, limit))
        failed = True
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=60)
    parser.add_argument("--steps", type=int, default=400)
    parser.add_argument("--limit", type=int, default=QUEUE_RUN_LIMIT,
                        help="runs that the queue takes, to see the search fail below the design's")
    options = parser.parse_args()
    wcd_model.QUEUE_RUN_LIMIT = options.limit

    print("%-44s %8s %5s %5s %5s  %s" % ("family", "cycles", "fill", "one", "more",
                                          "worst patterns (tiles, one per line): cycles; fill without headers; "
                                          "with one header in a gap; with several"))
    kinds = (("none",), SEARCH_ONE, SEARCH_SEVERAL)
    overall = None
    fullest = [None, None, None]
    for count, largest in ((2, 7), (3, 5)):
        for period in range(2, largest + 1):
            cost, fills = exhaustive(count, period)
            show("all cycles of %d lines, period %d" % (count, period), cost, fills)
            if cost is not None:
                overall = keep(overall, *cost)
            fullest = [keep(best, *fill) for best, fill in zip(fullest, fills)]

    rng = random.Random(options.seed)
    best = None
    for _ in range(options.restarts):
        best = keep(best, *local_search(rng, options.steps))
    show("local search on cycles, seed %d, %d restarts" % (options.seed, options.restarts), best, [None] * 3)
    overall = keep(overall, *best)

    fills = []
    for layouts in kinds:
        rng = random.Random(options.seed)
        best = None
        for _ in range(options.restarts):
            best = keep(best, *local_search(rng, options.steps, lambda pattern: queue_fill(pattern, layouts)))
        fills.append(best)
    show("local search on the fill, seed %d, %d restarts" % (options.seed, options.restarts), None, fills)
    fullest = [keep(best, *fill) for best, fill in zip(fullest, fills)]

    fills = [last_beat_search(layouts) for layouts in (("none",), ONE_HEADER, SEVERAL_HEADERS)]
    show("a comb, runs ending in the last beat, combs", None, fills)
    fullest = [keep(best, *fill) for best, fill in zip(fullest, fills)]

    # Every layout of its kind on the fullest patterns
    for kind, layouts in ((1, ONE_HEADER), (2, SEVERAL_HEADERS)):
        fullest[kind] = keep(fullest[kind], queue_fill(fullest[kind][1], layouts), fullest[kind][1])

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

    failed |= confirm("fullest without headers", fullest[0], options.limit)
    failed |= confirm("fullest with one header in a gap", fullest[1], options.limit)
    failed |= confirm("fullest with several headers in a gap", fullest[2], options.limit)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
