#!/usr/bin/env python3
"""Clock latency and skew of a clock report against the plan's bounds.

usage: clock_bounds.py PLAN CLOCK_REPORT

The bounds are the list-table titled "Clock bounds" in the plan: one row
for each clock and corner, with the latency bound (the latest late arrival)
and the skew bound (latest late minus earliest early arrival), in ns.
"""

import re
import sys


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_bounds(path):
    text = open(path).read()
    match = re.search(r"^\.\. list-table:: Clock bounds\n((?:[ \t]+.*\n|\n)+)", text, re.M)
    if not match:
        fail(f"{path}: no list-table titled Clock bounds")
    rows = []
    for line in match.group(1).splitlines():
        cell = re.match(r"\s+(\*)?\s+- (.*)$", line)
        if cell:
            if cell.group(1):
                rows.append([])
            rows[-1].append(cell.group(2).strip())
        elif line.strip() and not line.strip().startswith(":"):
            fail(f"{path}: cannot read in Clock bounds: {line.strip()}")
    header, *body = rows
    if header != ["Clock", "Corner", "Latency, ns", "Skew, ns"]:
        fail(f"{path}: Clock bounds has the columns {header}")
    bounds = {}
    for row in body:
        if len(row) != 4:
            fail(f"{path}: Clock bounds row {row} does not have four cells")
        clock, corner, latency, skew = row
        try:
            bounds[(clock.strip("`"), corner)] = (float(latency), float(skew))
        except ValueError:
            fail(f"{path}: Clock bounds row {row} has no numbers")
    if not bounds:
        fail(f"{path}: Clock bounds is empty")
    return bounds


def read_report(path):
    figures = {}
    for line in open(path):
        match = re.match(r"(latency|skew)_([A-Za-z0-9]+)_(slow|typical|fast)_ns ([-\d.]+)(?: ([-\d.]+))?$", line.strip())
        if match:
            kind, clock, corner, first, second = match.groups()
            figures[(kind, clock, corner)] = float(second if kind == "latency" else first)
    return figures


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_bounds.py PLAN CLOCK_REPORT")
    bounds = read_bounds(sys.argv[1])
    figures = read_report(sys.argv[2])
    over = 0
    for (clock, corner), (latency_bound, skew_bound) in sorted(bounds.items()):
        for kind, bound in (("latency", latency_bound), ("skew", skew_bound)):
            key = (kind, clock, corner)
            if key not in figures:
                fail(f"{sys.argv[2]}: no {kind} of {clock} at {corner}")
            verdict = "pass" if figures[key] <= bound else "FAIL"
            over += verdict == "FAIL"
            print(f"{verdict:4s}  {kind:7s} {clock:5s} {corner:5s} {figures[key]:.3f} ns, bound {bound:.3f} ns")
    if over:
        fail(f"{over} clock figures over the plan's bounds")
    print("clock bounds: all within the plan's bounds")


if __name__ == "__main__":
    main()
