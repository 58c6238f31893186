#!/usr/bin/env python3
"""Write the outline, macro places and pin map of a routed DEF as reStructuredText."""

import argparse
import os
import re
import sys
import textwrap

EDGES = ["west", "east", "south", "north"]
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    return path


def read_kit(path):
    values = {}
    with open(need(path)) as kit:
        for count, line in enumerate(kit, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"set ::(\w+) (.*)", line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path}:{count}: cannot read {line.strip()}")
            values[match.group(1)] = match.group(2).strip("{}").split()
    for key in ("kit_tech_lef", "kit_macro_lefs", "kit_site"):
        if key not in values:
            raise Unreadable(f"{path} does not set {key}")
    return values


def lef_sizes(paths, kind):
    """SIZE of every SITE or MACRO in the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == kind:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    if len(words) != 5 or words[2] != "BY":
                        raise Unreadable(f"{path}: cannot read the size of {name}: {line.strip()}")
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(lines):
    """DEF statements of a section, each joined up to its semicolon."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise Unreadable(f"unfinished statement {' '.join(text)[:80]}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable("a section has no END")


def read_def(path, macro_masters):
    design = {"rows": [], "macros": [], "pins": []}
    with open(need(path)) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: cannot read {line.strip()}")
                design["die"] = numbers
            elif words[0] == "ROW":
                match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                                     line.strip())
                if not match:
                    raise Unreadable(f"{path}: cannot read {line.strip()}")
                site, x, y, across, up, step_x, step_y = match.groups()
                design["rows"].append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    parts = statement.split()
                    if len(parts) > 2 and parts[2] in macro_masters:
                        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                        if not match:
                            raise Unreadable(f"{path}: macro {parts[1]} is not placed")
                        design["macros"].append((parts[1], parts[2], int(match.group(1)), int(match.group(2)),
                                                 match.group(3)))
            elif words[0] == "PINS":
                design["pin_count"] = int(words[1])
                for statement in statements(lines):
                    design["pins"].append(read_pin(path, statement))
                break
    for key in ("units", "die", "pin_count"):
        if key not in design:
            raise Unreadable(f"{path} has no {key}")
    if not design["rows"]:
        raise Unreadable(f"{path} has no rows")
    if len(design["pins"]) != design["pin_count"]:
        raise Unreadable(f"{path}: read {len(design['pins'])} pins of {design['pin_count']}")
    return design


def read_pin(path, statement):
    head = re.match(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)", statement)
    if not head:
        raise Unreadable(f"{path}: cannot read pin {statement[:80]}")
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                        r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    ports = statement.count("+ PORT") or 1
    if len(shapes) != ports:
        raise Unreadable(f"{path}: pin {head.group(1)} has {ports} ports and {len(shapes)} placed shapes")
    boxes = []
    for layer, x1, y1, x2, y2, x, y, orient in shapes:
        if orient != "N":
            raise Unreadable(f"{path}: pin {head.group(1)} is turned {orient}")
        boxes.append((layer, int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)))
    return {"name": head.group(1), "direction": head.group(2).lower(), "use": head.group(3).lower(), "boxes": boxes}


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    distance = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distance, key=distance.get)


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def um(value, units):
    return f"{value / units:,.2f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--kit", default="build/kit", help="kit set-up folder")
    parser.add_argument("--commit", required=True, help="commit that the layout was built from")
    args = parser.parse_args()

    kit = read_kit(os.path.join(args.kit, "kit.tcl"))
    site_name = kit["kit_site"][0]
    sites = lef_sizes(kit["kit_tech_lef"], "SITE")
    if site_name not in sites:
        raise Unreadable(f"no site {site_name} in the technology LEF")
    macro_sizes = lef_sizes(kit["kit_macro_lefs"], "MACRO")
    design = read_def(args.def_file, set(macro_sizes))
    units = design["units"]
    die = design["die"]

    # Core from the rows, which the macros' halos cut
    site_height = round(sites[site_name][1] * units)
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * row[5] for row in design["rows"]),
            max(row[2] + row[4] * max(row[6], site_height) for row in design["rows"])]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    lines = [
        f".. Generated by flow/pin_map.py (make doc-tables) from {os.path.basename(args.def_file)} "
        f"of commit {args.commit};",
        "   do not edit.",
        "",
        "Outline",
        "~~~~~~~",
        "",
    ]
    lines += list_table(
        ["Area", "Width (um)", "Height (um)", "Lower left (um)", "Upper right (um)"],
        [["die", um(die_width, units), um(die_height, units), f"{um(die[0], units)}, {um(die[1], units)}",
          f"{um(die[2], units)}, {um(die[3], units)}"],
         ["core", um(core_width, units), um(core_height, units), f"{um(core[0], units)}, {um(core[1], units)}",
          f"{um(core[2], units)}, {um(core[3], units)}"]])

    # Macros, north row first
    if not design["macros"]:
        raise Unreadable(f"{args.def_file} places none of {' '.join(sorted(macro_sizes))}")
    macro_rows = []
    for name, master, x, y, orient in sorted(design["macros"], key=lambda macro: (-macro[3], macro[2])):
        width, height = (round(size * units) for size in macro_sizes[master])
        if orient in ROTATED:
            width, height = height, width
        macro_rows.append([f"``{name}``", f"``{master}``", orient,
                           f"{um(x, units)}, {um(y, units)}", f"{um(x + width, units)}, {um(y + height, units)}"])
    lines += ["Macros", "~~~~~~", ""]
    lines += paragraph("Every macro is fixed. Corners are in um from the die origin, and the rows "
                       "run from north to south and each from west to east.")
    lines += list_table(["Instance", "Macro", "Orientation", "Lower left (um)", "Upper right (um)"], macro_rows)

    # Signal pins by edge and group
    groups = {}
    for pin in design["pins"]:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["boxes"]) != 1:
            raise Unreadable(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        base, bit = split_name(pin["name"])
        along = (box[2] + box[4]) / 2 if edge in ("west", "east") else (box[1] + box[3]) / 2
        groups.setdefault((edge, base), []).append((bit, along, pin["direction"], box[0]))

    lines += ["Signal pins", "~~~~~~~~~~~", ""]
    lines += paragraph("Each group of pins lies between the two positions given, measured along its "
                       "edge from the die origin (y on the west and east edges, x on the south and "
                       "north edges). Groups on one edge can interleave where their spans overlap. "
                       "The abstract LEF gives every pin's exact shape.")
    signal_rows = []
    for (edge, base), members in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]),
                                                                          min(m[1] for m in item[1]))):
        directions = sorted({member[2] for member in members})
        layers = sorted({member[3] for member in members})
        bits = [member[0] for member in members]
        if None in bits:
            if len(members) != 1:
                raise Unreadable(f"port {base} has a plain pin and bits")
            label = f"``{base}``"
            order = ""
        else:
            label = f"``{base}[{max(bits)}:{min(bits)}]``"
            by_place = [member[0] for member in sorted(members, key=lambda member: member[1])]
            start = "south" if edge in ("west", "east") else "west"
            if len(bits) == 1:
                order = ""
            elif by_place == sorted(by_place):
                order = f"bit {min(bits)} at the {start} end"
            elif by_place == sorted(by_place, reverse=True):
                order = f"bit {max(bits)} at the {start} end"
            else:
                order = "mixed"
        low = min(member[1] for member in members)
        high = max(member[1] for member in members)
        span = um(low, units) if low == high else f"{um(low, units)} to {um(high, units)}"
        signal_rows.append([edge, label, " ".join(directions), " ".join(layers), str(len(members)), span, order])
    lines += list_table(["Edge", "Port", "Direction", "Layer", "Pins", "Position (um)", "Bit order"], signal_rows)

    # Supply pins
    supply_rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("power", "ground"):
            continue
        by_edge = {}
        for box in pin["boxes"]:
            by_edge.setdefault(edge_of(box, die), []).append(box)
        for edge in EDGES:
            boxes = by_edge.get(edge, [])
            if not boxes:
                continue
            centres = sorted((box[2] + box[4]) / 2 if edge in ("west", "east") else (box[1] + box[3]) / 2
                             for box in boxes)
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            width = boxes[0][4] - boxes[0][2] if edge in ("west", "east") else boxes[0][3] - boxes[0][1]
            depth = boxes[0][3] - boxes[0][1] if edge in ("west", "east") else boxes[0][4] - boxes[0][2]
            pitch = um(steps[0], units) if len(steps) == 1 else ", ".join(um(step, units) for step in steps)
            supply_rows.append([f"``{pin['name']}``", edge, " ".join(sorted({box[0] for box in boxes})),
                                str(len(boxes)), f"{um(centres[0], units)} to {um(centres[-1], units)}",
                                pitch, f"{um(width, units)} x {um(depth, units)}"])
    if not supply_rows:
        raise Unreadable(f"{args.def_file} has no supply pins")
    lines += ["Supply pins", "~~~~~~~~~~~", ""]
    lines += list_table(["Net", "Edge", "Layer", "Pins", "Centres (um)", "Pitch (um)", "Size (um)"], supply_rows)

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"pin map: {len(design['pins'])} pins, {len(design['macros'])} macros written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, ValueError, OSError) as problem:
        print(f"pin map: ERROR: {problem}")
        sys.exit(1)
