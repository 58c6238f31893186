#!/usr/bin/env python3
"""Hold the hand-off abstract to the routed layout's die, ports and metal."""

import argparse
import collections
import sys

import klayout.db as kdb

SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
# GDS layer numbers of sky130's metals, drawing and pin purposes
GDS_METAL = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}
GDS_PURPOSES = (20, 16)


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, ok, name, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name:30s} {detail}")
        if not ok:
            self.failed += 1


class LefError(Exception):
    pass


# Abstract
def parse_abstract(path, macro_name):
    units = None
    macro = None
    pins = {}
    obstructions = collections.defaultdict(list)
    pin = None
    section = None
    layer = None
    in_macro = False

    def coordinates(words, count, line_number):
        try:
            values = [float(word) for word in words[:count]]
        except ValueError:
            raise LefError(f"line {line_number}: bad coordinates")
        if len(values) != count or words[count:] != [";"]:
            raise LefError(f"line {line_number}: bad coordinates")
        return values

    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            keyword = words[0]

            if not in_macro:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line in ("UNITS", "END UNITS", "END LIBRARY"):
                    continue
                if keyword == "DATABASE" and len(words) == 4 and words[1] == "MICRONS":
                    units = int(words[2])
                    continue
                if keyword == "MACRO" and len(words) == 2:
                    if macro is not None:
                        raise LefError(f"line {number}: a second macro {words[1]}")
                    macro = {"name": words[1], "origin": (0.0, 0.0)}
                    in_macro = True
                    continue
                raise LefError(f"line {number}: unparsed: {line}")

            if section is None:
                if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                    continue
                if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                    continue
                if keyword == "ORIGIN":
                    macro["origin"] = tuple(coordinates(words[1:], 2, number))
                    continue
                if keyword == "PIN" and len(words) == 2:
                    if words[1] in pins:
                        raise LefError(f"line {number}: pin {words[1]} given twice")
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    pins[words[1]] = pin
                    section = "pin"
                    continue
                if line == "OBS":
                    section = "obs"
                    layer = None
                    continue
                if line == f"END {macro['name']}":
                    in_macro = False
                    continue
                raise LefError(f"line {number}: unparsed: {line}")

            if section == "pin":
                if keyword == "DIRECTION" and len(words) == 3:
                    pin["direction"] = words[1]
                elif keyword == "USE" and len(words) == 3:
                    pin["use"] = words[1]
                elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
                    pass
                elif line == "PORT":
                    section = "port"
                    layer = None
                elif keyword == "END" and len(words) == 2 and words[1] in pins:
                    section = None
                else:
                    raise LefError(f"line {number}: unparsed in pin: {line}")
                continue

            if section in ("port", "obs"):
                if keyword == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise LefError(f"line {number}: a shape before any layer")
                    box = coordinates(words[1:], 4, number)
                    if section == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        obstructions[layer].append(box)
                elif line == "END":
                    section = "pin" if section == "port" else None
                elif section == "port" and keyword == "CLASS":
                    pass
                else:
                    raise LefError(f"line {number}: unparsed in {section}: {line}")
                continue

    if in_macro or section is not None:
        raise LefError("the file ends inside the macro")
    if macro is None or macro["name"] != macro_name:
        raise LefError(f"no macro {macro_name}")
    if "size" not in macro:
        raise LefError("the macro has no size")
    return units, macro, pins, obstructions


# Routed layout's ports
def parse_ports(path):
    units = None
    die = None
    ports = {}
    pitches = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "die" and len(words) == 5:
                die = [int(word) for word in words[1:]]
            elif words[0] == "pitch" and len(words) == 3:
                pitches[words[1]] = int(words[2])
            elif words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                port = ports.setdefault(name, {"direction": direction, "use": use, "shapes": []})
                port["shapes"].append((layer, tuple(int(word) for word in words[5:])))
            else:
                raise LefError(f"{path} line {number}: unparsed: {line.strip()}")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in pitches]
    if units is None or die is None or not ports or missing:
        raise LefError(f"{path} lacks units, die, ports or the pitch of {', '.join(missing) or 'no layer'}")
    return units, die, ports, pitches


def to_dbu(box, units, origin):
    return tuple(round((value + origin[index % 2]) * units) for index, value in enumerate(box))


# Checks
def check_die(results, macro, die, units):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    size = macro["size"]
    ok = abs(size[0] - width) * units < 1 and abs(size[1] - height) * units < 1
    results.check(ok, "die size", f"abstract {size[0]:g} x {size[1]:g} um, layout {width:g} x {height:g} um")


def check_pins(results, pins, ports, die, units, origin):
    shift = (die[0], die[1])
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    results.check(not missing and not extra, "port names",
                  f"{len(ports)} ports, missing {missing[:5]}, extra {extra[:5]}")

    signal_faults = []
    supply_faults = []
    supply_layers = collections.defaultdict(set)
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        port = ports[name]
        expected = sorted((layer, (box[0] - shift[0], box[1] - shift[1], box[2] - shift[0], box[3] - shift[1]))
                          for layer, box in port["shapes"])
        found = sorted((layer, to_dbu(box, units, origin)) for layer, box in pin["shapes"])
        faults = []
        if pin["direction"] != port["direction"]:
            faults.append(f"direction {pin['direction']} against {port['direction']}")
        if pin["use"] != port["use"]:
            faults.append(f"use {pin['use']} against {port['use']}")
        if found != expected:
            moved = [shape for shape in found if shape not in expected]
            faults.append(f"shapes differ, first {moved[:1] or found[:1]} against {expected[:1]}")
        if port["use"] in ("POWER", "GROUND"):
            supply_layers[name].update(layer for layer, box in pin["shapes"])
            supply_faults += [f"{name}: {fault}" for fault in faults]
        else:
            signal_faults += [f"{name}: {fault}" for fault in faults]

    results.check(not signal_faults, "signal pins",
                  f"{len(signal_faults)} faults" + (f", first {signal_faults[0]}" if signal_faults else
                                                    ": name, direction, layer and rectangles as laid"))
    supplies = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(supply_layers.items()))
    results.check(bool(supply_layers) and not supply_faults, "supply pins",
                  f"{supply_faults[0]}" if supply_faults else (supplies or "no supply pin"))


def region_of(boxes, units, origin):
    region = kdb.Region()
    for box in boxes:
        x0, y0, x1, y1 = to_dbu(box, units, origin)
        region.insert(kdb.Box(x0, y0, x1, y1))
    return region.merged()


def check_coverage(results, gds, top_name, pins, obstructions, pitches, units, origin, die):
    layout = kdb.Layout()
    layout.read(gds)
    if round(1 / layout.dbu) != units:
        raise LefError(f"{gds} has {1 / layout.dbu:g} units per micron, the abstract {units}")
    top = layout.cell(top_name)
    if top is None:
        raise LefError(f"no cell {top_name} in {gds}")
    die_box = kdb.Region(kdb.Box(*die))

    for layer in SIGNAL_LAYERS:
        indexes = [layout.find_layer(GDS_METAL[layer], purpose) for purpose in GDS_PURPOSES]
        indexes = [index for index in indexes if index is not None]
        if not indexes or all(top.bbox_per_layer(index).empty() for index in indexes):
            results.check(False, f"obstruction {layer}", "the GDS has no metal on this layer")
            continue

        # Metal may show through only next to a pin, within one track of it
        halo = pitches[layer]
        access = kdb.Region()
        for pin in pins.values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    x0, y0, x1, y1 = to_dbu(box, units, origin)
                    access.insert(kdb.Box(x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        blocked = region_of(obstructions.get(layer, []), units, origin)

        # Only the metal under the open part of the die is read
        open_area = (die_box - (blocked + access).moved(die[0], die[1])).merged()
        uncovered = kdb.Region()
        if not open_area.is_empty():
            for index in indexes:
                shapes = kdb.RecursiveShapeIterator(layout, top, index, open_area, True)
                uncovered += kdb.Region(shapes) & open_area
            uncovered.merge()
        if uncovered.is_empty():
            results.check(True, f"obstruction {layer}",
                          f"covers all metal, pin windows of {halo / units:g} um aside")
        else:
            first = uncovered.bbox()
            results.check(False, f"obstruction {layer}",
                          f"{uncovered.area() / units ** 2:.3f} um2 of metal left open, around "
                          f"({first.left / units:g}, {first.bottom / units:g})")


def check_access(results, pins, obstructions, units, origin, die):
    blocked = {layer: region_of(boxes, units, origin) for layer, boxes in obstructions.items()}
    width = die[2] - die[0]
    height = die[3] - die[1]
    edge = kdb.Region(kdb.Box(0, 0, width, height)) - kdb.Region(kdb.Box(1, 1, width - 1, height - 1))
    closed = []
    inland = []
    signal_pins = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        opening = kdb.Region()
        for layer, box in pin["shapes"]:
            opening += region_of([box], units, origin) - blocked.get(layer, kdb.Region())
        if opening.is_empty():
            closed.append(name)
        elif (opening & edge).is_empty():
            inland.append(name)
    results.check(signal_pins > 0 and not closed, "pin access",
                  f"{len(closed)} of {signal_pins} signal pins fully under an obstruction"
                  + (f", first {closed[0]}" if closed else ""))
    results.check(not inland, "pin access from the edge",
                  f"{len(inland)} signal pins open only away from the die edge"
                  + (f", first {inland[0]}" if inland else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("ports", help="die and port shapes of the routed layout (flow/handoff_pins.tcl)")
    parser.add_argument("gds", help="layout whose metal the obstructions must cover")
    parser.add_argument("--top", default="wcd")
    args = parser.parse_args()

    results = Results()
    try:
        units, macro, pins, obstructions = parse_abstract(args.lef, args.top)
        port_units, die, ports, pitches = parse_ports(args.ports)
        units = units or port_units
        if units != port_units:
            raise LefError(f"the abstract has {units} units per micron, the layout {port_units}")
        origin = macro["origin"]
        check_die(results, macro, die, units)
        check_pins(results, pins, ports, die, units, origin)
        check_coverage(results, args.gds, args.top, pins, obstructions, pitches, units, origin, die)
        check_access(results, pins, obstructions, units, origin, die)
    except (LefError, OSError, ValueError, RuntimeError) as error:
        results.check(False, "abstract read", str(error))

    print(f"{'FAIL' if results.failed else 'PASS'}  abstract check of {args.lef}, {results.failed} items failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
