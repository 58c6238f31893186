#!/usr/bin/env python3
"""Compare the model's walk with the RTL's, cycle by cycle, run by run.

    python3 model/walk_match.py stimulus FOLDER
    python3 model/walk_match.py compare FOLDER [--model DIR]

The first writes a stimulus file for each stream and the list of streams.
The simulator runs the walk bench (tb/unit/wcd_walk_tb.sv) on each and
leaves a trace of every read of a previous run, every retirement, every
queue drop, every take of header tokens with their lost bits, every token
leaving, every overrun pulse and every token's pass-on. The second runs the
model on the same arrival cycles and fails on any difference, or on a
stream whose trace is missing or unfinished. It also gives the model's
largest number of token places in use and of tokens in one place, and the
headers refused, of each stream.
"""

import argparse
import os
import random
import sys

BEAMS = 256
BEATS = 32
FIRST_CYCLE = 40
TOKEN_LEAD = 16
CONFIG = 0x00003030


# Streams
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


def tile_lines(tiles, count):
    return [[int(tiles[line % len(tiles)][beam % len(tiles[line % len(tiles)])]) for beam in range(BEAMS)]
            for line in range(count)]


def random_lines(rng, count, density):
    return [[1 if rng.random() < density else 0 for _ in range(BEAMS)] for _ in range(count)]


def unread_lines(count, runs):
    """Lines of many one-beam runs, each followed by a line of one run at
    beam 0, which leaves all but one of them unread."""
    many = [1 if beam % 2 == 0 and beam < 2 * runs else 0 for beam in range(BEAMS)]
    one = [1] + [0] * (BEAMS - 1)
    return [many if line % 2 == 0 else one for line in range(count)]


def stream(pings, period, gap=None):
    """Arrival words of a stream of pings, each a list of lines: a token,
    then every run in the cycle of the beat that holds its end. The next
    ping's token comes gap cycles after the last line."""
    words = []
    cycle = FIRST_CYCLE
    for number, lines in enumerate(pings):
        words.append((cycle - TOKEN_LEAD, "token", number, 0, 0))
        for line, bits in enumerate(lines):
            for start, end in runs_of(bits):
                words.append((cycle + end // 8, "run", line, start, end))
            cycle += period
        cycle += TOKEN_LEAD + 1 if gap is None else gap
    return words


def headed(rows, period, headers, first=0, step=1, number=1, numbers=None):
    """Arrival words of lines period cycles apart with headers between them.
    headers(line) gives the offsets, from the start of that line, of the
    headers after it, each between the line's last beat and the next line.
    A header comes before the first line and after the last, and the line
    count starts again at every header. Ping numbers rise by step from
    number, modulo 65,536, or are taken in turn from numbers."""
    if numbers is None:
        numbers = rising_numbers((number - step) & 0xFFFF, step)
    words = [(first + FIRST_CYCLE - TOKEN_LEAD, "token", next(numbers), 0, 0)]
    line = 0
    for index, bits in enumerate(rows):
        cycle = first + FIRST_CYCLE + index * period
        for start, end in runs_of(bits):
            words.append((cycle + end // 8, "run", line, start, end))
        line += 1
        offsets = headers(index) if index < len(rows) - 1 else [BEATS]
        for offset in offsets:
            if not BEATS <= offset < period:
                raise ValueError("header at %d is not between lines" % offset)
            words.append((cycle + offset, "token", next(numbers), 0, 0))
            line = 0
    return words


def rising_numbers(number, step):
    while True:
        yield number
        number = (number + step) & 0xFFFF


def mixed_numbers(seed):
    """Ping numbers that repeat the one before, follow it or jump at random,
    about a third of each."""
    rng = random.Random(seed)
    number = rng.randrange(1 << 16)
    while True:
        yield number
        choice = rng.randrange(3)
        if choice == 1:
            number = (number + 1) & 0xFFFF
        elif choice == 2:
            number = rng.randrange(1 << 16)


def example_pings(offsets, spacing=3000):
    """The two pings of the header example, once for each place of the second
    header: a comb and a full row, a header, and three combs 128 cycles apart.
    The next pair follows spacing cycles after the last comb."""
    comb = [1 - beam % 2 for beam in range(BEAMS)]
    full = [1] * BEAMS
    words = []
    first = 0
    for number, offset in enumerate(offsets):
        episode = headed([comb, full, comb, comb, comb], 128, lambda index: [offset] if index == 1 else [])
        for cycle, kind, line, start, end in episode:
            if kind == "token":
                if cycle - FIRST_CYCLE > 4 * 128:
                    continue
                line += 2 * number
            words.append((cycle + first, kind, line, start, end))
        first += 4 * 128 + spacing
    last = words[-1][0]
    words.append((last + BEATS, "token", 2 * len(offsets), 0, 0))
    return words


def streams():
    rng = random.Random(7)
    found = [
        ("comb_128", stream([tile_lines(["01", "10"], 60)], 128)),
        ("comb_full_128", stream([tile_lines(["10", "11"], 60)], 128)),
        ("triples_128", stream([tile_lines(["01001", "10100", "11010"], 60)], 128)),
        ("comb_100", stream([tile_lines(["01", "10"], 40)], 100)),
        ("unread_128", stream([unread_lines(40, 100)], 128)),
        ("unread_32", stream([unread_lines(40, 100)], 32)),
    ]
    for period in (128, 64, 40, 32):
        for density in (0.3, 0.5, 0.7):
            name = "random_%d_%d" % (period, round(density * 10))
            found.append((name, stream([random_lines(rng, 48, density)], period)))
    found.append(("pings_64", stream([random_lines(rng, 30, 0.5) for _ in range(3)], 64, gap=8000)))
    found.append(("pings_32", stream([random_lines(rng, 30, 0.5) for _ in range(2)], 32)))

    # Headers between lines at one line per 128 cycles
    # Alternating combs with a header every ten lines, the comb and full row
    # of the header example with the second header early, midway and last in
    # its gap, that pair in turn with a header after each pair, and combs
    # with a header after every line. Then two, four and six headers in one
    # gap, four cycles apart or spread over it. Six headers overflow the
    # token queue while the first waits behind a full row, and the ping
    # after a ping without runs is lost whenever their tokens are taken in
    # consecutive cycles.
    places = [32, 33, 60, 96, 126, 127]
    found.append(("comb_pings_128", stream([tile_lines(["01", "10"], 10) for _ in range(12)], 128, gap=0)))
    found.append(("example_128", example_pings([32, 64, 100, 127])))
    found.append(("comb_full_headed", headed(tile_lines(["10", "11"], 48), 128,
                                             lambda index: [places[index // 2 % 6]] if index % 2 else [])))
    found.append(("comb_headed", headed(tile_lines(["01", "10"], 48), 128, lambda index: [places[index % 6]])))
    found.append(("headers_2", headed(tile_lines(["10", "11"], 32), 128,
                                      lambda index: [[32, 36], [60, 120], [122, 127]][index // 2 % 3] if index % 2 else [])))
    found.append(("headers_4", headed(tile_lines(["10", "11"], 32), 128,
                                      lambda index: [[32, 36, 40, 44], [40, 70, 100, 127]][index // 2 % 2] if index % 2 else [])))
    found.append(("headers_6", headed(tile_lines(["10", "11"], 16), 128,
                                      lambda index: [32, 36, 40, 44, 48, 52] if index % 2 else [])))

    # Several headers in every gap of alternating combs, and of the comb and
    # full row in turn. All due tokens go in one take, so no run is held
    # back, but the ping after a ping without runs finds its half closed by
    # the same take and is lost. From five headers in a gap on, headers find
    # every token place in use and are lost.
    spread = random.Random(11)
    found.append(("comb_headers_2", headed(tile_lines(["01", "10"], 64), 128, lambda index: [123, 127])))
    found.append(("comb_headers_4", headed(tile_lines(["01", "10"], 32), 128,
                                           lambda index: [[32, 36, 40, 44], [112, 116, 120, 124]][index % 2])))
    found.append(("comb_headers_24", headed(tile_lines(["01", "10"], 16), 128,
                                            lambda index: list(range(32, 128, 4)))))
    found.append(("comb_full_headers_24", headed(tile_lines(["10", "11"], 16), 128,
                                                 lambda index: list(range(32, 128, 4)))))
    found.append(("comb_headers_spread", headed(tile_lines(["01", "10"], 32), 128,
                                                lambda index: sorted(spread.sample(range(32, 128, 4), index % 5)))))
    found.append(("comb_full_headers_spread", headed(tile_lines(["10", "11"], 32), 128,
                                                     lambda index: sorted(spread.sample(range(32, 128), index % 4 + 1)))))

    # Bursts of headers four cycles apart behind the worst lines
    # A burst after a full row or the four-run line over a comb waits for
    # that walk, so its tokens join one place. The first opens an empty
    # ping and the rest are lost with the two combs after them, and one
    # header then opens a ping that keeps its lines. The first header of a
    # burst moves over the gap from burst to burst.
    comb, full, odd = tile_line("10"), [1] * BEAMS, tile_line("01")
    four = [1 if beam <= 249 or beam % 2 == 1 else 0 for beam in range(BEAMS)]
    for count in (5, 8, 24):
        firsts = list(range(32, 128 - 4 * (count - 1), max(1, (96 - 4 * (count - 1)) // 5)))
        rows = []
        for block in range(12):
            rows += [comb, full if block % 2 == 0 else four, comb, odd]
        found.append(("burst_%d" % count, headed(rows, 128, lambda index: burst_gap(index, count, firsts))))

    # The same eight headers with ping numbers two apart, and with one
    # number for every header. A token joins a place whatever its number,
    # so each burst takes one place as above and loses the same pings. The
    # third and later members leave with the second member's number counted
    # on, not their own.
    found.append(("burst_8_apart", headed(rows, 128, lambda index: burst_gap(index, 8, [32, 45, 58, 71, 84, 97]),
                                          step=2)))
    found.append(("burst_8_same", headed(rows, 128, lambda index: burst_gap(index, 8, [32, 45, 58, 71, 84, 97]),
                                         step=0, number=0x5A5A)))

    # Eight headers whose ping numbers wrap from 65,535 to 0 within a burst
    found.append(("burst_8_wrap", headed(rows, 128, lambda index: burst_gap(index, 8, [32, 45, 58, 71, 84, 97]),
                                         number=65530)))

    # Bursts of 5 to 24 headers, each behind a comb and a full row and
    # followed by one header that restarts the pings
    rows = [comb, full, comb] * 20
    found.append(("burst_mixed", headed(rows, 128, mixed_gap)))

    # The same bursts with ping numbers that repeat, follow or jump
    found.append(("burst_mixed_numbers", headed(rows, 128, mixed_gap, numbers=mixed_numbers(13))))

    # A line without runs between two gaps, so that a burst runs on for
    # twice the gap behind the walk of a full row over a comb. Tokens that
    # come while two or more taken tokens are still to leave wait in a
    # place of their own.
    empty = [0] * BEAMS
    rows = [comb, full, empty, comb, odd] * 4
    found.append(("burst_long", headed(rows, 128, lambda index: list(range(32, 128, 4))
                                       if index % 5 in (1, 2) else [40] if index % 5 == 4 else [])))
    return found


def tile_line(tile):
    return [int(tile[beam % len(tile)]) for beam in range(BEAMS)]


def burst_gap(index, count, firsts):
    """count headers four cycles apart after the second line of each block
    of four, and one header after its last line."""
    block, line = divmod(index, 4)
    if line == 1:
        first = firsts[block % len(firsts)]
        return list(range(first, first + 4 * count, 4))
    return [32 + 24 * (block % 4)] if line == 3 else []


def mixed_gap(index):
    """5 to 24 headers after each full row, from a first place that moves
    over the gap, and one header after the comb that follows."""
    block, line = divmod(index, 3)
    if line == 1:
        count = 5 + block % 20
        first = 32 + (block * 7) % (97 - 4 * count)
        return list(range(first, first + 4 * count, 4))
    return [127 - 8 * (block % 12)] if line == 2 else []


def write_stimulus(folder):
    names = []
    for name, words in streams():
        with open(os.path.join(folder, name + ".hex"), "w") as out:
            for cycle, kind, line, start, end in words:
                if kind == "token":
                    low = 1 << 30 | line
                else:
                    low = line << 21 | start << 8 | end
                out.write("%016x\n" % (cycle << 32 | low))
            last = max(word[0] for word in words)
            out.write("%016x\n" % ((last + 4 * len(words) + 2000) << 32 | 3 << 30))
        names.append(name)
    with open(os.path.join(folder, "streams"), "w") as out:
        out.write("\n".join(names) + "\n")


# Model side
def model_trace(words):
    from labeling import Run
    from wcd_model import QUEUE_CYCLES, RUN_DELAY, RUN_DROP, Model, Ping

    class Traced(Model):
        def labeler_cycle(self, queue, cycle):
            labeler = self.ping.labeler if self.ping is not None else None
            seen = len(labeler.reads) if labeler is not None else 0
            retired = Model.labeler_cycle(self, queue, cycle)
            if labeler is not None:
                for line, start in labeler.reads[seen:]:
                    self.trace.append(("R", cycle, line, start))
            if retired is not None:
                self.trace.append(("T", cycle, retired.line, retired.start))
            return retired

        # The walk bench ties half_busy low, so a ping always finds its half free
        def close_bounds(self, close, now=None):
            return -1, -1

    model = Traced([], walk_drops=True)
    model.trace = []
    for cycle, kind, line, start, end in words:
        ready = cycle + QUEUE_CYCLES
        if kind == "token":
            model.pings.append(Ping(len(model.pings), ready - RUN_DELAY, line << 16 | 511, CONFIG))
        else:
            ping = model.pings[-1]
            ping.runs.append(Run(line, start, end, 100, ready=ready, ping=ping.index))
    model.back_end()
    model.trace += [("K", cycle, count, lost) for cycle, count, lost in model.token_takes]
    model.trace += [("L", cycle, number, first, int(model.pings[index].lost))
                    for cycle, number, first, index in model.token_leaves]
    model.trace += [("O", cycle) for cycle in model.overrun_pulses]
    model.trace += [("P", cycle, number, int(lost), runs, drops) for cycle, number, lost, runs, drops in model.token_ends]
    drops = {}
    for cycle, kind in model.counted:
        if kind == RUN_DROP:
            drops[cycle] = drops.get(cycle, 0) + 1
    tokens = (model.places_peak, model.group_peak, len(model.header_lost_times))
    return model.trace + [("D", cycle, count) for cycle, count in sorted(drops.items())], tokens


def rtl_trace(path):
    if not os.path.exists(path):
        return None
    trace = []
    finished = False
    with open(path) as lines:
        for text in lines:
            fields = text.split()
            if fields and fields[0] in ("R", "T", "K") and len(fields) == 4:
                trace.append((fields[0],) + tuple(int(field) for field in fields[1:]))
            elif fields and fields[0] == "D" and len(fields) == 3:
                trace.append((fields[0], int(fields[1]), int(fields[2])))
            elif fields and fields[0] == "L" and len(fields) == 5:
                trace.append(("L",) + tuple(int(field) for field in fields[1:]))
            elif fields and fields[0] == "O" and len(fields) == 2:
                trace.append(("O", int(fields[1])))
            elif fields and fields[0] == "P" and len(fields) == 6:
                trace.append(("P",) + tuple(int(field) for field in fields[1:]))
            elif fields and fields[0] == "E" and len(fields) == 2:
                finished = True
            else:
                raise ValueError("%s: cannot read %r" % (path, text))
    return trace if finished else None


def first_difference(model, rtl):
    for index in range(max(len(model), len(rtl))):
        left = model[index] if index < len(model) else None
        right = rtl[index] if index < len(rtl) else None
        if left != right:
            return "model %s, RTL %s" % (left, right)
    return "-"


def compare(folder):
    path = os.path.join(folder, "streams")
    if not os.path.exists(path):
        print("FAIL no stream list in %s" % folder)
        return 1
    names = open(path).read().split()
    words_of = dict(streams())
    failures = 0
    print("%-24s %6s %7s %7s %6s %6s %5s %6s %5s %7s  %s" % ("stream", "runs", "retire", "read", "drops", "differ",
                                                             "lost", "places", "group", "refused", "first difference"))
    for name in names:
        rtl = rtl_trace(os.path.join(folder, name + ".trace"))
        if rtl is None:
            print("FAIL %s: no finished trace from the simulator" % name)
            failures += 1
            continue
        model, tokens = model_trace(words_of[name])
        differ = 0
        notes = []
        for kind in ("T", "R", "D", "K", "L", "O", "P"):
            mine = sorted(entry for entry in model if entry[0] == kind)
            theirs = sorted(entry for entry in rtl if entry[0] == kind)
            if mine != theirs:
                differ += len(set(mine) ^ set(theirs)) or 1
                notes.append(first_difference(mine, theirs))
        runs = sum(1 for word in words_of[name] if word[1] == "run")
        retired = sum(1 for entry in rtl if entry[0] == "T")
        reads = sum(1 for entry in rtl if entry[0] == "R")
        dropped = sum(entry[2] for entry in rtl if entry[0] == "D")
        lost = sum(bin(entry[3]).count("1") for entry in rtl if entry[0] == "K")
        print("%-24s %6d %7d %7d %6d %6d %5d %6d %5d %7d  %s" % (name, runs, retired, reads, dropped, differ, lost,
                                                                tokens[0], tokens[1], tokens[2],
                                                                notes[0] if notes else "-"))
        if differ or not retired:
            failures += 1
    if failures:
        print("FAIL %d of %d streams differ from the model or did not run" % (failures, len(names)))
        return 1
    print("PASS the model's walk matches the RTL's in all %d streams" % len(names))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("stimulus", "compare"))
    parser.add_argument("folder")
    parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)))
    options = parser.parse_args()
    sys.path.insert(0, os.path.abspath(options.model))
    if options.action == "stimulus":
        os.makedirs(options.folder, exist_ok=True)
        write_stimulus(options.folder)
        return 0
    return compare(options.folder)


if __name__ == "__main__":
    sys.exit(main())
