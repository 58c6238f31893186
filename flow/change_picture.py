#!/usr/bin/env python3
"""Draws the wires of a metal-only change's nets, and the spare cells that it
uses, over a picture of the layout's cells."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defn", help="DEF of the changed layout")
    parser.add_argument("map", help="mapping table of the change stage")
    parser.add_argument("png", help="picture of the cells, drawn over in place")
    args = parser.parse_args()

    text = open(args.defn).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    width = int(subprocess.run(["identify", "-format", "%w", args.png], capture_output=True, text=True,
                               check=True).stdout)
    scale = width / (die[2] - die[0])

    def pixel(x, y):
        return (x - die[0]) * scale, (die[3] - y) * scale

    # Nets and cells of the change, from the table's connections
    nets, cells = set(), []
    connections = False
    for line in open(args.map):
        if line.strip() == "connections":
            connections = True
        elif connections and (match := re.match(r"^(\S+) \(", line)):
            cells.append(match.group(1))
            nets.update(net.replace("\\", "") for net in re.findall(r"[A-Z_0-9]+=([^,\s]+)", line))
    if not cells:
        sys.exit(f"change_picture: no connections in {args.map}")

    # Wire segments of those nets
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    lines, drawn = [], 0
    for block in re.findall(r"^\s*- .*?;\s*$", text[start:end], re.S | re.M):
        name = block.split()[1].replace("\\", "")
        if name not in nets:
            continue
        drawn += 1
        for segment in re.findall(r"(?:ROUTED|NEW) \S+ ((?:\( [^)]* \) ?)+)", block):
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                (a, b), (c, d) = pixel(x0, y0), pixel(x1, y1)
                lines += ["-draw", f"line {a:.0f},{b:.0f} {c:.0f},{d:.0f}"]

    # Cells as boxes
    boxes = []
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for cell in cells:
        match = re.search(r"^\s*- %s \S+ .*?\( (-?\d+) (-?\d+) \)" % re.escape(cell), components, re.M)
        if not match:
            sys.exit(f"change_picture: no place for {cell}")
        a, b = pixel(int(match.group(1)), int(match.group(2)))
        boxes += ["-draw", f"rectangle {a - 8:.0f},{b - 12:.0f} {a + 8:.0f},{b + 4:.0f}"]

    subprocess.run(["convert", args.png, "-stroke", "red", "-strokewidth", "3", *lines,
                    "-fill", "none", "-stroke", "blue", "-strokewidth", "3", *boxes, args.png], check=True)
    print(f"change_picture: {drawn} nets and {len(cells)} cells of the change in {args.png}")


if __name__ == "__main__":
    main()
