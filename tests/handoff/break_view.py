#!/usr/bin/env python3
"""Write a copy of one hand-off view with a single fault, for the checks to find."""

import argparse
import re
import sys


def move_pin(lines, pin, shift):
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[index] = f"        RECT  {x0 + shift:g} {y0:g} {x1 + shift:g} {y1:g} ;\n"
            moved += 1
    return moved, f"{moved} shapes of {pin} moved by {shift} um"


def drop_obstruction(lines, layer):
    inside = False
    current = None
    largest = None
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            current = words[1]
        elif inside and current == layer and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            area = (x1 - x0) * (y1 - y0)
            if largest is None or area > largest[0]:
                largest = (area, index)
    if largest is None:
        return 0, f"no obstruction on {layer}"
    del lines[largest[1]]
    return 1, f"the largest obstruction on {layer} ({largest[0]:.0f} um2) removed"


def scale_arc(lines, pin, factor):
    inside = False
    table = False
    scaled = 0
    number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped == f'pin("{pin}") {{':
            inside = True
        elif inside and stripped.startswith("pin("):
            break
        elif inside and re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", stripped):
            table = True
        elif inside and table:
            if "values" in stripped or stripped.startswith('"'):
                lines[index] = number.sub(lambda match: f"{float(match.group()) * factor:.5f}", line)
                scaled += 1
            if stripped.endswith(");"):
                table = False
    return scaled, f"{scaled} table rows of {pin} scaled by {factor}"


def drop_net(lines):
    start = None
    connections = 0
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
            connections = 0
        elif start is not None and (line.startswith("*I ") or line.startswith("*P ")):
            connections += 1
        elif start is not None and line.startswith("*END"):
            if connections >= 3:
                name = lines[start].split()[1]
                del lines[start:index + 1]
                return 1, f"net {name} with {connections} connections removed"
            start = None
    return 0, "no net with a driver and two loads"


def rename_port(lines, old, new):
    pattern = re.compile(r"get_ports \{" + re.escape(old) + r"\}")
    for index, line in enumerate(lines):
        if pattern.search(line):
            lines[index] = pattern.sub(f"get_ports {{{new}}}", line, count=1)
            return 1, f"port {old} spelt {new} on line {index + 1}"
    return 0, f"no get_ports {{{old}}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["lef-move-pin", "lef-drop-obs", "lib-scale-arc", "spef-drop-net",
                                          "sdc-rename-port"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("arguments", nargs="*")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.readlines()
    if args.fault == "lef-move-pin":
        changed, detail = move_pin(lines, args.arguments[0], float(args.arguments[1]))
    elif args.fault == "lef-drop-obs":
        changed, detail = drop_obstruction(lines, args.arguments[0])
    elif args.fault == "lib-scale-arc":
        changed, detail = scale_arc(lines, args.arguments[0], float(args.arguments[1]))
    elif args.fault == "spef-drop-net":
        changed, detail = drop_net(lines)
    else:
        changed, detail = rename_port(lines, args.arguments[0], args.arguments[1])
    if not changed:
        print(f"break_view: {detail}, nothing written")
        return 1
    with open(args.copy, "w") as file:
        file.writelines(lines)
    print(f"break_view: {detail}, written to {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
