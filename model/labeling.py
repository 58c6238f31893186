"""Run labeling of one ping: the labeler's walk, the close, and a flood fill.

The walk follows the labeler cycle by cycle. Each cycle it may consume one
run of the previous line and retire one run of the current line, and every
label read from the previous line is translated through the alias table of
live roots before it is compared. The flood fill is the plain 8-connected
definition and shares nothing with the walk except the rule that decides
which runs get a label.
"""

from collections import deque

LABELS = 256


class Run:
    __slots__ = ("line", "start", "end", "intensity", "beam_sum", "ready", "ping")

    def __init__(self, line, start, end, intensity, beam_sum=None, ready=0, ping=None):
        self.line = line
        self.start = start
        self.end = end
        self.intensity = intensity
        if beam_sum is None:
            beam_sum = (start + end) * (end - start + 1) // 2
        self.beam_sum = beam_sum
        self.ready = ready
        self.ping = ping

    def __repr__(self):
        return "Run(%d, %d..%d)" % (self.line, self.start, self.end)


def touches(start1, end1, start2, end2):
    return start1 <= end2 + 1 and start2 <= end1 + 1


class Token:
    __slots__ = ("ping", "ready", "drops")

    def __init__(self, ping, ready=0):
        self.ping = ping
        self.ready = ready
        self.drops = 0


class Labeler:
    """One ping's labeler state, stepped a cycle at a time.

    The current run is held apart from the queue, as in the RTL: it is
    loaded from the queue head in the cycle that frees it and retires in a
    later cycle. With translate=False a label read from the previous line is
    looked up one level in the equivalence table instead of the alias table,
    which is the labeler that the design review found to split a two-legged
    plume.
    """

    def __init__(self, translate=True):
        self.translate = translate
        self.alias = [None] * LABELS
        self.eq = {}
        self.next_label = 0
        self.labeled = []
        self.new_label_runs = []
        self.full_drops = 0
        self.walk_line = None
        self.prev = []
        self.index = 0
        self.written = []
        self.current = None
        self.group = None
        self.last = None
        self.walk_cycles = {}
        self.reads = []

    # Roots and unions
    def root(self, label):
        if self.translate:
            return self.alias[label]
        return self.eq[label]

    def union(self, root_a, root_b):
        low, high = min(root_a, root_b), max(root_a, root_b)
        if self.translate:
            for label in range(self.next_label):
                if self.alias[label] == high:
                    self.alias[label] = low
        self.eq[high] = low
        return low

    def fold(self, run):
        root = self.root(run[2])
        if self.group is None:
            self.group = root
        elif root != self.group:
            self.group = self.union(root, self.group)

    def adopt(self, run, current):
        """Root that a newly loaded run starts with: that of run if they touch."""
        if run is not None and touches(run[0], run[1], current.start, current.end):
            return self.root(run[2])
        return None

    def retire(self, current):
        label = self.group
        if label is None:
            if self.next_label < LABELS:
                label = self.next_label
                self.next_label += 1
                self.alias[label] = label
                self.eq[label] = label
                self.new_label_runs.append(current)
            else:
                self.full_drops += 1
        if label is not None:
            self.written.append((current.start, current.end, label))
            self.labeled.append((current, label))
        self.group = None

    # One cycle
    def cycle(self, head, overlap=True):
        """The current run reads at most one previous run and may retire, and
        a free current run is loaded from head, a run or None. Returns the
        retired run or None, and whether head was loaded.

        A walk ends when the first run of a later line is loaded, and any
        previous runs that it has not read are left unread. With overlap
        False that load waits for a cycle that starts with no current run.
        """
        current = self.current
        prev = self.prev
        written_before = len(self.written)
        consumed = False
        retired = None
        if current is not None:
            self.walk_cycles[self.walk_line] += 1
            reach = current.end + 1
            if self.index < len(prev) and prev[self.index][0] <= reach:
                run = prev[self.index]
                self.index += 1
                self.last = run
                self.reads.append((self.walk_line - 1, run[0]))
                consumed = True
                if touches(run[0], run[1], current.start, current.end):
                    self.fold(run)
            if self.index >= len(prev) or prev[self.index][0] > reach:
                self.retire(current)
                retired = current
                self.current = None
        if head is None or self.current is not None:
            return retired, False

        # next run of the walk
        # It starts with the root of the last consumed run if they touch. A
        # cycle that reads nothing lets it read the next previous run now,
        # unless the last consumed run touches it too, because joining the
        # two roots would be a second union.
        if head.line == self.walk_line:
            meets_last = self.last is not None and touches(self.last[0], self.last[1], head.start, head.end)
            self.group = self.root(self.last[2]) if meets_last else None
            if not consumed and not meets_last and self.index < len(prev) and prev[self.index][0] <= head.end + 1:
                self.last = prev[self.index]
                self.index += 1
                self.reads.append((self.walk_line - 1, self.last[0]))
                self.group = self.adopt(self.last, head)
            self.current = head
            return retired, True

        # first run of a new walk
        # It may read the first run of the line before in its load cycle,
        # from the runs that had retired before this cycle, whatever the
        # ending walk does in the same cycle.
        if not overlap and current is not None:
            return retired, False
        follows = self.walk_line is not None and head.line == self.walk_line + 1
        self.prev = self.written if follows else []
        self.walk_line = head.line
        self.walk_cycles[head.line] = 0
        self.written = []
        self.index = 0
        self.last = None
        self.group = None
        if follows and written_before and self.prev[0][0] <= head.end + 1:
            self.last = self.prev[0]
            self.index = 1
            self.reads.append((head.line - 1, self.last[0]))
            self.group = self.adopt(self.last, head)
        self.current = head
        return retired, True


def label_lines(runs, translate=True):
    """Label a ping's runs, all present at once. Returns the Labeler."""
    labeler = Labeler(translate)
    queue = deque(sorted(runs, key=lambda run: (run.line, run.start)))
    while queue or labeler.current is not None:
        retired, loaded = labeler.cycle(queue[0] if queue else None)
        if loaded:
            queue.popleft()
    return labeler


# Records
def run_record(run):
    length = run.end - run.start + 1
    return {
        "area": length,
        "line_first": run.line,
        "line_last": run.line,
        "intensity": run.intensity,
        "beam_min": run.start,
        "beam_max": run.end,
        "beam_moment": run.beam_sum,
        "range_moment": 0,
    }


def add_run(record, run):
    length = run.end - run.start + 1
    record["area"] += length
    record["line_last"] = max(record["line_last"], run.line)
    record["intensity"] += run.intensity
    record["beam_min"] = min(record["beam_min"], run.start)
    record["beam_max"] = max(record["beam_max"], run.end)
    record["beam_moment"] += run.beam_sum
    record["range_moment"] += length * (run.line - record["line_first"])


def merge_record(root, other):
    # Moments are kept relative to each label's first line and re-based here
    root["range_moment"] += other["range_moment"] + other["area"] * (other["line_first"] - root["line_first"])
    root["area"] += other["area"]
    root["line_first"] = min(root["line_first"], other["line_first"])
    root["line_last"] = max(root["line_last"], other["line_last"])
    root["intensity"] += other["intensity"]
    root["beam_min"] = min(root["beam_min"], other["beam_min"])
    root["beam_max"] = max(root["beam_max"], other["beam_max"])
    root["beam_moment"] += other["beam_moment"]


def close_ping(labeler):
    """Flatten, merge. Returns the regions as (root label, record, runs)."""
    count = labeler.next_label
    records = [None] * count
    members = [[] for _ in range(count)]
    for run, label in labeler.labeled:
        if records[label] is None:
            records[label] = run_record(run)
        else:
            add_run(records[label], run)
        members[label].append(run)

    # flatten: parents are always smaller than their children
    root = list(range(count))
    for label in range(count):
        parent = labeler.eq[label]
        if parent != label:
            root[label] = root[parent]

    # merge into roots, ascending
    for label in range(count):
        if root[label] != label:
            merge_record(records[root[label]], records[label])
            members[root[label]].extend(members[label])
    return [(label, records[label], members[label]) for label in range(count) if root[label] == label]


# Reference: 8-connected flood fill
def kept_runs(runs):
    """Decide which runs get a label: a run touching a kept run of the line
    before is kept, otherwise it needs one of the ping's 256 labels."""
    by_line = {}
    for run in sorted(runs, key=lambda run: (run.line, run.start)):
        by_line.setdefault(run.line, []).append(run)
    kept = []
    kept_by_line = {}
    used = 0
    for line in sorted(by_line):
        above = kept_by_line.get(line - 1, [])
        for run in by_line[line]:
            if any(touches(run.start, run.end, other.start, other.end) for other in above):
                keep = True
            elif used < LABELS:
                used += 1
                keep = True
            else:
                keep = False
            if keep:
                kept.append(run)
                kept_by_line.setdefault(line, []).append(run)
    return kept


def flood_fill(runs):
    """Regions of the kept runs as lists of runs, ordered by their first cell."""
    cells = {}
    for index, run in enumerate(runs):
        for beam in range(run.start, run.end + 1):
            cells[(run.line, beam)] = index
    seen = set()
    regions = []
    for cell in sorted(cells):
        if cell in seen:
            continue
        seen.add(cell)
        todo = [cell]
        found = set()
        while todo:
            line, beam = todo.pop()
            found.add(cells[(line, beam)])
            for dl in (-1, 0, 1):
                for db in (-1, 0, 1):
                    near = (line + dl, beam + db)
                    if near in cells and near not in seen:
                        seen.add(near)
                        todo.append(near)
        regions.append([runs[index] for index in sorted(found)])
    return regions


def record_of_runs(runs):
    line_first = min(run.line for run in runs)
    record = {
        "area": 0, "line_first": line_first, "line_last": 0, "intensity": 0,
        "beam_min": 255, "beam_max": 0, "beam_moment": 0, "range_moment": 0,
    }
    for run in runs:
        for beam in range(run.start, run.end + 1):
            record["area"] += 1
            record["beam_moment"] += beam
            record["range_moment"] += run.line - line_first
        record["intensity"] += run.intensity
        record["line_last"] = max(record["line_last"], run.line)
        record["beam_min"] = min(record["beam_min"], run.start)
        record["beam_max"] = max(record["beam_max"], run.end)
    return record
