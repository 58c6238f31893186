#!/usr/bin/env python3
"""Transaction-level reference model of the wcd block.

The model reads a case's stimulus events and works out what the block must
show at its ports: the mask beats with their exact cycles, the region beats
in order, and the final sticky bits, counters and PING register. The front
end, the run queue, the labeler and the regions are exact. The close engine
and the overrun rule depend on cycle timing, so they are modelled with lower
and upper bounds, and a case whose outcome falls between the bounds is
refused as undecidable rather than guessed.

    python3 model/wcd_model.py tests/cases/<case>      compare with the files
    python3 model/wcd_model.py --summary tests/cases/<case>
"""

import os
import sys
from bisect import bisect_left, bisect_right
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from labeling import Labeler, Run, Token, close_ping  # noqa: E402

LATENCY = 44
LINE_PERIOD = 128
RUN_DELAY = 43
BEATS = 32
LINE_RATE_CYCLES = 35
MAX_LINE = 511
QUEUE_RUN_LIMIT = 132
QUEUE_CYCLES = 2
TOKEN_PLACES = 4
TOKEN_GROUP = 63
TOKEN_PASS_CYCLES = 2
QUEUE_DROPS_MAX = 0x7FFF
STALL_CYCLES = 1024
CONFIG_DEFAULT = 0x00003030
CONFIG_APPLIED = 200
CONFIG_NOT_YET = 3
CLEAR_WINDOW = 60

KIND_BEAT = 0x01
KIND_FIRST = 0x02
KIND_HEADER = 0x03
KIND_STRAY = 0x04
KIND_CONFIG = 0x10
KIND_CLEAR = 0x11
KIND_READ = 0x12
KIND_READY = 0x20
KIND_END = 0xFF

SHORT_LINE, STRAY_BEAT, LINE_RATE, NO_HEADER, RUN_DROP, LABEL_FULL, OVERRUN, REGION_STALL = range(8)

INTENSITY_MAX = (1 << 23) - 1
BEAM_MOMENT_MAX = (1 << 23) - 1
RANGE_MOMENT_MAX = (1 << 22) - 1


class Undecidable(Exception):
    """The outcome depends on timing finer than the model resolves."""


# Hex files
def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits, header):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def stim_word(event):
    cycle, kind, data = event
    return (cycle << 72) | (kind << 64) | data


def parse_stim(words):
    return [(word >> 72, (word >> 64) & 0xFF, word & ((1 << 64) - 1)) for word in words]


# Line processing
def samples_of(beats):
    values = []
    for data in beats:
        for lane in range(8):
            values.append((data >> (8 * lane)) & 0xFF)
    return values


def pack(values):
    data = 0
    for lane, value in enumerate(values):
        data |= value << (8 * lane)
    return data


def mask_line(values, gated, level):
    if gated:
        return [0] * len(values)
    peak = max(values) if values else 0
    return [value if value + level >= peak else 0 for value in values]


def cfar(masked, alpha):
    count = len(masked)
    flags = []
    for beam, value in enumerate(masked):
        total = 0
        cells = 0
        for offset in range(2, 8):
            for other in (beam - offset, beam + offset):
                if 0 <= other < count:
                    total += masked[other]
                    cells += 1
        flags.append(1 if value > 0 and 16 * cells * value > alpha * total else 0)
    return flags


def find_runs(line, masked, flags, beat_cycles):
    runs = []
    beam = 0
    while beam < len(flags):
        if not flags[beam]:
            beam += 1
            continue
        start = beam
        while beam + 1 < len(flags) and flags[beam + 1]:
            beam += 1
        intensity = sum(masked[start:beam + 1])
        runs.append(Run(line, start, beam, intensity, ready=beat_cycles[beam // 8] + RUN_DELAY))
        beam += 1
    return runs


class Ping:
    def __init__(self, index, cycle, data, config):
        self.index = index
        self.cycle = cycle
        self.number = (data >> 16) & 0xFFFF
        self.min_range = data & 0x1FF
        self.level = config & 0xFF
        self.alpha = (config >> 8) & 0xFF
        self.line_count = 0
        self.runs = []
        self.token_number = self.number
        self.lost = False
        self.queue_drops = 0
        self.pop_drops = 0
        self.header_lost = False
        self.regions = []
        self.labeler = None


class Model:
    def __init__(self, events, overlap_retire=True, walk_drops=False):
        self.overlap_retire = overlap_retire
        self.walk_drops = walk_drops
        self.events = sorted(events, key=lambda event: event[0])
        self.mask = []
        self.pings = []
        self.counted = []
        self.clears = []
        self.ready_changes = [(0, 1)]
        self.line_starts = []
        self.would_drop = 0
        self.config_writes = [(-10 ** 9, CONFIG_DEFAULT)]

    # Settings at a header
    def config_at(self, cycle):
        value = None
        for written, data in self.config_writes:
            age = cycle - written
            if age >= CONFIG_APPLIED:
                value = data
            elif age > CONFIG_NOT_YET:
                raise Undecidable("header at %d is %d cycles after a CONFIG write" % (cycle, age))
        return value

    def count(self, cycle, kind):
        self.counted.append((cycle, kind))

    # Framing
    def front_end(self):
        open_line = None
        starts = []
        ping = None

        def close_line(cycle):
            line = open_line
            if len(line["beats"]) < BEATS:
                if line["ignored"]:
                    raise Undecidable("a line ignored for its rate ends short at %d" % cycle)
                self.count(cycle, SHORT_LINE)
            if not line["ignored"]:
                self.finish_line(line, ping)

        for cycle, kind, data in self.events:
            if kind in (KIND_BEAT, KIND_FIRST, KIND_HEADER, KIND_STRAY):
                if open_line is not None and open_line["last"] < cycle - 1:
                    close_line(open_line["last"] + 1)
                    open_line = None

            if kind == KIND_HEADER:
                if open_line is not None:
                    close_line(cycle)
                    open_line = None
                ping = Ping(len(self.pings), cycle, data, self.config_at(cycle))
                self.pings.append(ping)
            elif kind == KIND_FIRST:
                if open_line is not None:
                    close_line(cycle)
                ignored = len(starts) >= 2 and cycle - starts[-2] < LINE_RATE_CYCLES
                if ignored:
                    self.count(cycle, LINE_RATE)
                else:
                    starts.append(cycle)
                    self.line_starts.append(cycle)
                open_line = {"start": cycle, "last": cycle, "beats": [(cycle, data)], "ignored": ignored}
            elif kind in (KIND_BEAT, KIND_STRAY):
                stray = open_line is None
                if stray != (kind == KIND_STRAY):
                    raise ValueError("beat at %d is %s stray" % (cycle, "" if stray else "not"))
                if stray:
                    self.count(cycle, STRAY_BEAT)
                else:
                    open_line["beats"].append((cycle, data))
                    open_line["last"] = cycle
            elif kind == KIND_CONFIG:
                self.config_writes.append((cycle, data & 0xFFFF))
            elif kind == KIND_CLEAR:
                self.clears.append(cycle)
            elif kind == KIND_READY:
                self.ready_changes.append((cycle, data & 1))
            elif kind == KIND_READ:
                pass
            elif kind == KIND_END:
                self.end_cycle = cycle
            else:
                raise ValueError("unknown event kind %#x at %d" % (kind, cycle))

            if open_line is not None and len(open_line["beats"]) == BEATS:
                close_line(cycle + 1)
                open_line = None
        if open_line is not None:
            close_line(open_line["last"] + 1)

    def finish_line(self, line, ping):
        cycles = [cycle for cycle, _ in line["beats"]]
        values = samples_of([data for _, data in line["beats"]])
        if ping is None:
            self.count(line["start"], NO_HEADER)
            masked = [0] * len(values)
            flags = [0] * len(values)
        else:
            number = min(ping.line_count, MAX_LINE)
            ping.line_count += 1
            masked = mask_line(values, number >= ping.min_range or number >= MAX_LINE, ping.level)
            flags = cfar(masked, ping.alpha)
            for run in find_runs(number, masked, flags, cycles):
                run.ping = ping.index
                ping.runs.append(run)
        for beat, cycle in enumerate(cycles):
            data = pack(masked[8 * beat:8 * beat + 8])
            detect = sum(flags[8 * beat + lane] << lane for lane in range(8))
            self.mask.append((cycle + LATENCY, 1 if beat == 0 else 0, detect, data))

    # Ready windows
    def ready_low_windows(self):
        windows = []
        low_since = None
        for cycle, value in sorted(self.ready_changes):
            if value == 0 and low_since is None:
                low_since = cycle
            elif value == 1 and low_since is not None:
                windows.append((low_since, cycle))
                low_since = None
        if low_since is not None:
            windows.append((low_since, 10 ** 12))
        return windows

    def low_cycles(self, first, last):
        return sum(max(0, min(last, end) - max(first, start)) for start, end in self.windows)

    def high_cycle_after(self, first, needed):
        """First cycle by which `needed` cycles with region_ready high have passed."""
        cycle = first
        for start, end in self.windows:
            if end <= cycle:
                continue
            if start >= cycle + needed:
                break
            if start > cycle:
                needed -= start - cycle
            cycle = max(cycle, end)
        return cycle + needed


    # Run queue and labeler, cycle by cycle
    def back_end(self):
        self.windows = self.ready_low_windows()
        entries = []
        for ping in self.pings:
            entries.append(Token(ping.index, ping.cycle + RUN_DELAY))
            entries.extend(ping.runs)
        entries.sort(key=lambda entry: entry.ready)
        self.queue_peak = 0
        self.retire_times = []
        self.closes = []
        self.lost_times = []
        self.header_lost_times = []
        self.token_takes = []
        self.token_ends = []
        self.half_owner = [None, None]
        self.ping = None
        self.token_leaves = []
        self.leaving = []
        self.last_leave = -1
        self.overrun_pulses = []
        self.places_peak = 0
        self.taken = 0

        # The specification holds that legal input never fills the queue, so
        # for legal input the walk's own timing only reports where it would.
        legal = self.legal_input()
        queue = deque()
        self.tokens = []
        self.runs_in = 0
        self.runs_out = 0
        self.drops_since_token = 0
        self.newest_place = None
        self.runs_since_token = False
        self.group_peak = 0
        self.held_peak = 0
        waiting = 0
        cycle = entries[0].ready - QUEUE_CYCLES if entries else 0
        while waiting < len(entries) or queue or self.tokens or self.walk_open() or self.leaving:
            occupancy = len(queue)
            places = self.places_used(cycle)
            self.places_peak = max(self.places_peak, places)
            self.held_peak = max(self.held_peak, self.tokens_held(cycle))

            # A token comes alone in its cycle. It is placed before this
            # cycle's take, because a token that joins a place in the cycle
            # in which that place is taken is taken with it.
            if waiting < len(entries) and entries[waiting].ready - QUEUE_CYCLES <= cycle \
                    and isinstance(entries[waiting], Token):
                entry = entries[waiting]
                waiting += 1
                if waiting < len(entries) and entries[waiting].ready == entry.ready:
                    raise ValueError("a run arrives with the token of ping %d" % entry.ping)
                self.token_arrives(entry, cycle, places)
            self.labeler_cycle(queue, cycle)

            # Up to four runs a cycle, held against the fill at the start of
            # the cycle, before this cycle's load, as in the queue
            arrived = 0
            while waiting < len(entries) and entries[waiting].ready - QUEUE_CYCLES <= cycle:
                entry = entries[waiting]
                waiting += 1
                if isinstance(entry, Token):
                    raise ValueError("the token of ping %d arrives with a run" % entry.ping)
                self.runs_since_token = True
                full = occupancy + arrived >= QUEUE_RUN_LIMIT
                if full and (self.walk_drops or not legal):
                    self.count(cycle, RUN_DROP)
                    self.drops_since_token += 1
                    continue
                if full:
                    self.would_drop += 1
                queue.append(entry)
                self.runs_in += 1
                arrived += 1
            self.queue_peak = max(self.queue_peak, len(queue))

            cycle += 1
            if not queue and not self.tokens and not self.leaving and waiting < len(entries) and not self.walk_open():
                cycle = max(cycle, entries[waiting].ready - QUEUE_CYCLES)

        # the final ping stays open: its records leave only at a later header
        self.last_cycle = cycle

    def token_arrives(self, token, cycle, places):
        """A token with no run admitted or dropped since the newest kept
        token joins that token's place while the place still waits and holds
        fewer than TOKEN_GROUP, whatever its ping number. Otherwise it takes
        a place of its own, keeping the number of runs taken before it and
        the runs dropped since the last token kept. With all places in use
        it is lost, and its drops wait for the next one."""
        newest = self.newest_place
        number = self.pings[token.ping].number
        if (newest is not None and newest in self.tokens and not self.runs_since_token
                and len(newest.members) < TOKEN_GROUP):
            if len(newest.members) == 1:
                newest.second = number
            newest.members.append(token)
            self.group_peak = max(self.group_peak, len(newest.members))
            return
        if places >= TOKEN_PLACES:
            self.pings[token.ping].header_lost = True
            self.header_lost_times.append(cycle)
            return
        place = TokenPlace(token, self.runs_in, cycle + 1, min(self.drops_since_token, QUEUE_DROPS_MAX))
        self.drops_since_token = 0
        self.runs_since_token = False
        self.newest_place = place
        self.group_peak = max(self.group_peak, 1)
        self.tokens.append(place)

    def legal_input(self):
        """Lines start at least LINE_PERIOD cycles apart, headers or not."""
        for earlier, later in zip(self.line_starts, self.line_starts[1:]):
            if later - earlier < LINE_PERIOD:
                return False
        return True

    def walk_open(self):
        return self.ping is not None and self.ping.labeler is not None and self.ping.labeler.current is not None

    def token_due(self, place, cycle):
        if len(self.tokens) <= place:
            return False
        waiting = self.tokens[place]
        return waiting.seen <= cycle and waiting.mark == self.runs_out

    def labeler_cycle(self, queue, cycle):
        """One labeler cycle: at most one previous run read, one run retired
        and one run taken from the queue. A run can be taken from the cycle
        given by its ready time. Returns the retired run or None.

        A place is due once every run before it has left the queue, and all
        due places are taken together in the cycle that frees the current
        run, the oldest token with the counts of the run retiring then. The
        run after them loads in that same cycle. With no run behind them,
        due places wait while two or more taken tokens are still to leave,
        since they would leave no earlier. Runs of a lost ping, and runs
        before the first header, are dropped one a cycle.
        """
        head = queue[0] if queue and queue[0].ready <= cycle else None
        due = 0
        while due < TOKEN_PLACES and self.token_due(due, cycle):
            due += 1
        labeler = self.ping.labeler if self.ping is not None else None

        retired = None
        if labeler is not None:
            full_before = labeler.full_drops
            retired, loaded = labeler.cycle(None if due else head, self.overlap_retire)
            if retired is not None:
                if labeler.full_drops != full_before:
                    self.count(cycle, LABEL_FULL)
                else:
                    self.retire_times.append(cycle)
            if loaded:
                self.pop(queue)
            if labeler.current is not None or not due:
                return retired
        elif not due:
            if head is not None:
                self.pop(queue)
                if self.ping is not None:
                    self.ping.pop_drops += 1
            return retired
        if head is None and len(self.leaving) >= 2:
            return retired

        taken = [member for place in self.tokens[:due] for member in place.members]
        self.take_tokens(taken, cycle, self.tokens[:due])
        del self.tokens[:due]
        if head is not None:
            if self.ping.labeler is not None:
                self.ping.labeler.cycle(head, self.overlap_retire)
            else:
                self.ping.pop_drops += 1
            self.pop(queue)
        return retired

    def pop(self, queue):
        queue.popleft()
        self.runs_out += 1

    def places_used(self, cycle):
        """Token places in use at the start of a cycle: places waiting, and
        taken places with a member that has not yet left."""
        self.leaving = [entry for entry in self.leaving if entry["leave"] >= cycle]
        return len(self.tokens) + len(set(id(entry["place"]) for entry in self.leaving))

    def tokens_held(self, cycle):
        """Tokens in the queue at the start of a cycle, each member of a
        group counted."""
        return sum(len(place.members) for place in self.tokens) + len(self.leaving)

    # Pings, halves and closes
    def take_tokens(self, tokens, cycle, places):
        """Each token of a take ends the ping before it and opens its own,
        a group's members in turn. The tokens leave one a cycle from the
        cycle after the take, and the figures reach the regions a cycle
        later. A half is busy while a token that closes it has still to
        leave, including an earlier token of this take. Only the first
        member of a place carries the place's drops, and only the first two
        carry their own ping numbers."""
        place_of = {}
        for place in places:
            for index, (member, number) in enumerate(zip(place.members, place.numbers(self.pings))):
                place_of[id(member)] = place
                member.drops = place.drops if index == 0 else 0
                self.pings[member.ping].token_number = number
        busy = set(entry["closes"].half for entry in self.leaving
                   if entry["take"] < cycle and entry["closes"] is not None and not entry["closes"].lost)
        lost = []
        for order, token in enumerate(tokens):
            previous = self.ping
            leave = max(cycle + 1, self.last_leave + 1)
            self.last_leave = leave
            self.leaving.append({"take": cycle, "leave": leave, "closes": previous, "place": place_of[id(token)]})
            if previous is not None:
                previous.queue_drops = token.drops
                labeler = previous.labeler
                runs = drops = 0
                if order == 0:
                    runs = len(labeler.labeled) if labeler is not None else 0
                    drops = previous.pop_drops + (labeler.full_drops if labeler is not None else 0)
                self.token_ends.append((leave + 1, previous.token_number, previous.lost,
                                        min(runs, 0xFFFF), min(drops + token.drops, 0xFFFF)))
                if not previous.lost:
                    self.schedule_close(previous, leave - 1)
                    busy.add(previous.half)
            ping = self.pings[token.ping]
            self.token_leaves.append((leave, ping.token_number, int(order == 0), ping.index))

            # Halves alternate with every token taken, a lost ping's too
            half = self.taken % 2
            self.taken += 1
            ping.lost = half in busy
            owner = self.half_owner[half]
            if owner is not None and not ping.lost:
                low, high = self.close_bounds(owner.close, cycle)
                if low > cycle:
                    ping.lost = True
                elif high >= cycle:
                    raise Undecidable("ping %d starts at %d while the close of ping %d ends in %d..%d"
                                      % (ping.index, cycle, owner.index, low, high))
            if ping.lost:
                self.lost_times.append(cycle)
                self.overrun_pulses.append(leave + 1)
                self.count(leave, OVERRUN)
            else:
                if ping.token_number != ping.number:
                    raise ValueError("ping %d opens live with the number %d counted on, not its own %d"
                                     % (ping.index, ping.token_number, ping.number))
                self.half_owner[half] = ping
                ping.labeler = Labeler()
            ping.start = cycle
            ping.half = half
            lost.append(ping.lost)
            self.ping = ping
        self.token_takes.append((cycle, len(tokens), sum(int(flag) << order for order, flag in enumerate(lost))))

    def schedule_close(self, ping, cycle):
        regions = close_ping(ping.labeler)
        ping.regions = regions
        before = self.pings[ping.index - 1] if ping.index > 0 else None
        ping.predecessor = before if before is not None and not before.lost else None
        lost = 0
        while before is not None and before.lost:
            lost += 1
            before = self.pings[before.index - 1] if before.index > 0 else None
        close = {"ping": ping, "ended": cycle, "previous": self.closes[-1] if self.closes else None,
                 "labels": ping.labeler.next_label, "regions": len(regions),
                 "previous_regions": len(ping.predecessor.regions) if ping.predecessor else 0,
                 "lost": lost}
        ping.close = close
        self.closes.append(close)

    def close_bounds(self, close, now=None):
        """Earliest and latest cycle at which a close sends its last beat."""
        previous = close["previous"]
        start_low = close["ended"] + 1
        start_high = close["ended"] + 8
        if previous is not None:
            previous_low, previous_high = self.close_bounds(previous, now)
            start_low = max(start_low, previous_low)
            start_high = max(start_high, previous_high)
        close["start"] = (start_low, start_high)
        labels, regions, previous_regions = close["labels"], close["regions"], close["previous_regions"]
        end_low = self.high_cycle_after(start_low, 1 + 3 * regions)
        base = (2 * labels + 2 * (labels - regions) + regions
                + -(-regions // 8) * (8 + -(-previous_regions // 2) + 24) + 28)
        end_high = start_high + base
        while True:
            grown = start_high + base + self.low_cycles(start_high, end_high) + self.busy_cycles(start_high, end_high)
            if grown <= end_high:
                break
            end_high = grown
        close["end"] = (end_low, end_high)
        return end_low, end_high

    def busy_cycles(self, first, last):
        """Cycles in which live runs may hold a shared port: a labeled run
        holds them in the cycle it retires and the two after it."""
        busy = 0
        covered = first
        for index in range(bisect_left(self.retire_times, first - 2), bisect_right(self.retire_times, last)):
            retire = self.retire_times[index]
            low = max(retire, covered)
            high = min(retire + 3, last)
            if high > low:
                busy += high - low
                covered = high
        return busy

    # Results
    def finish(self):
        if self.header_lost_times:
            raise Undecidable("a header token at %d finds %d tokens waiting, and the model does not "
                              "follow a lost header past the labeler" % (self.header_lost_times[0], TOKEN_PLACES))
        for close in self.closes:
            self.close_bounds(close)

        # a region beat that waits on region_ready
        for low_start, low_end in self.windows:
            if low_end - low_start < STALL_CYCLES:
                continue
            active = [close for close in self.closes
                      if close["start"][0] < low_end and close["end"][1] > low_start]
            if not active:
                continue
            first = active[0]
            if first["start"][0] >= low_start and first["start"][1] + STALL_CYCLES + 16 <= low_end:
                self.count(first["start"][1] + STALL_CYCLES, REGION_STALL)
            else:
                raise Undecidable("region_ready low over %d..%d meets a close in progress" % (low_start, low_end))

        self.region_beats = []
        for close in self.closes:
            self.region_beats.extend(self.close_beats(close))

    def close_beats(self, close):
        ping = close["ping"]
        labeler = ping.labeler
        dropped = labeler.full_drops + ping.queue_drops
        summary = (ping.number | len(ping.regions) << 16 | (labeler.full_drops > 0) << 25
                   | (ping.queue_drops > 0) << 26 | min(close["lost"], 15) << 28
                   | min(len(labeler.labeled), 0xFFFF) << 32 | min(dropped, 0xFFFF) << 48)
        beats = [summary]
        previous = ping.predecessor.regions if ping.predecessor is not None else []
        for number, (_, record, _) in enumerate(ping.regions):
            association = None
            for other_number, (_, other, _) in enumerate(previous):
                if overlaps(record, other):
                    association = other_number
                    break
            found = association is not None
            beats.append(number | (association or 0) << 8 | found << 16 | ping.number << 32)
            words = record_words(record)
            beats.append(words[0] | words[1] << 32)
            beats.append(words[2] | words[3] << 32)
        return [(0, beat) for beat in beats[:-1]] + [(1, beats[-1])]

    def counters(self):
        values = [0] * 8
        cleared = sorted(self.clears)
        for clear in cleared:
            for cycle, kind in self.counted:
                if clear - 8 <= cycle <= clear + CLEAR_WINDOW:
                    raise Undecidable("an event at %d meets the clear at %d" % (cycle, clear))
        last_clear = cleared[-1] if cleared else -1
        for cycle, kind in self.counted:
            if cycle > last_clear:
                values[kind] = min(values[kind] + 1, 0xFFFF)
        status = sum(1 << kind for kind in range(8) if values[kind])
        return status, values

    def ping_register(self):
        last = self.pings[-1].number if self.pings else 0
        return last | (len(self.closes) & 0xFFFF) << 16


class TokenPlace:
    """A place of the token queue: the tokens of a group in arrival order,
    the runs taken before the first (its mark), the cycle from which it can
    be due, and the runs dropped since the token before it."""

    def __init__(self, token, mark, seen, drops):
        self.members = [token]
        self.mark = mark
        self.seen = seen
        self.drops = drops
        self.second = None

    def numbers(self, pings):
        """Ping numbers that the members carry as they leave. Only the
        first two numbers are kept, and each later member counts on from
        the one before, as the labeler forms it."""
        first = pings[self.members[0].ping].number
        return [first] + [(self.second + index) & 0xFFFF for index in range(len(self.members) - 1)]


def overlaps(first, second):
    return (first["beam_min"] <= second["beam_max"] and second["beam_min"] <= first["beam_max"]
            and first["line_first"] // 2 <= second["line_last"] // 2
            and second["line_first"] // 2 <= first["line_last"] // 2)


def record_words(record):
    intensity = record["intensity"]
    beam_moment = record["beam_moment"]
    range_moment = record["range_moment"]
    word0 = record["area"] | record["line_last"] << 17
    word1 = min(intensity, INTENSITY_MAX) | (intensity > INTENSITY_MAX) << 23 | record["beam_min"] << 24
    word2 = min(beam_moment, BEAM_MOMENT_MAX) | (beam_moment > BEAM_MOMENT_MAX) << 23 | record["beam_max"] << 24
    word3 = min(range_moment, RANGE_MOMENT_MAX) | (range_moment > RANGE_MOMENT_MAX) << 22 | record["line_first"] << 23
    return word0, word1, word2, word3


def run_model(events, overlap_retire=True, walk_drops=False):
    model = Model(events, overlap_retire, walk_drops)
    model.front_end()
    model.back_end()
    model.finish()
    return model


def expected_files(model, checks=7):
    """The words of mask.hex, region.hex and final.hex."""
    mask = [cycle << 80 | first << 72 | detect << 64 | data for cycle, first, detect, data in model.mask]
    region = [last << 64 | data for last, data in model.region_beats]
    status, values = model.counters()
    final = [checks, status] + values + [model.ping_register(), len(model.events), len(mask), len(region)]
    return mask, region, final


def compare(folder):
    events = parse_stim(read_hex(os.path.join(folder, "stim.hex")))
    final_words = read_hex(os.path.join(folder, "final.hex"))
    model = run_model(events)
    mask, region, final = expected_files(model, final_words[0])
    failures = 0
    for name, words in (("mask.hex", mask), ("region.hex", region), ("final.hex", final)):
        stored = read_hex(os.path.join(folder, name))
        if stored != words:
            failures += 1
            print("%s: %s differs from the model" % (folder, name))
    return failures


def summary(folder):
    events = parse_stim(read_hex(os.path.join(folder, "stim.hex")))
    model = run_model(events)
    status, values = model.counters()
    print("%s: %d events, %d mask beats, %d region beats, %d pings, %d closed"
          % (folder, len(model.events), len(model.mask), len(model.region_beats),
             len(model.pings), len(model.closes)))
    print("  status %02x, counters %s, queue peak %d" % (status, values, model.queue_peak))
    for close in model.closes:
        ping = close["ping"]
        print("  ping %d (number %d): %d labels, %d regions, %d labeled runs, %d dropped, close %d..%d"
              % (ping.index, ping.number, close["labels"], close["regions"], len(ping.labeler.labeled),
                 ping.labeler.full_drops + ping.queue_drops, close["start"][0], close["end"][1]))


def main(arguments):
    show = "--summary" in arguments
    folders = [argument for argument in arguments if not argument.startswith("--")]
    if not folders:
        print("usage: wcd_model.py [--summary] CASE_FOLDER...")
        return 2
    failures = 0
    for folder in folders:
        if show:
            summary(folder)
        else:
            failures += compare(folder)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
