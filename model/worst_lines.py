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

Each fill is also taken with 1, 2, 4 and 24 headers in every gap, four
cycles apart and early or late in the gap, then anywhere in the gap for the
fullest pattern of each number, which is confirmed on the model's back end
with the halves never busy, once for each numbering of the headers. The
search fails when any fill exceeds the run limit, which --limit lowers to
see it fail, or when the ping numbers change a fill.
"""

import argparse
import itertools
import os
import random
import sys
from collections import deque, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wcd_model  # noqa: E402
from labeling import LABELS, Labeler, Run  # noqa: E402
from wcd_model import (CONFIG_DEFAULT, LINE_PERIOD, QUEUE_CYCLES, QUEUE_RUN_LIMIT, RUN_DELAY,  # noqa: E402
                       Model, Ping)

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
def arrivals_of(lines, headers=(), starts=None):
    """Runs and header tokens in order of arrival. A header is given by the
    line before it and its beat's offset from that line's first beat. Lines
    start every LINE_PERIOD cycles unless starts gives their first beats."""
    if starts is None:
        starts = [LINE_PERIOD * line for line in range(len(lines))]
    entries = [(starts[line] + end // 8 + RUN_DELAY, line, start, end)
               for line, bits in enumerate(lines) for start, end in runs_of(bits)]
    entries += [(starts[line] + offset + RUN_DELAY, None, line, offset) for line, offset in headers]
    return sorted(entries, key=lambda entry: entry[0])


Fill = namedtuple("Fill", "peak places lost held group takes")


def queue_fill_fast(lines, headers=(), starts=None):
    """Largest number of runs queued, of token places in use, headers lost,
    tokens held and members of a group, with the token queue's timing of
    Model.labeler_cycle: a token joins the newest place while that place
    waits and no run came after it, and is taken with it if that place is
    taken in the token's cycle. A place is due the cycle after its first
    token arrives once the runs before it have left, all due places are
    taken when the current run is free, and the run behind them loads in
    that cycle. With no run behind them, due places wait while two or more
    taken tokens are still to leave. Taken tokens leave one a cycle, and a
    place is in use until its last member has left. The join does not look
    at ping numbers, so the headers carry none here. takes gives, for each
    gap with headers, the cycle in which its first place was taken."""
    entries = arrivals_of(lines, headers, starts)
    runs = [entry for entry in entries if entry[1] is not None]
    total = len(runs)
    if not total:
        return Fill(0, 0, 0, 0, 0, {})
    arrived = 0
    admitted = 0
    head = 0
    tokens = deque()
    leaving = []
    last_leave = -1
    peak = 0
    places_peak = 0
    held_peak = 0
    group_peak = 0
    headers_lost = 0
    takes = {}
    newest = None
    runs_since = True
    labels = 0

    # The first ping is open in half 0 from a header long before
    lost = False
    half = 0
    taken = 1
    walk = None
    previous = []
    index = 0
    written = []
    current = None
    joined = False
    last = None
    cycle = entries[0][0] - QUEUE_CYCLES
    while arrived < len(entries) or head < total or current is not None or tokens:
        leaving = [entry for entry in leaving if entry[1] >= cycle]
        places = len(tokens) + len(set(entry[3] for entry in leaving))
        places_peak = max(places_peak, places)
        held_peak = max(held_peak, sum(len(place[2]) for place in tokens) + len(leaving))

        # A token comes alone in its cycle and is placed before the take
        if arrived < len(entries) and entries[arrived][0] - QUEUE_CYCLES <= cycle and entries[arrived][1] is None:
            entry = entries[arrived]
            arrived += 1
            if not runs_since and tokens and tokens[-1] is newest and len(newest[2]) < wcd_model.TOKEN_GROUP:
                newest[2].append(cycle)
                group_peak = max(group_peak, len(newest[2]))
            elif places < wcd_model.TOKEN_PLACES:
                newest = [admitted, cycle + 1, [cycle], entry[2]]
                tokens.append(newest)
                runs_since = False
                group_peak = max(group_peak, 1)
            else:
                headers_lost += 1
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

        due = 0
        while due < len(tokens) and tokens[due][1] <= cycle and tokens[due][0] == head:
            due += 1
        run = runs[head] if head < total and runs[head][0] <= cycle else None
        if due and current is None and (run is not None or len(leaving) < 2):
            busy = set(entry[2] for entry in leaving if entry[0] < cycle and entry[2] is not None)
            for _ in range(due):
                place = tokens.popleft()
                takes.setdefault(place[3], cycle)
                for _ in place[2]:
                    closes = None if lost else half
                    last_leave = max(cycle + 1, last_leave + 1)
                    leaving.append((cycle, last_leave, closes, id(place)))
                    busy.add(closes)
                    half = taken % 2
                    taken += 1
                    lost = half in busy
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
            admitted += 1
            runs_since = True
        peak = max(peak, admitted - head)
        cycle += 1

        # An idle labeler only lets the queue grow until the next load
        if current is None and head == admitted and not tokens and not leaving and arrived < len(entries):
            cycle = max(cycle, entries[arrived][0] - QUEUE_CYCLES)
    return Fill(peak, places_peak, headers_lost, held_peak, group_peak, takes)


ModelFill = namedtuple("ModelFill", "peak over_limit labels places lost held group")


class Unshared(Model):
    """The model's back end with the halves never busy, as in the walk bench."""

    def close_bounds(self, close, now=None):
        return -1, -1


# Ping numbers of the headers
# The first ping is number 0. Headers then rise by one, all carry 0x5A5A,
# or each repeats the number before, follows it or jumps at random.
NUMBERINGS = ("rising", "repeated", "mixed")


def header_numbers(numbering):
    rng = random.Random(1)
    number = 0
    while True:
        if numbering == "rising":
            number = (number + 1) & 0xFFFF
        elif numbering == "repeated":
            number = 0x5A5A
        else:
            choice = rng.randrange(3)
            if choice == 1:
                number = (number + 1) & 0xFFFF
            elif choice == 2:
                number = rng.randrange(1 << 16)
        yield number


def queue_fill_model(lines, headers=(), starts=None, numbering="rising"):
    """The same stream on the model's back end. With no line starts of its
    own the model takes the input as legal and never drops, so it counts the
    runs that the queue's limit would drop instead."""
    model = Unshared([])
    ping = Ping(0, -LINE_PERIOD, 511, CONFIG_DEFAULT)
    model.pings.append(ping)
    line_of = {}
    numbers = header_numbers(numbering)
    for ready, line, start, end in arrivals_of(lines, headers, starts):
        if line is None:
            ping = Ping(len(model.pings), ready - RUN_DELAY, next(numbers) << 16 | 511, CONFIG_DEFAULT)
            model.pings.append(ping)
            line_of = {}
            continue
        number = line_of.setdefault(line, len(line_of))
        ping.runs.append(Run(number, start, end, 100 * (end - start + 1), ready=ready, ping=ping.index))
    model.back_end()
    labels = max(ping.labeler.next_label for ping in model.pings if ping.labeler is not None)
    return ModelFill(model.queue_peak, model.would_drop, labels, model.places_peak, len(model.header_lost_times),
                     model.held_peak, model.group_peak)


def fill_lines(tiles):
    count = len(tiles)
    return [tile_line(tiles[line % count]) for line in range(FILL_LINES)]


# Headers between lines
# A header starts a new ping with all 256 labels free and no line before,
# and every due place goes in one take, so headers cost the walk no cycle.
# But the ping after a ping without runs is lost whenever the ping before
# that closes, and its runs are then dropped one a cycle, and a header that
# can join no place and finds all four in use is lost. A layout places a
# number of headers four cycles apart in every gap, the first at a given
# offset from the line's first beat, and one header can also go in every
# other gap.
HEADER_COUNTS = (1, 2, 4, 24)
HEADER_SPACING = 4


def layout_name(layout):
    count, first, every = layout
    if count == 0:
        return "none"
    spread = "" if count == 1 else ", %d cycles apart" % HEADER_SPACING
    return "%d in every %sgap from cycle %d%s" % (count, "" if every == 1 else "other ", first, spread)


def offsets_of(count):
    """Every first offset that keeps count headers inside the gap."""
    return range(BEATS, LINE_PERIOD - HEADER_SPACING * (count - 1))


def layouts_of(count, every=False):
    """Every layout of count headers a gap, or for the search only one: the
    latest for two and four, the earliest for one and for 24."""
    if count == 0:
        return [(0, 0, 1)]
    offsets = list(offsets_of(count))
    if not every:
        offsets = [offsets[-1] if 1 < count < HEADER_COUNTS[-1] else offsets[0]]
    found = [(count, first, 1) for first in offsets]
    if count == 1:
        found += [(1, first, 2) for first in offsets]
    return found


def headers_of(layout, count=FILL_LINES):
    number, first, every = layout
    return [(gap, first + HEADER_SPACING * index) for gap in range(every - 1, count - 1, every) for index in range(number)]


def queue_fill(tiles, layouts=((0, 0, 1),)):
    """Largest fill of a pattern over the header layouts, and that layout."""
    lines = fill_lines(tiles)
    return max((queue_fill_fast(lines, headers_of(layout))[0], layout) for layout in layouts)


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
KINDS = (0,) + HEADER_COUNTS


def exhaustive(count, period):
    """Largest cost, and largest fill for each number of headers in a gap,
    over every cycle of count lines."""
    tiles = ["".join(bits) for bits in itertools.product("01", repeat=period) if "1" in bits]
    cost = None
    fills = [None] * len(KINDS)
    for pattern in itertools.product(tiles, repeat=count):
        if pattern[0] != min(pattern):
            continue
        for kind, headers in enumerate(KINDS):
            fills[kind] = keep(fills[kind], queue_fill(pattern, layouts_of(headers)), pattern)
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
        elif fill[0][1][0] == 0:
            patterns.append(pattern_name(fill[1]))
        else:
            patterns.append("%s (%s)" % (pattern_name(fill[1]), layout_name(fill[0][1])))
    print("%-44s %s %s  %s" % (family, cycles, peaks, "; ".join(patterns)))


def confirm(title, fill, limit):
    """The fast walk's fill of a pattern and layout against the model's back
    end, and against the run limit."""
    (peak, layout), pattern = fill
    headers = headers_of(layout)
    _, places, lost = queue_fill_fast(fill_lines(pattern), headers)[:3]
    peak_model, over_limit, labels, places_model, lost_model = queue_fill_model(fill_lines(pattern), headers)[:5]
    failed = False
    for numbering in NUMBERINGS[1:]:
        other = queue_fill_model(fill_lines(pattern), headers, numbering=numbering)
        if (other.peak, other.places, other.lost) != (peak_model, places_model, lost_model):
            print("FAIL with %s ping numbers the model gives a peak of %d runs, %d places and %d headers lost"
                  % (numbering, other.peak, other.places, other.lost))
            failed = True
    runs = [len(runs_of(tile_line(tile))) for tile in pattern]
    print("%s: %s, %s runs a line, %d lines every %d cycles, headers: %s, peak %d runs on the model's back "
          "end with no limit, %d runs over the limit of %d, at most %d labels in a ping, at most %d token "
          "places in use, %d headers lost"
          % (title, pattern_name(pattern), "/".join(map(str, runs)), FILL_LINES, LINE_PERIOD, layout_name(layout),
             peak_model, over_limit, limit, labels, places_model, lost_model))
    # The model opens the first ping with a token of its own, which the
    # fast walk leaves out, so places are compared only with headers.
    if layout[0] == 0:
        places = places_model
    if (peak_model, places_model, lost_model) != (peak, places, lost):
        print("FAIL the fast walk gives a peak of %d runs, %d places and %d headers lost, the model %d, %d and %d"
              % (peak, places, lost, peak_model, places_model, lost_model))
        failed = True
    if over_limit:
        print("FAIL %d runs of a legal stream would be dropped at the limit of %d" % (over_limit, limit))
        failed = True
    return failed, places


def fewest_lost_headers(pattern):
    """Fewest headers, four cycles apart in one gap, that lose a header,
    over every gap and every place of the first header in it."""
    lines = fill_lines(pattern)
    for count in range(1, HEADER_COUNTS[-1] + 1):
        for gap in range(FILL_LINES - 1):
            for first in offsets_of(count):
                headers = [(gap, first + HEADER_SPACING * index) for index in range(count)]
                if queue_fill_fast(lines, headers)[2]:
                    return count, gap, first
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=60)
    parser.add_argument("--steps", type=int, default=400)
    parser.add_argument("--limit", type=int, default=QUEUE_RUN_LIMIT,
                        help="runs that the queue takes, to see the search fail below the design's")
    options = parser.parse_args()
    wcd_model.QUEUE_RUN_LIMIT = options.limit

    print("%-44s %8s %s  %s" % ("family", "cycles", " ".join("%5s" % ("h=%d" % kind) for kind in KINDS),
                                "worst patterns (tiles, one per line): cycles; fill with 0, 1, 2, 4 and 24 "
                                "headers in a gap"))
    overall = None
    fullest = [None] * len(KINDS)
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
    show("local search on cycles, seed %d, %d restarts" % (options.seed, options.restarts), best, [None] * len(KINDS))
    overall = keep(overall, *best)

    fills = []
    for headers in KINDS:
        rng = random.Random(options.seed)
        best = None
        layouts = layouts_of(headers)
        for _ in range(options.restarts):
            best = keep(best, *local_search(rng, options.steps, lambda pattern: queue_fill(pattern, layouts)))
        fills.append(best)
    show("local search on the fill, seed %d, %d restarts" % (options.seed, options.restarts), None, fills)
    fullest = [keep(best, *fill) for best, fill in zip(fullest, fills)]

    fills = [last_beat_search(layouts_of(headers)) for headers in KINDS]
    show("a comb, runs ending in the last beat, combs", None, fills)
    fullest = [keep(best, *fill) for best, fill in zip(fullest, fills)]

    # Every place in the gap on the fullest patterns
    for kind, headers in enumerate(KINDS):
        fullest[kind] = keep(fullest[kind], queue_fill(fullest[kind][1], layouts_of(headers, every=True)),
                             fullest[kind][1])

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

    places = 0
    for kind, headers in enumerate(KINDS):
        title = "fullest with %d headers in a gap" % headers if headers else "fullest without headers"
        missed, used = confirm(title, fullest[kind], options.limit)
        failed |= missed
        places = max(places, used)
    print("largest number of token places in use: %d of %d" % (places, wcd_model.TOKEN_PLACES))

    lost = fewest_lost_headers(fullest[0][1])
    if lost is None:
        print("no header is lost with up to %d headers in one gap of %s" % (HEADER_COUNTS[-1], pattern_name(fullest[0][1])))
    else:
        count, gap, first = lost
        print("fewest headers in one gap that lose a header: %d, %d cycles apart from cycle %d after line %d of %s"
              % (count, HEADER_SPACING, first, gap, pattern_name(fullest[0][1])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
