#!/usr/bin/env python3
"""Search for the most header tokens, token places and members of one group
that legal input holds at once in the token queue.

    python3 model/token_bound.py [--places N] [--group N] [--jobs N]

Lines come one every 128 cycles from the families of worst_lines.py, and
headers at least four cycles apart anywhere in the gaps. A header beat lies
between the line before (first beat at t) and the next, in t+32 to t+127,
so its token enters the queue in t+73 to t+168, after every run of the line
before (t+41 to t+72) and before any run of the next (from t+169). Tokens of
different gaps therefore never share a place, and the tokens of one gap
depend on the walk only through the cycle from which the gap's first place
is taken, its take offset. Every token of the gap that enters before that
cycle joins the first place. A later one is taken in the cycle after it
enters, or, while two or more taken tokens are still to leave, waits in a
place that the tokens after it join. Taken tokens leave one a cycle.

The search plays each pattern with a few layouts of the number of headers
in each gap (none, one, several), which fixes the pings and so the take
offsets, and reads the take offset of every gap. It then gives each gap
with several headers the layout that makes the most of its take offset
for each figure, found by playing the tokens of one gap alone over every
count and first place four cycles apart, and plays the whole stream again.
Random layouts with spacings of four cycles or more are played besides.
The stream that reaches each figure is confirmed on the model's back end.
Then the patterns that reached a figure get a gap one or two line periods
longer, filled with headers. The search fails if any stream loses a header,
which --places and --group cut below the design's sizes to see it fail.

A token joins a place whatever its ping number, so the search places
headers without numbers. The model's back end confirms each figure with
headers whose numbers rise by one, repeat one number, or repeat, follow and
jump at random, and the search fails if these give different figures.
"""

import argparse
import itertools
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wcd_model  # noqa: E402
from worst_lines import (BEAMS, BEATS, FILL_LINES, NUMBERINGS, fill_lines, last_beat_line,  # noqa: E402
                         pattern_name, queue_fill_fast, queue_fill_model)
from wcd_model import LINE_PERIOD, QUEUE_CYCLES, RUN_DELAY  # noqa: E402

SPACING = 4
FIRST_OFFSET = BEATS
ENTRY_DELAY = RUN_DELAY - QUEUE_CYCLES
FIGURES = ("tokens", "places", "group", "lost")
STREAM_LINES = 12

# Headers in each gap, repeated over the stream: 0 none, 1 one header, 2
# several. One header opens a ping that keeps its lines, several open an
# empty ping and lose the rest, with the lines after them.
CLASSES = ((2,), (0, 2), (2, 0), (1, 2), (2, 1), (0, 0, 2), (0, 2, 0), (2, 0, 0), (0, 1, 2), (1, 0, 2))


# Line families of the fill search
def patterns():
    for count, largest in ((2, 7), (3, 5)):
        for period in range(2, largest + 1):
            tiles = ["".join(bits) for bits in itertools.product("01", repeat=period) if "1" in bits]
            for pattern in itertools.product(tiles, repeat=count):
                if pattern[0] == min(pattern):
                    yield pattern
    for end in range(200, BEAMS):
        line = "".join(str(bit) for bit in last_beat_line(end))
        for before in ("01", "10"):
            for after in ("01", "10"):
                yield (before, line) + tuple(after if index % 2 == 0 else after[::-1]
                                             for index in range(FILL_LINES - 2))


# Tokens of one gap alone
def gap_tokens(take, offsets):
    """Tokens, places, largest group and headers lost for header beats at
    the given offsets in one gap, with the gap's first place taken from
    cycle take. Cycles count from the first beat of the line before, and
    the next line's first run stands at the queue head from the cycle in
    which it can be loaded at the earliest."""
    arrivals = sorted(offset + ENTRY_DELAY for offset in offsets)
    next_run = LINE_PERIOD + RUN_DELAY
    places = []
    leaving = []
    last_leave = -1
    newest = None
    peaks = [0, 0, 0]
    lost = 0
    index = 0
    cycle = arrivals[0]
    while index < len(arrivals) or leaving or any(not place["taken"] for place in places):
        leaving = [entry for entry in leaving if entry[0] >= cycle]
        waiting = [place for place in places if not place["taken"]]
        used = len(waiting) + len(set(id(entry[1]) for entry in leaving))
        held = sum(len(place["members"]) for place in waiting) + len(leaving)
        peaks[0] = max(peaks[0], held)
        peaks[1] = max(peaks[1], used)
        if index < len(arrivals) and arrivals[index] == cycle:
            index += 1
            if newest is not None and not newest["taken"] and len(newest["members"]) < wcd_model.TOKEN_GROUP:
                newest["members"].append(cycle)
                peaks[2] = max(peaks[2], len(newest["members"]))
            elif used < wcd_model.TOKEN_PLACES:
                newest = {"members": [cycle], "taken": False, "seen": cycle + 1}
                places.append(newest)
                waiting.append(newest)
                peaks[2] = max(peaks[2], 1)
            else:
                lost += 1
        due = [place for place in waiting if place["seen"] <= cycle]
        if due and cycle >= take and (cycle >= next_run or len(leaving) < 2):
            for place in due:
                place["taken"] = True
                for _ in place["members"]:
                    last_leave = max(cycle + 1, last_leave + 1)
                    leaving.append((last_leave, place))
        cycle += 1
    return peaks[0], peaks[1], peaks[2], lost


def regular_layouts():
    """Two or more headers four cycles apart, from every first place."""
    for count in range(2, (LINE_PERIOD - FIRST_OFFSET - 1) // SPACING + 2):
        for first in range(FIRST_OFFSET, LINE_PERIOD - SPACING * (count - 1)):
            yield tuple(first + SPACING * index for index in range(count))


def best_layouts(take):
    """For each figure, the regular layout that makes the most of it in one
    gap with that take offset, and the figure."""
    best = [None] * len(FIGURES)
    for layout in regular_layouts():
        figures = gap_tokens(take, layout)
        for kind, value in enumerate(figures):
            if best[kind] is None or value > best[kind][0]:
                best[kind] = (value, layout)
    return best


def random_layout(rng):
    offsets = []
    offset = FIRST_OFFSET + rng.randrange(SPACING * 4)
    while offset < LINE_PERIOD:
        offsets.append(offset)
        offset += SPACING + (rng.randrange(8) if rng.random() < 0.5 else 0)
    return tuple(offsets[:max(2, len(offsets) - rng.randrange(len(offsets)))])


# Whole streams
def base_headers(classes, lines):
    headers = {}
    for gap in range(lines - 1):
        kind = classes[gap % len(classes)]
        if kind:
            headers[gap] = (FIRST_OFFSET,) if kind == 1 else (FIRST_OFFSET, FIRST_OFFSET + SPACING)
    return headers


def flatten(headers):
    return [(gap, offset) for gap in sorted(headers) for offset in headers[gap]]


def stream_lines(pattern):
    return fill_lines(pattern)[:STREAM_LINES]


def with_gap(pattern, skipped):
    """The pattern's lines and their first beats, with skipped lines left
    out after line LONG_GAP_AFTER."""
    lines = stream_lines(pattern)
    starts = [LINE_PERIOD * (line + (skipped if line > LONG_GAP_AFTER else 0)) for line in range(len(lines))]
    return lines, starts


def play(pattern, headers, skipped=0):
    lines, starts = with_gap(pattern, skipped)
    fill = queue_fill_fast(lines, flatten(headers), starts)
    return (fill.held, fill.places, fill.group, fill.lost), fill


# Longer gaps
# Lines come at most once every 128 cycles, so a line may be left out, and
# headers then fill the whole gap. Line 5 of each pattern is followed by a
# gap of one or two more line periods with headers four cycles apart from a
# first place to its end, and line 2 by one header that starts the ping of
# lines 3 to 5.
LONG_GAP_AFTER = 5


def long_gaps(pattern):
    best = [None] * len(FIGURES)
    for skipped in (1, 2):
        end = LINE_PERIOD * (skipped + 1)
        for first in range(FIRST_OFFSET, FIRST_OFFSET + LINE_PERIOD - BEATS):
            headers = {2: (FIRST_OFFSET,), LONG_GAP_AFTER: tuple(range(first, end, SPACING))}
            figures, _ = play(pattern, headers, skipped)
            for kind, value in enumerate(figures):
                if best[kind] is None or value > best[kind][0]:
                    best[kind] = (value, pattern, skipped, dict(headers))
    return best


def confirm(lines, headers, starts=None):
    """Tokens, places, largest group and headers lost on the model's back
    end, the same for every numbering of the headers, or None."""
    found = {}
    for numbering in NUMBERINGS:
        model = queue_fill_model(lines, headers, starts, numbering)
        found[numbering] = (model.held, model.places, model.group, model.lost)
    if len(set(found.values())) > 1:
        print("FAIL the ping numbers change the figures: %s"
              % "; ".join("%s %s" % (numbering, figures) for numbering, figures in found.items()))
        return None
    return found[NUMBERINGS[0]]


TABLE = {}


def search_slice(jobs):
    """Best of each figure over a slice of the patterns. Layouts are tried
    again only for take offsets not yet seen in the slice."""
    seen = set()
    best = [None] * len(FIGURES)
    played = 0
    for job in jobs:
        found, count = search_pattern(job, seen)
        played += count
        for kind in range(len(FIGURES)):
            if found[kind] is not None and (best[kind] is None or found[kind][0] > best[kind][0]):
                best[kind] = found[kind]
    return best, played


def search_pattern(job, seen):
    """Best of each figure over the layouts of one pattern."""
    pattern, seed = job
    rng = random.Random(seed)
    best = [None] * len(FIGURES)
    played = 0

    def keep(figures, classes, headers):
        for kind, value in enumerate(figures):
            if best[kind] is None or value > best[kind][0]:
                best[kind] = (value, pattern, classes, dict(headers))

    for classes in CLASSES:
        base = base_headers(classes, STREAM_LINES)
        figures, fill = play(pattern, base)
        played += 1
        keep(figures, classes, base)
        takes = {gap: fill.takes[gap] - LINE_PERIOD * gap for gap in base if gap in fill.takes}
        several = [gap for gap in base if len(base[gap]) > 1 and gap in takes]
        signature = (classes, tuple(takes[gap] for gap in sorted(takes)))
        if not several or signature in seen:
            continue
        seen.add(signature)
        for kind in range(len(FIGURES)):
            headers = dict(base)
            for gap in several:
                headers[gap] = TABLE[takes[gap]][kind][1] if takes[gap] in TABLE else best_layouts(takes[gap])[kind][1]
            figures, _ = play(pattern, headers)
            played += 1
            keep(figures, classes, headers)
        headers = dict(base)
        for gap in several:
            headers[gap] = random_layout(rng)
        figures, _ = play(pattern, headers)
        played += 1
        keep(figures, classes, headers)
    return best, played


def headers_name(headers):
    counts = {}
    for gap in sorted(headers):
        offsets = headers[gap]
        if len(offsets) == 1:
            text = "1 at %d" % offsets[0]
        elif all(later - earlier == SPACING for earlier, later in zip(offsets, offsets[1:])):
            text = "%d from %d" % (len(offsets), offsets[0])
        else:
            text = "%d at %s" % (len(offsets), ",".join(map(str, offsets)))
        counts.setdefault(text, []).append(gap)
    return "; ".join("%s after lines %s" % (text, ",".join(map(str, gaps))) for text, gaps in counts.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--places", type=int, default=wcd_model.TOKEN_PLACES,
                        help="token places, to see the search fail below the design's")
    parser.add_argument("--group", type=int, default=wcd_model.TOKEN_GROUP,
                        help="tokens a place holds, to see the search fail below the design's")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=0, help="patterns to play, 0 for all")
    options = parser.parse_args()
    wcd_model.TOKEN_PLACES = options.places
    wcd_model.TOKEN_GROUP = options.group

    # One gap alone, every take offset
    print("token places %d, tokens a place holds %d" % (options.places, options.group))
    gap_best = [None] * len(FIGURES)
    for take in range(FIRST_OFFSET + ENTRY_DELAY + 1, 2 * LINE_PERIOD + ENTRY_DELAY):
        TABLE[take] = best_layouts(take)
        for kind, (value, layout) in enumerate(TABLE[take]):
            if gap_best[kind] is None or value > gap_best[kind][0]:
                gap_best[kind] = (value, take, layout)
    for kind, name in enumerate(FIGURES):
        value, take, layout = gap_best[kind]
        print("one gap alone, most %s: %d, take offset %d, %d headers from %d"
              % (name, value, take, len(layout), layout[0]))

    # Whole streams over the families
    jobs = [(pattern, options.seed + number) for number, pattern in enumerate(patterns())]
    if options.limit:
        jobs = jobs[:options.limit]
    best = [None] * len(FIGURES)
    played = 0
    slices = [jobs[index::options.jobs] for index in range(options.jobs)]
    if options.jobs > 1:
        with multiprocessing.Pool(options.jobs) as pool:
            results = pool.map(search_slice, slices)
    else:
        results = [search_slice(slices[0])]
    for found, count in results:
        played += count
        for kind in range(len(FIGURES)):
            if found[kind] is not None and (best[kind] is None or found[kind][0] > best[kind][0]):
                best[kind] = found[kind]
    print("%d patterns, %d streams of %d lines every %d cycles" % (len(jobs), played, STREAM_LINES, LINE_PERIOD))

    # Confirm on the model
    failed = False
    for kind, name in enumerate(FIGURES):
        value, pattern, classes, headers = best[kind]
        figures = confirm(stream_lines(pattern), flatten(headers))
        if figures is None:
            failed = True
            continue
        print("most %s: %d, %s, headers %s; on the model's back end %d tokens, %d places, group of %d, %d lost"
              % (name, value, pattern_name(pattern), headers_name(headers), *figures))
        if figures[kind] != value:
            print("FAIL the fast walk gives %d %s, the model %d" % (value, name, figures[kind]))
            failed = True
    # Longer gaps behind the patterns that reached a figure
    chosen = [best[kind][1] for kind in range(len(FIGURES))] + [("10", "11")]
    longest = [None] * len(FIGURES)
    for pattern in dict.fromkeys(chosen):
        for kind, found in enumerate(long_gaps(pattern)):
            if longest[kind] is None or found[0] > longest[kind][0]:
                longest[kind] = found
    for kind, name in enumerate(FIGURES):
        value, pattern, skipped, headers = longest[kind]
        lines, starts = with_gap(pattern, skipped)
        figures = confirm(lines, flatten(headers), starts)
        if figures is None:
            failed = True
            continue
        print("with a gap %d line%s longer, most %s: %d, %s, headers %s; on the model's back end %d tokens, %d places, "
              "group of %d, %d lost" % (skipped, "" if skipped == 1 else "s", name, value, pattern_name(pattern),
                                        headers_name(headers), *figures))
        if figures[kind] != value:
            print("FAIL the fast walk gives %d %s, the model %d" % (value, name, figures[kind]))
            failed = True
    lost = max(best[3][0], longest[3][0])
    if lost:
        print("FAIL legal input loses %d headers with %d token places of %d tokens each"
              % (lost, options.places, options.group))
        failed = True
    else:
        print("no header lost with %d token places of %d tokens each" % (options.places, options.group))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
