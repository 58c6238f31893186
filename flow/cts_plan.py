#!/usr/bin/env python3
"""Clock distribution from the floorplan: taps over the sink regions, a root,
and a repeated tree along the channels from the clock port to every tap.

Reads the floorplan and sinks that flow/cts_distribution.tcl writes, and
writes the cells to create, one line each:

    node CLOCK NAME MASTER X Y DRIVER KIND     (DRIVER '-' is the port)
    sink TAP INSTANCE PIN
"""

import argparse
import collections
import heapq
import math
import sys


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# Floorplan and sinks
def read_dump(path):
    core = None
    macros = []
    ports = {}
    sinks = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "core":
                    core = tuple(float(value) for value in words[1:5])
                elif words[0] == "macro":
                    macros.append((words[1], *(float(value) for value in words[2:6])))
                elif words[0] == "port":
                    ports[words[1]] = (float(words[2]), float(words[3]))
                elif words[0] == "sink":
                    clock, instance, pin, kind, x, y = words[1:7]
                    sinks[clock].append((instance, pin, kind, float(x), float(y)))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read: {line.rstrip()}")
    if core is None or not ports:
        fail(f"{path}: no core or no clock port")
    return core, macros, ports, sinks


# Channels
# The core is cut into bands at every macro edge, and each band's free spans
# between macros are its channels. Neighbouring bands with the same spans are
# merged, so that each channel is one rectangle.
def channels(core, macros):
    x0, y0, x1, y1 = core
    edges = sorted({y0, y1} | {y for m in macros for y in (m[2], m[4]) if y0 < y < y1})
    bands = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        blocked = sorted((m[1], m[3]) for m in macros if m[2] < middle < m[4])
        spans = []
        start = x0
        for left, right in blocked:
            if left > start:
                spans.append((start, left))
            start = max(start, right)
        if start < x1:
            spans.append((start, x1))
        bands.append((low, high, spans))
    rectangles = []
    open_spans = {}
    for low, high, spans in bands:
        still = {}
        for span in spans:
            if span in open_spans:
                still[span] = open_spans.pop(span)
            else:
                still[span] = low
        for span, start in open_spans.items():
            rectangles.append((span[0], start, span[1], low))
        open_spans = still
    for span, start in open_spans.items():
        rectangles.append((span[0], start, span[1], y1))
    return rectangles


def inside(rectangle, x, y):
    return rectangle[0] <= x <= rectangle[2] and rectangle[1] <= y <= rectangle[3]


def nearest_rectangle(rectangles, x, y):
    def distance(r):
        return max(r[0] - x, 0, x - r[2]) + max(r[1] - y, 0, y - r[3])
    return min(range(len(rectangles)), key=lambda k: distance(rectangles[k]))


# Taps
# Sinks of one kind in one channel are cut in halves or more along the
# longer side until each part is within the sink and span bounds. A part of
# an eighth of the bound or less stays whole, or a few stragglers at a
# channel's end would each get a tap.
def cut(sinks, most, span):
    if not sinks:
        return []
    xs = [s[3] for s in sinks]
    ys = [s[4] for s in sinks]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(sinks) <= most and (max(width, height) <= span or len(sinks) <= most / 8):
        return [sinks]
    along = 3 if width >= height else 4
    extent = max(width, height)
    count = max(math.ceil(extent / span) if extent > span else math.ceil(len(sinks) / most), 2)
    ordered = sorted(sinks, key=lambda s: s[along])
    size = len(ordered) / count
    parts = []
    for k in range(count):
        parts += cut(ordered[round(k * size):round((k + 1) * size)], most, span)
    return parts


def centroid(sinks):
    return (sum(s[3] for s in sinks) / len(sinks), sum(s[4] for s in sinks) / len(sinks))


# Routing grid
class Grid:
    def __init__(self, core, macros, pitch, halo):
        self.x0, self.y0, x1, y1 = core
        self.pitch = pitch
        self.columns = int((x1 - self.x0) // pitch)
        self.rows = int((y1 - self.y0) // pitch)
        self.free = bytearray(self.columns * self.rows)
        for i in range(self.columns):
            x = self.x0 + (i + 0.5) * pitch
            for j in range(self.rows):
                y = self.y0 + (j + 0.5) * pitch
                blocked = any(m[1] - halo < x < m[3] + halo and m[2] - halo < y < m[4] + halo for m in macros)
                self.free[i * self.rows + j] = not blocked

    def cell(self, x, y):
        i = min(max(int((x - self.x0) // self.pitch), 0), self.columns - 1)
        j = min(max(int((y - self.y0) // self.pitch), 0), self.rows - 1)
        if self.free[i * self.rows + j]:
            return (i, j)
        best = None
        for radius in range(1, max(self.columns, self.rows)):
            for di in range(-radius, radius + 1):
                for dj in (radius - abs(di), abs(di) - radius):
                    a, b = i + di, j + dj
                    if 0 <= a < self.columns and 0 <= b < self.rows and self.free[a * self.rows + b]:
                        return (a, b)
        fail(f"no free grid cell near {x:.1f} {y:.1f}")

    def place(self, cell):
        return (self.x0 + (cell[0] + 0.5) * self.pitch, self.y0 + (cell[1] + 0.5) * self.pitch)

    def neighbours(self, cell):
        i, j = cell
        for direction, (di, dj) in enumerate(((1, 0), (-1, 0), (0, 1), (0, -1))):
            a, b = i + di, j + dj
            if 0 <= a < self.columns and 0 <= b < self.rows and self.free[a * self.rows + b]:
                yield direction, (a, b)

    def distances(self, start):
        distance = {start: 0}
        queue = collections.deque([start])
        while queue:
            cell = queue.popleft()
            for _, other in self.neighbours(cell):
                if other not in distance:
                    distance[other] = distance[cell] + 1
                    queue.append(other)
        return distance

    # The way from the tree to a new cell: the tree cell with the shortest
    # way from the root through it, the deepest of equal ones, and the path
    # from there.
    def attach(self, tree, goal):
        if goal in tree:
            return [goal]
        distance = {goal: 0}
        parent = {}
        queue = collections.deque([goal])
        while queue:
            cell = queue.popleft()
            for _, other in self.neighbours(cell):
                if other not in distance:
                    distance[other] = distance[cell] + 1
                    parent[other] = cell
                    queue.append(other)
        start = min((cell for cell in tree if cell in distance), key=lambda cell: (tree[cell] + distance[cell], -tree[cell]))
        path = [start]
        while path[-1] != goal:
            path.append(parent[path[-1]])
        return path

    # Shortest paths that turn as little as possible, so that paths to
    # neighbouring taps share their runs along a channel.
    def path_tree(self, start, turn):
        best = {}
        parent = {}
        heap = [(0, start, -1)]
        best[(start, -1)] = 0
        while heap:
            cost, cell, heading = heapq.heappop(heap)
            if cost > best.get((cell, heading), math.inf):
                continue
            for direction, other in self.neighbours(cell):
                step = cost + 1 + (turn if heading >= 0 and direction != heading else 0)
                if step < best.get((other, direction), math.inf):
                    best[(other, direction)] = step
                    parent[(other, direction)] = (cell, heading)
                    heapq.heappush(heap, (step, other, direction))
        return best, parent


def path_to(best, parent, start, goal):
    ends = [(best[(goal, heading)], (goal, heading)) for heading in range(-1, 4) if (goal, heading) in best]
    if not ends:
        fail(f"grid cell {goal} cannot be reached")
    state = min(ends)[1]
    path = [state]
    while state[0] != start or state[1] != -1:
        state = parent[state]
        path.append(state)
    return path[::-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("plan")
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--halo", type=float, default=5.0)
    parser.add_argument("--spacing", type=float, required=True)
    parser.add_argument("--stub", type=float, required=True)
    parser.add_argument("--input-load", type=float, required=True)
    parser.add_argument("--tap-load", type=float, required=True)
    parser.add_argument("--tap-sinks", type=int, required=True)
    parser.add_argument("--tap-gates", type=int, required=True)
    parser.add_argument("--tap-span", type=float, required=True)
    parser.add_argument("--repeater", required=True)
    parser.add_argument("--tap-buffer", required=True)
    parser.add_argument("--tap-inverter", required=True)
    parser.add_argument("--macro-buffer", required=True)
    parser.add_argument("--macro-inverter", required=True)
    arguments = parser.parse_args()

    core, macros, ports, sinks = read_dump(arguments.dump)
    rectangles = channels(core, macros)
    grid = Grid(core, macros, arguments.pitch, arguments.halo)
    spacing = round(arguments.spacing / arguments.pitch)
    stub = round(arguments.stub / arguments.pitch)
    input_load = round(arguments.input_load / arguments.pitch)
    tap_load = round(arguments.tap_load / arguments.pitch)
    lines = []
    report = []
    for rectangle in rectangles:
        report.append("channel %.1f %.1f %.1f %.1f" % rectangle)

    for clock in sorted(ports):
        # Sink regions
        groups = collections.defaultdict(list)
        for sink in sinks.get(clock, []):
            instance, pin, kind, x, y = sink
            if kind == "macro":
                groups[("macro", instance, pin)].append(sink)
            else:
                groups[(kind, nearest_rectangle(rectangles, x, y))].append(sink)
        taps = []
        for key in sorted(groups, key=str):
            kind = key[0]
            if kind == "macro":
                taps.append(("macro", groups[key]))
                continue
            most = arguments.tap_gates if kind == "gate" else arguments.tap_sinks
            for part in cut(groups[key], most, arguments.tap_span):
                taps.append((kind, part))
        if not taps:
            fail(f"clock {clock} has no sinks")
        tap_cells = [grid.cell(*centroid(part)) for _, part in taps]

        # Root
        # The root is the free cell through which the longest path from the
        # port to a tap is shortest; among equal ones, the taps' distances
        # from it spread least, which leaves least to balance.
        port_cell = grid.cell(*ports[clock])
        from_port = grid.distances(port_cell)
        from_taps = [grid.distances(cell) for cell in set(tap_cells)]
        scores = {}
        for cell, to_port in from_port.items():
            reach = [distance.get(cell) for distance in from_taps]
            if None in reach:
                continue
            scores[cell] = (to_port + max(reach), max(reach) - min(reach))
        longest = min(score[0] for score in scores.values())
        root = min((cell for cell, score in scores.items() if score[0] <= longest * 1.01),
                   key=lambda cell: (scores[cell][1], cell))
        root_x, root_y = grid.place(root)
        report.append(f"clock {clock} taps {len(taps)} root {root_x:.1f} {root_y:.1f} "
                      f"longest {longest * arguments.pitch:.0f} um spread {scores[root][1] * arguments.pitch:.0f} um")

        # Tree along the channels
        # Taps join the tree farthest first, each by the shortest way from
        # the root that the tree allows, and as far down the tree as that
        # way permits, so that taps along a channel share its run.
        from_root = grid.distances(root)
        tree = {root: 0}
        children = collections.defaultdict(list)
        for cell in sorted(set(tap_cells), key=lambda cell: -from_root[cell]):
            path = grid.attach(tree, cell)
            for before, after in zip(path, path[1:]):
                children[(before, -1)].append((after, -1))
                tree[after] = tree[before] + 1
        end_state = [(cell, -1) for cell in tap_cells]
        trunk_best, trunk_parent = grid.path_tree(port_cell, turn=4)
        trunk = path_to(trunk_best, trunk_parent, port_cell, root)

        # Wire below each state up to the taps, for stubs
        below = {}

        def wire_below(state):
            if state not in below:
                below[state] = sum(1 + wire_below(child) for child in children[state])
            return below[state]
        sys.setrecursionlimit(100000)
        wire_below((root, -1))

        names = collections.Counter()

        def node(kind, master, cell, driver):
            names[kind] += 1
            name = f"clk{kind}_{clock}_{names[kind]}"
            x, y = grid.place(cell)
            lines.append(f"node {clock} {name} {master} {x:.2f} {y:.2f} {driver} {kind}")
            return name

        # Repeaters from the port to the root, the first at the port
        driver = "-"
        parity = 0
        since = spacing
        for state in trunk[:-1]:
            if since >= spacing:
                driver = node("dist", arguments.repeater, state[0], driver)
                parity ^= 1
                since = 0
            since += 1
        driver = node("dist", arguments.repeater, root, driver)
        parity ^= 1

        # Repeaters from the root to the taps
        # A driver's load counts its wire and every input on it, in
        # micrometres of wire of the same capacitance. The longest branch at
        # a branch point carries the run on, and every other branch longer
        # than a stub starts with a repeater there. Stubs, with their taps,
        # hang on the run's driver. Where the driver would be full, the run
        # gets a repeater too, beside those of the branches.
        taps_at = collections.Counter(end_state)
        taps_below = {}

        def count_taps(state):
            if state not in taps_below:
                taps_below[state] = taps_at[state] + sum(count_taps(child) for child in children[state])
            return taps_below[state]
        count_taps((root, -1))
        stack = [((root, -1), driver, parity, 0)]
        stages = {}
        while stack:
            state, driver, parity, load = stack.pop()
            stages[state] = (driver, parity)
            ordered = sorted(children[state], key=wire_below, reverse=True)
            if not ordered:
                continue
            branches = [child for child in ordered[1:] if wire_below(child) + 1 > stub]
            stubs = [child for child in ordered[1:] if child not in branches]
            load += taps_at[state] * tap_load
            load += sum(wire_below(child) + 1 + count_taps(child) * tap_load for child in stubs)
            started = list(branches)
            if load + (len(branches) + 1) * input_load >= spacing:
                started.append(ordered[0])
            for child in ordered:
                if child in started:
                    stack.append((child, node("dist", arguments.repeater, state[0], driver), parity ^ 1, 1))
                elif child == ordered[0]:
                    stack.append((child, driver, parity, load + len(branches) * input_load + 1))
                else:
                    stack.append((child, driver, parity, -math.inf))

        # Taps at the ends of their paths
        for index, (kind, part) in enumerate(taps):
            state = end_state[index]
            driver, parity = stages[state]
            if kind == "macro":
                master = arguments.macro_inverter if parity else arguments.macro_buffer
            else:
                master = arguments.tap_inverter if parity else arguments.tap_buffer
            name = node("tap", master, tap_cells[index], driver)
            for instance, pin, _, _, _ in part:
                lines.append(f"sink {name} {instance} {pin}")
            report.append(f"tap {name} {kind} {len(part)} sinks at {grid.place(tap_cells[index])[0]:.0f} "
                          f"{grid.place(tap_cells[index])[1]:.0f}")
        report.append(f"clock {clock} repeaters {names['dist']} taps {names['tap']}")

    with open(arguments.plan, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
