#!/usr/bin/env python3
"""Hold the floorplan and placement of wcd to the plan's floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

# Macro rows, west to east, by wrapper instance
ROWS = {
    "north": ["u_rgn0", "u_lbl_eq", "u_rgn1"],
    "middle": ["u_sl0", "u_sl1", "u_lbl_run"],
    "south": ["u_rgn2", "u_rgn3", "u_assoc"],
}
MACRO_MASTERS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")

# Targets
UTILIZATION_PCT = 45.0
# The specification starts the block at 45%; half a point covers the row
# and site grid of an outline sized for it.
UTILIZATION_BAND = 0.5
MAX_DENSITY_PCT = 60.0
DENSITY_BIN_UM = 100.0
MIN_STRIP_UM = 14.0
MIN_ROW_GAP_UM = 60.0
# SL0 to SL1 carries the vertical wires between the inner channels; 60 um
# overflowed there at global route, and the floorplan places SL1 100 um east.
MIN_SIDELOBE_GAP_UM = 99.0
TOP_GRID_UM = 6.9
TOP_OFFSET_UM = (0.8, 1.5)
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"

PIN_EDGES = [
    ("beam_*", "west"),
    ("mask_*", "east"),
    ("region_*", "east"),
    ("apb_*", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("pclk", "south"),
    ("rst_n", "south"),
    ("presetn", "south"),
]

FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
SPARE = re.compile(r"^spare_([gt])(\d+)_")
SPARE_REPEATER = "sky130_fd_sc_hd__buf_6"
# Repeater-only groups: one buf_6 and its tie cell
TAP_GROUP_CELLS = collections.Counter({SPARE_REPEATER: 1, "sky130_fd_sc_hd__conb_1": 1})
CHANNEL_GRID_UM = 10.0
PHYSICAL = ("BLOCK", "CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df")
FLOP_OR_SCAN = re.compile(r"^sky130_fd_sc_hd__s?e?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)")

# DEF orientation: (x, y, width, height) of a point in the master -> offset in the placed box
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


class Results:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:34s} {detail}")
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name:34s} {detail}")


# LEF

def read_lef(path, masters):
    macro = None
    pin = None
    pin_name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = macro["pins"].setdefault(pin_name, {"direction": "", "use": "SIGNAL", "rects": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return masters


def kit_lefs(kit_tcl):
    text = open(kit_tcl).read()
    paths = []
    for key in ("kit_tech_lef", "kit_cell_lefs", "kit_macro_lefs"):
        match = re.search(r"set ::%s \{?([^}\n]*)\}?" % key, text)
        if not match:
            raise RuntimeError(f"{kit_tcl} sets no {key}")
        paths += match.group(1).split()
    cells = {}
    for key in ("kit_tap_cell", "kit_endcap_cell"):
        match = re.search(r"set ::%s (\S+)" % key, text)
        if not match:
            raise RuntimeError(f"{kit_tcl} sets no {key}")
        cells[key] = match.group(1)
    return paths, cells


# DEF

def statements(lines):
    """Join the lines of a section into statements that end with ';'."""
    buffer = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            return
        buffer += words
        if buffer[-1] == ";":
            yield buffer
            buffer = []


def read_def(path):
    design = {
        "units": 1000.0,
        "die": None,
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "wire_layers": collections.Counter(),
        "lanes": [],
    }
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design["units"] = float(words[3])
            elif key == "DIEAREA":
                design["die"] = tuple(float(words[i]) for i in (2, 3, 6, 7))
            elif key == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                design["rows"].append((x, y, count_x, count_y, step_x, step_y, words[2]))
            elif key == "COMPONENTS":
                for statement in statements(lines):
                    name, master = statement[1], statement[2]
                    place = None
                    for i, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (float(statement[i + 2]), float(statement[i + 3]), statement[i + 5])
                    design["components"][name] = {"master": master, "place": place}
            elif key == "PINS":
                for statement in statements(lines):
                    design["pins"][statement[1]] = parse_pin(statement)
            elif key == "NETS":
                for statement in statements(lines):
                    design["nets"][statement[1]] = parse_net(statement, design["wire_layers"])
            elif key == "BLOCKAGES":
                for statement in statements(lines):
                    if statement[1] == "PLACEMENT" and "SOFT" in statement:
                        design["lanes"] += parse_rects(statement)
            elif key == "SPECIALNETS":
                for _ in statements(lines):
                    pass
    return design


def parse_rects(statement):
    rects = []
    for i, word in enumerate(statement):
        if word == "RECT":
            rects.append(tuple(float(statement[i + k]) for k in (2, 3, 6, 7)))
    return rects


def parse_pin(statement):
    pin = {"net": None, "use": "SIGNAL", "direction": "", "ports": []}
    layer = None
    rect = None
    for i, word in enumerate(statement):
        if word == "NET":
            pin["net"] = statement[i + 1]
        elif word == "USE":
            pin["use"] = statement[i + 1]
        elif word == "DIRECTION":
            pin["direction"] = statement[i + 1]
        elif word == "LAYER":
            layer = statement[i + 1]
            rect = tuple(float(statement[i + k]) for k in (3, 4, 7, 8))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = float(statement[i + 2]), float(statement[i + 3])
            pin["ports"].append((layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    return pin


def parse_net(statement, wire_layers):
    connections = []
    i = 2
    while i < len(statement) and statement[i] == "(":
        connections.append((statement[i + 1], statement[i + 2]))
        i += 4
    for j, word in enumerate(statement):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(statement):
            wire_layers[statement[j + 1]] += 1
    return connections


# Geometry

def component_box(component, masters, units):
    master = masters[component["master"]]
    x, y, orient = component["place"]
    width, height = (value * units for value in master["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(rect, box):
    """Side of a placed box on which a placed pin rectangle lies."""
    x1, y1, x2, y2 = rect
    distances = {
        "west": abs(x1 - box[0]),
        "east": abs(box[2] - x2),
        "south": abs(y1 - box[1]),
        "north": abs(box[3] - y2),
    }
    return min(distances, key=distances.get)


def placed_pin_rect(component, master, rect, units):
    x, y, orient = component["place"]
    width, height = master["size"]
    corners = [ORIENT[orient](px, py, width, height) for px, py in ((rect[1], rect[2]), (rect[3], rect[4]))]
    xs = [x + px * units for px, _ in corners]
    ys = [y + py * units for _, py in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def row_boxes(design, masters_sites):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y, site in design["rows"]:
        site_width, site_height = masters_sites
        boxes.append((x, y, x + count_x * step_x, y + max(count_y, 1) * site_height))
    return boxes


def wrapper_of(name):
    for row in ROWS.values():
        for wrapper in row:
            if re.search(r"(^|\W)%s\W+u_macro$" % wrapper, name):
                return wrapper
    return None


# Edits for trying a change on the layout without writing a new one

def apply_edits(path, design, macros, masters, layout):
    units = design["units"]
    core = design["core"]
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        # An edit that starts with "placed" or "clocked" applies to that layout alone
        if words[0] in ("placed", "clocked"):
            if words[0] != layout:
                continue
            words = words[1:]
        if words[0] == "flush":
            name = macros[words[1]]
            component = design["components"][name]
            box = component_box(component, masters, units)
            x, y, orient = component["place"]
            if words[2] == "north":
                y = core[3] - (box[3] - box[1])
            elif words[2] == "south":
                y = core[1]
            elif words[2] == "west":
                x = core[0]
            elif words[2] == "east":
                x = core[2] - (box[2] - box[0])
            component["place"] = (x, y, orient)
        elif words[0] == "shift":
            component = design["components"][macros[words[1]]]
            x, y, orient = component["place"]
            component["place"] = (x + round(float(words[2]) * units), y, orient)
        elif words[0] == "orient":
            component = design["components"][macros[words[1]]]
            component["place"] = component["place"][:2] + (words[2],)
        elif words[0] == "pin":
            ports = design["pins"][words[1]]["ports"]
            layer, x1, y1, x2, y2 = ports[0]
            position = float(words[3]) * units
            die = design["die"]
            if words[2] in ("west", "east"):
                x = die[0] if words[2] == "west" else die[2] - (x2 - x1)
                ports[0] = (layer, x, position, x + (x2 - x1), position + (y2 - y1))
            else:
                y = die[1] if words[2] == "south" else die[3] - (y2 - y1)
                ports[0] = (layer, position, y, position + (x2 - x1), y + (y2 - y1))
        elif words[0] == "untie":
            for net, connections in design["nets"].items():
                if (words[1], words[2]) in connections:
                    connections.remove((words[1], words[2]))
        elif words[0] == "drop_group":
            drop_cells(design, [n for n in design["components"] if n.startswith(words[1] + "_")])
        elif words[0] == "drop":
            drop_cells(design, [words[1]])
        elif words[0] == "drop_spares_in":
            area = tuple(float(word) * units for word in words[1:5])
            groups = set()
            for name, component in design["components"].items():
                match = SPARE.match(name)
                if match and component["place"] is not None:
                    x, y = box_centre(component_box(component, masters, units))
                    if area[0] <= x < area[2] and area[1] <= y < area[3]:
                        groups.add(f"spare_{match.group(1)}{match.group(2)}_")
            drop_cells(design, [n for n in design["components"] if n.startswith(tuple(groups))])
        elif words[0] == "move_cell":
            component = design["components"][words[1]]
            component["place"] = (round(float(words[2]) * units), round(float(words[3]) * units), component["place"][2])
        else:
            raise RuntimeError(f"{path}: unknown edit '{words[0]}'")


def drop_cells(design, names):
    names = set(names)
    for name in names:
        del design["components"][name]
    for connections in design["nets"].values():
        connections[:] = [c for c in connections if c[0] not in names]


# Checks

def check_utilization(results, floorplan, masters, kit_cells):
    units = floorplan["units"]
    rows = row_boxes(floorplan, (0, 2720))
    core = (min(b[0] for b in rows), min(b[1] for b in rows), max(b[2] for b in rows), max(b[3] for b in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    skipped = {kit_cells["kit_tap_cell"], kit_cells["kit_endcap_cell"]}
    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1] * units * units
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif component["master"] not in skipped:
            cell_area += area
    utilization = 100.0 * cell_area / (core_area - macro_area)
    results.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_BAND,
                 f"{utilization:.1f}% of the core less macros, target {UTILIZATION_PCT:.1f} +- {UTILIZATION_BAND:.1f}"
                 f" ({cell_area / units ** 2:.0f} um2 of cells after the scan swap, before taps and repair)")


def check_macros(results, design, masters, macros, core):
    units = design["units"]
    boxes = {}
    for wrapper, name in macros.items():
        boxes[wrapper] = component_box(design["components"][name], masters, units)

    # Orientation
    bad = [f"{w} {design['components'][macros[w]]['place'][2]}" for w in macros
           if design["components"][macros[w]]["place"][2] not in ORIENT]
    results.item("macro orientation", not bad, ", ".join(bad) or "all nine N, S, FN or FS")

    # Rows and order
    problems = []
    for row, wrappers in ROWS.items():
        for west, east in zip(wrappers, wrappers[1:]):
            if not boxes[west][2] < boxes[east][0]:
                problems.append(f"{west} not west of {east}")
            if overlap((0, boxes[west][1], 1, boxes[west][3]), (0, boxes[east][1], 1, boxes[east][3])) == 0:
                problems.append(f"{west} and {east} not in one row")
    for lower, upper in (("south", "middle"), ("middle", "north")):
        top = max(boxes[w][3] for w in ROWS[lower])
        bottom = min(boxes[w][1] for w in ROWS[upper])
        if top >= bottom:
            problems.append(f"{lower} row reaches into the {upper} row")
    results.item("macro rows", not problems, "; ".join(problems) or "three rows west to east as planned")

    # Gaps in a row
    gaps = []
    for wrappers in ROWS.values():
        for west, east in zip(wrappers, wrappers[1:]):
            gaps.append((west, east, (boxes[east][0] - boxes[west][2]) / units))
    def least_gap(west, east):
        return MIN_SIDELOBE_GAP_UM if (west, east) == ("u_sl0", "u_sl1") else MIN_ROW_GAP_UM
    narrow = [f"{w}-{e} {g:.1f} um (at least {least_gap(w, e):.0f})" for w, e, g in gaps if g < least_gap(w, e)]
    results.item("gaps between macros", not narrow,
                 ", ".join(narrow) or f"narrowest {min(g for _, _, g in gaps):.1f} um, at least {MIN_ROW_GAP_UM:.0f}, "
                 f"SL0 to SL1 at least {MIN_SIDELOBE_GAP_UM:.0f}")

    # Strips to the core edge and between rows
    strips = []
    for wrapper, box in boxes.items():
        others = [b for w, b in boxes.items() if w != wrapper]
        for side in ("west", "east", "south", "north"):
            strips.append((wrapper, side, strip_width(box, side, others, core) / units))
    narrow = [f"{w} {s} {d:.1f} um" for w, s, d in strips if d < MIN_STRIP_UM]
    results.item("strips beside macros", not narrow,
                 ", ".join(narrow) or f"narrowest {min(d for _, _, d in strips):.1f} um, at least {MIN_STRIP_UM:.0f};"
                 " no side flush with the core edge")

    # Top edges
    off = []
    for wrapper, box in boxes.items():
        top = box[3] / units
        above = top - TOP_GRID_UM * int(top / TOP_GRID_UM)
        if not TOP_OFFSET_UM[0] - 1e-6 <= above <= TOP_OFFSET_UM[1] + 1e-6:
            off.append(f"{wrapper} {above:.2f} um")
    results.item("macro top edges", not off,
                 ", ".join(off) or f"all {TOP_OFFSET_UM[0]} to {TOP_OFFSET_UM[1]} um above a multiple of {TOP_GRID_UM} um")
    return boxes


def strip_width(box, side, others, core):
    """Free width from one side of a macro to the core edge or the next macro facing it."""
    if side == "west":
        limit = box[0] - core[0]
        for other in others:
            if other[2] <= box[0] and overlap((0, box[1], 1, box[3]), (0, other[1], 1, other[3])):
                limit = min(limit, box[0] - other[2])
    elif side == "east":
        limit = core[2] - box[2]
        for other in others:
            if other[0] >= box[2] and overlap((0, box[1], 1, box[3]), (0, other[1], 1, other[3])):
                limit = min(limit, other[0] - box[2])
    elif side == "south":
        limit = box[1] - core[1]
        for other in others:
            if other[3] <= box[1] and overlap((box[0], 0, box[2], 1), (other[0], 0, other[2], 1)):
                limit = min(limit, box[1] - other[3])
    else:
        limit = core[3] - box[3]
        for other in others:
            if other[1] >= box[3] and overlap((box[0], 0, box[2], 1), (other[0], 0, other[2], 1)):
                limit = min(limit, other[1] - box[3])
    return limit


def live_pin_sides(design, masters, name, box):
    """Count the connected signal pins of one macro on each side, by pin group."""
    units = design["units"]
    component = design["components"][name]
    master = masters[component["master"]]
    sides = collections.defaultdict(collections.Counter)
    for pin, net in design["live"].get(name, {}).items():
        lef = master["pins"].get(pin)
        if lef is None or lef["use"] != "SIGNAL" or not lef["rects"]:
            continue
        rect = placed_pin_rect(component, master, lef["rects"][0], units)
        group = re.sub(r"\[\d+\]$", "", pin)
        sides[group][pin_side(rect, box)] += 1
    return sides


def check_ports(results, design, masters, macros, boxes, core):
    inner_facing = {"north": "south", "south": "north"}
    wrong = []
    for row in ("north", "south"):
        facing = inner_facing[row]
        for wrapper in ROWS[row]:
            sides = live_pin_sides(design, masters, macros[wrapper], boxes[wrapper])
            if not sides["dout1"] or not sides["din0"]:
                wrong.append(f"{wrapper} has no live read data or write data pins")
                continue
            read_side = sides["dout1"].most_common(1)[0][0]
            write_side = sides["din0"].most_common(1)[0][0]
            if read_side != facing:
                wrong.append(f"{wrapper} read data faces {read_side}")
            if write_side != row:
                wrong.append(f"{wrapper} write data faces {write_side}")
    results.item("read ports toward inner channels", not wrong,
                 "; ".join(wrong) or "outer rows: read data faces the inner channel, write data the edge")

    # The read address pins on a macro's side edge should face a gap or the
    # pocket, never the core edge.
    edge_facing = []
    for wrapper, name in macros.items():
        sides = live_pin_sides(design, masters, name, boxes[wrapper])
        for side, count in sides["addr1"].items():
            if side in ("west", "east") and count > 1:
                others = [b for w, b in boxes.items() if w != wrapper]
                free = strip_width(boxes[wrapper], side, others, core)
                to_core = boxes[wrapper][0] - core[0] if side == "west" else core[2] - boxes[wrapper][2]
                if free == to_core:
                    edge_facing.append(f"{wrapper} {count} read address pins face the {side} core edge")
    results.item("read address away from core edge", not edge_facing,
                 "; ".join(edge_facing) or "every side group of read address pins faces a gap or the pocket")


def check_keepouts(results, design, masters, boxes, halo):
    units = design["units"]
    margin = halo * units
    near = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        box = component_box(component, masters, units)
        for wrapper, macro_box in boxes.items():
            if overlap(box, grow(macro_box, margin - 1)) > 0:
                near.append(f"{name} in the halo of {wrapper}")
    rows_in = []
    for row in row_boxes(design, (0, 2720)):
        for wrapper, macro_box in boxes.items():
            if overlap(row, grow(macro_box, margin - 1)) > 0:
                rows_in.append(wrapper)
    detail = f"{halo:.1f} um around every macro free of rows and cells"
    if near or rows_in:
        detail = "; ".join(near[:5] + [f"rows inside the halo of {w}" for w in sorted(set(rows_in))])
        if len(near) > 5:
            detail += f"; {len(near) - 5} more cells"
    results.item("macro halos", not near and not rows_in, detail)


def floorplan_regions(core, boxes):
    """Parts of the floorplan between the macros, named after them."""
    north_bottom = min(boxes[w][1] for w in ROWS["north"])
    north_top = max(boxes[w][3] for w in ROWS["north"])
    middle_bottom = min(boxes[w][1] for w in ROWS["middle"])
    middle_top = max(boxes[w][3] for w in ROWS["middle"])
    south_bottom = min(boxes[w][1] for w in ROWS["south"])
    south_top = max(boxes[w][3] for w in ROWS["south"])
    regions = {
        "north edge channel": (core[0], north_top, core[2], core[3]),
        "channel 1": (core[0], middle_top, core[2], north_bottom),
        "pocket": (boxes["u_sl1"][2], middle_bottom, boxes["u_lbl_run"][0], middle_top),
        "channel 2": (core[0], south_top, core[2], middle_bottom),
        "south edge channel": (core[0], core[1], core[2], south_bottom),
        "west strips": (core[0], south_bottom, min(b[0] for b in boxes.values()), north_top),
        "east strips": (max(b[2] for b in boxes.values()), south_bottom, core[2], north_top),
    }
    for row in ("north", "middle", "south"):
        for west, east in zip(ROWS[row], ROWS[row][1:]):
            if (west, east) == ("u_sl1", "u_lbl_run"):
                continue
            regions[f"gap {west}-{east}"] = (boxes[west][2], min(boxes[west][1], boxes[east][1]),
                                             boxes[east][0], max(boxes[west][3], boxes[east][3]))
    return regions


def check_density(results, design, masters, boxes):
    units = design["units"]
    rows = row_boxes(design, (0, 2720))
    # Logic cells only: the density rule is for global placement, before
    # taps, end caps, the clock tree and repair add their share.
    physical = ("BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP")
    cells = [component_box(c, masters, units) for c in design["components"].values()
             if c["place"] is not None and not masters[c["master"]]["class"].startswith(physical)]

    # Named parts of the floorplan
    over = []
    densest = (0.0, "")
    for name, region in floorplan_regions(design["core"], boxes).items():
        row_area = sum(overlap(row, region) for row in rows)
        cell_area = sum(overlap(cell, region) for cell in cells)
        density = 100.0 * cell_area / row_area if row_area else 0.0
        densest = max(densest, (density, name))
        if density > MAX_DENSITY_PCT:
            over.append(f"{name} {density:.1f}%")
    results.item("placement density", not over,
                 ", ".join(over) + f" over {MAX_DENSITY_PCT:.0f}%" if over
                 else f"densest part {densest[1]} {densest[0]:.1f}%, at most {MAX_DENSITY_PCT:.0f}%")

    # Finer bins, for information
    size = DENSITY_BIN_UM * units
    core = design["core"]
    row_bins = collections.Counter()
    cell_bins = collections.Counter()
    for counter, boxes_in in ((row_bins, rows), (cell_bins, cells)):
        for box in boxes_in:
            for i in range(int((box[0] - core[0]) // size), int((box[2] - core[0]) // size) + 1):
                for j in range(int((box[1] - core[1]) // size), int((box[3] - core[1]) // size) + 1):
                    bin_box = (core[0] + i * size, core[1] + j * size, core[0] + (i + 1) * size, core[1] + (j + 1) * size)
                    counter[(i, j)] += overlap(box, bin_box)
    dense = [(100.0 * cell_bins[key] / area, key) for key, area in row_bins.items() if area >= 0.5 * size * size]
    if dense:
        density, key = max(dense)
        count = sum(1 for d, _ in dense if d > MAX_DENSITY_PCT)
        results.note("density by bin", f"densest {DENSITY_BIN_UM:.0f} um bin {density:.1f}% at "
                     f"({(core[0] + key[0] * size) / units:.0f}, {(core[1] + key[1] * size) / units:.0f}) um, "
                     f"{count} of {len(dense)} bins over {MAX_DENSITY_PCT:.0f}%")


def check_pins(results, design, boxes):
    die = design["die"]
    units = design["units"]
    misplaced = []
    for pattern, edge in PIN_EDGES:
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        for name, pin in design["pins"].items():
            if pin["use"] != "SIGNAL" or not regex.match(name):
                continue
            for layer, x1, y1, x2, y2 in pin["ports"]:
                on = {"west": x1 <= die[0], "east": x2 >= die[2], "south": y1 <= die[1], "north": y2 >= die[3]}
                if not on[edge]:
                    misplaced.append(f"{name} not on the {edge} edge")
    results.item("pin edges", not misplaced,
                 "; ".join(misplaced[:6]) + (f"; {len(misplaced) - 6} more" if len(misplaced) > 6 else "")
                 if misplaced else "beam west, mask and region east, APB, scan, clocks and resets south")

    behind = []
    for name, pin in design["pins"].items():
        if not name.startswith("beam_"):
            continue
        for layer, x1, y1, x2, y2 in pin["ports"]:
            facing = [(box[0], wrapper) for wrapper, box in boxes.items() if y2 > box[1] and y1 < box[3]]
            if facing:
                behind.append(f"{name} at {y1 / units:.1f} um behind {min(facing)[1]}")
    results.item("beam pins in an inner channel", not behind,
                 "; ".join(behind[:6]) or "every beam pin faces a channel between macro rows")

    layers = collections.Counter()
    for name, pin in design["pins"].items():
        for port in pin["ports"]:
            layers[(pin["use"], port[0])] += 1
    bad_signal = sorted({layer for (use, layer) in layers if use != "POWER" and use != "GROUND" and layer not in SIGNAL_LAYERS})
    results.item("signal pin layers", not bad_signal,
                 f"on {', '.join(bad_signal)}" if bad_signal else "every signal pin on met1 to met4")

    supply = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in pin["ports"]:
            count += 1
            if layer != SUPPLY_LAYER or not (x1 <= die[0] or x2 >= die[2]):
                supply.append(f"{name} on {layer} at ({x1 / units:.1f}, {y1 / units:.1f})")
    results.item("supply pins", count > 0 and not supply,
                 "; ".join(supply[:4]) or f"{count} pins, all at met5 strap ends on the west and east edges"
                 if count else "no supply pins")


def check_routing_layers(results, design, flow_dir):
    wires = sorted(layer for layer in design["wire_layers"] if layer not in SIGNAL_LAYERS)
    settings = []
    variables = {}
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        text = open(path).read()
        for name, value in re.findall(r"^\s*set\s+(\w+_layers)\s+(\S+)", text, re.M):
            variables[name] = value
        for value in re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)", text):
            settings.append((os.path.basename(path), value))
    resolved = [(path, variables.get(value.lstrip("$"), value)) for path, value in settings]
    over = [f"{path} {value}" for path, value in resolved if value.split("-")[-1] not in SIGNAL_LAYERS]
    ok = bool(settings) and not over and not wires
    if not settings:
        detail = f"no set_routing_layers -signal found in {flow_dir}"
    elif over or wires:
        detail = "; ".join(over + [f"routed signal wires on {layer}" for layer in wires])
    else:
        detail = f"{len(settings)} settings, all up to met4" + (
            f"; routed wires on {', '.join(sorted(design['wire_layers']))}" if design["wire_layers"] else "; not routed yet")
    results.item("signal routing layers", ok, detail)


def check_scan(results, design, masters):
    flops = [n for n, c in design["components"].items() if FLOP.match(c["master"]) and not SPARE.match(n)]
    scan = [n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"])]
    spares = sum(1 for n, c in design["components"].items() if FLOP.match(c["master"]) and SPARE.match(n))
    results.item("scan flops", not flops and bool(scan),
                 f"{len(scan)} scan flops, {len(flops)} flops without scan" + (f" (first {flops[0]})" if flops else "")
                 + f"; {spares} spare flops, which the spare item checks")

    drivers = {}
    loads = collections.defaultdict(list)
    pin_nets = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
            if component == "PIN":
                driving = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                master = masters[design["components"][component]["master"]]
                driving = master["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if driving:
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    graph = {"drivers": drivers, "loads": loads, "pin_nets": pin_nets, "design": design}

    # Every scan enable pin must trace back through buffers to the scan_en port
    unreached = [name for name in scan if trace_to_port(pin_nets.get((name, "SCE")), graph) != "scan_en"]
    results.item("scan enable", not unreached,
                 f"{len(unreached)} SCE pins not driven from scan_en (first {unreached[0]})" if unreached
                 else "every SCE pin driven from scan_en")

    ports = ["scan_en", "test_mode"] + [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)]
    missing = [port for port in ports if port not in design["pins"]]
    results.item("scan ports", not missing,
                 f"missing {', '.join(missing)}" if missing else "scan_en, test_mode, scan_in[7:0] and scan_out[7:0] present")

    looped = sum(1 for name in scan if driven_by(pin_nets.get((name, "SCD")), (name, "Q"), graph))
    if scan and looped == len(scan):
        results.note("scan chains", "not stitched yet, every SCD holds its own Q; chains are checked once stitched")
        return
    check_chains(results, scan, graph)


# Cells that a chain or an enable tree may pass through, input to output
PASS_THROUGH = [
    (re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d\d|dlygate4sd\d|dlymetal6s\ds)_"), "A", "X", False),
    (re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_"), "A", "Y", True),
    (re.compile(r"^sky130_fd_sc_hd__dlx[tb][np]_"), "D", "Q", False),
]


def pass_through(master):
    for pattern, input_pin, output_pin, inverts in PASS_THROUGH:
        if pattern.match(master):
            return input_pin, output_pin, inverts
    return None


def source_of(net, graph):
    """Cell pin or port that drives the net through buffers and inverters, and
    whether it arrives inverted."""
    design = graph["design"]
    inverted = False
    for _ in range(64):
        if net is None or net not in graph["drivers"]:
            return None, inverted
        component, pin = graph["drivers"][net]
        if component == "PIN":
            return (component, pin), inverted
        through = pass_through(design["components"][component]["master"])
        if through is None or through[1] != pin:
            return (component, pin), inverted
        inverted ^= through[2]
        net = graph["pin_nets"].get((component, through[0]))
    return None, inverted


def trace_to_port(net, graph):
    source, inverted = source_of(net, graph)
    if source is None or source[0] != "PIN" or inverted:
        return None
    return source[1]


def driven_by(net, driver, graph):
    source, inverted = source_of(net, graph)
    return source == driver and not inverted


def next_scan_flop(net, graph):
    """Scan flop whose SCD the net reaches through buffers or a lockup latch,
    on any branch, since repair may split a flop's output over several buffers."""
    design = graph["design"]
    frontier = [net]
    visited = set()
    while frontier:
        net = frontier.pop(0)
        if net is None or net in visited or len(visited) > 4096:
            continue
        visited.add(net)
        for component, pin in graph["loads"].get(net, []):
            if component == "PIN":
                continue
            master = design["components"][component]["master"]
            if pin == "SCD" and SCAN_FLOP.match(master):
                return component
            through = pass_through(master)
            if through and through[0] == pin:
                frontier.append(graph["pin_nets"].get((component, through[1])))
    return None


def reaches_ports(net, graph):
    """Ports that the net reaches through buffers and inverters, on every branch."""
    design = graph["design"]
    ports = set()
    frontier = [net]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in visited or len(visited) > 4096:
            continue
        visited.add(net)
        for component, pin in graph["loads"].get(net, []):
            if component == "PIN":
                ports.add(pin)
                continue
            through = pass_through(design["components"][component]["master"])
            if through and through[0] == pin:
                frontier.append(graph["pin_nets"].get((component, through[1])))
    return ports


def check_chains(results, scan, graph):
    design = graph["design"]
    seen = set()
    problems = []
    lengths = []
    for i in range(8):
        net = design["pins"].get(f"scan_in[{i}]", {}).get("net")
        length = 0
        while True:
            flop = next_scan_flop(net, graph)
            if flop is None or flop in seen:
                break
            seen.add(flop)
            length += 1
            net = graph["pin_nets"].get((flop, "Q"))
        ends = reaches_ports(net, graph)
        lengths.append(length)
        if length == 0 or f"scan_out[{i}]" not in ends:
            reached = ", ".join(sorted(ends)) or "no port"
            problems.append(f"scan_in[{i}] passes {length} flops and reaches {reached}, not scan_out[{i}]")
    left_out = len(scan) - len(seen)
    if left_out:
        problems.append(f"{left_out} scan flops in no chain")
    results.item("scan chains", not problems,
                 "; ".join(problems) or f"8 chains of {', '.join(str(n) for n in lengths)} flops")


def flow_settings(flow_dir):
    """Settings from config.mk, and the cells of a full spare group from the
    layout scripts."""
    config = open(os.path.join(flow_dir, "config.mk")).read()
    settings = dict(re.findall(r"^([A-Z_][A-Z0-9_]*)[ \t]*=[ \t]*(.*?)[ \t]*$", config, re.M))
    common = open(os.path.join(flow_dir, "common.tcl")).read()
    match = re.search(r"^set spare_cells \{([^}]*)\}", common, re.M)
    if not match:
        raise RuntimeError(f"{flow_dir}/common.tcl sets no spare_cells")
    words = match.group(1).split()
    cells = collections.Counter({"sky130_fd_sc_hd__" + cell: int(count) for cell, count in zip(words[::2], words[1::2])})
    return settings, cells


def setting(settings, name, problems):
    """A number from config.mk. A missing one is a problem of the item that
    needs it, so that the item fails rather than take a default."""
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        problems.append(f"config.mk sets no {name}")
        return None


def region_of(regions, x, y):
    for name, box in regions.items():
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    return None


class ChannelGrid:
    """The rows on a square grid. The distance between two places is the
    shortest path over the grid's open cells in steps along its axes, which
    runs along the channels round the macros, as a new wire must."""

    def __init__(self, design, step):
        self.units = design["units"]
        self.step = round(step * self.units)
        rows = [tuple(int(v) for v in box) for box in row_boxes(design, (0, 2720))]
        self.x0 = min(b[0] for b in rows)
        self.y0 = min(b[1] for b in rows)
        self.nx = (max(b[2] for b in rows) - self.x0) // self.step + 1
        self.ny = (max(b[3] for b in rows) - self.y0) // self.step + 1
        self.open = bytearray(self.nx * self.ny)
        for x1, y1, x2, y2 in rows:
            j = ((y1 + y2) // 2 - self.y0) // self.step
            for i in range((x1 - self.x0) // self.step, (x2 - self.x0 - 1) // self.step + 1):
                self.open[j * self.nx + i] = 1

    def cell_of(self, x, y):
        i = min(self.nx - 1, max(0, int(x - self.x0) // self.step))
        j = min(self.ny - 1, max(0, int(y - self.y0) // self.step))
        return j * self.nx + i

    def place(self, cell):
        """Middle of a grid cell, in um."""
        return ((self.x0 + (cell % self.nx + 0.5) * self.step) / self.units,
                (self.y0 + (cell // self.nx + 0.5) * self.step) / self.units)

    def cells_in(self, box):
        """Grid cells that a box touches, the layout scripts' rule for a lane."""
        x1, y1, x2, y2 = (int(v) for v in box)
        cells = []
        for j in range(max(0, (y1 - self.y0) // self.step), min(self.ny - 1, (y2 - self.y0 - 1) // self.step) + 1):
            for i in range(max(0, (x1 - self.x0) // self.step), min(self.nx - 1, (x2 - self.x0 - 1) // self.step) + 1):
                cells.append(j * self.nx + i)
        return cells

    def spread(self, sources):
        """Steps from the nearest source to every open cell that one reaches,
        and the name of that source. Sources are (cell, name) pairs."""
        distance = {}
        nearest = {}
        queue = collections.deque()
        for cell, name in sources:
            if cell not in distance:
                distance[cell] = 0
                nearest[cell] = name
                queue.append(cell)
        cells = self.nx * self.ny
        while queue:
            here = queue.popleft()
            i = here % self.nx
            for neighbour, ok in ((here - 1, i > 0), (here + 1, i < self.nx - 1),
                                  (here - self.nx, here >= self.nx), (here + self.nx, here + self.nx < cells)):
                if ok and self.open[neighbour] and neighbour not in distance:
                    distance[neighbour] = distance[here] + 1
                    nearest[neighbour] = nearest[here]
                    queue.append(neighbour)
        return distance, nearest

    def length(self, steps):
        return steps * self.step / self.units


def channel_links(grid, centres):
    """Distances between spare groups along the channels, and the longest
    link of the spanning tree that joins every group by its shortest links."""
    groups = sorted(centres)
    cells = {group: grid.cell_of(*centres[group]) for group in groups}
    table = {group: grid.spread([(cells[group], group)])[0] for group in groups}
    # Prim's spanning tree over the channel distances
    joined = {groups[0]}
    links = []
    while len(joined) < len(groups):
        best = None
        for a in joined:
            for b in groups:
                if b in joined or cells[b] not in table[a]:
                    continue
                length = grid.length(table[a][cells[b]])
                if best is None or length < best[0]:
                    best = (length, a, b)
        if best is None:
            return None, [g for g in groups if g not in joined]
        joined.add(best[2])
        links.append(best)
    return max(links), []


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spares(results, design, masters, regions, grid, settings, cells):
    units = design["units"]
    problems = []
    groups = setting(settings, "SPARE_GROUPS", problems)
    tap_groups = setting(settings, "SPARE_TAP_GROUPS", problems)
    link = setting(settings, "SPARE_LINK", [])

    members = collections.defaultdict(list)
    for name in design["components"]:
        match = SPARE.match(name)
        if match:
            members[f"spare_{match.group(1)}{match.group(2)}"].append(name)
    pin_nets = {}
    loads = collections.Counter()
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
        loads[net] = len(connections)
    graph_drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    graph_drivers[net] = (component, pin)
            elif masters[design["components"][component]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                graph_drivers[net] = (component, pin)
    graph = {"drivers": graph_drivers, "pin_nets": pin_nets, "design": design}

    # Full groups, then the repeater groups
    found = collections.Counter()
    group_centres = {}
    pclk_flops = collections.Counter()
    for kind, count, mix_planned in (("g", groups, cells), ("t", tap_groups, TAP_GROUP_CELLS)):
        if count is None:
            numbers = sorted(int(prefix[7:]) for prefix in members if prefix[6] == kind)
        else:
            numbers = range(1, int(count) + 1)
        for number in numbers:
            prefix = f"spare_{kind}{number:02d}"
            names = members.pop(prefix, [])
            mix = collections.Counter(design["components"][name]["master"] for name in names)
            if mix != mix_planned:
                missing = sorted((mix_planned - mix).elements())
                extra = sorted((mix - mix_planned).elements())
                problems.append(f"{prefix} lacks {', '.join(missing) or 'nothing'}, has extra {', '.join(extra) or 'nothing'}")
            tie = pin_nets.get((f"{prefix}_conb_0", "LO"))
            if tie is None:
                problems.append(f"{prefix} has no tie net")
            centres = []
            for name in names:
                component = design["components"][name]
                master = masters[component["master"]]
                centres.append(box_centre(component_box(component, masters, units)))
                for pin, lef in master["pins"].items():
                    if lef["use"] in ("POWER", "GROUND"):
                        continue
                    net = pin_nets.get((name, pin))
                    if lef["direction"] == "OUTPUT":
                        if net is not None and net != tie and loads[net] > 1:
                            problems.append(f"{name}/{pin} drives {net}")
                    elif pin == "CLK":
                        clock = trace_to_port(net, graph)
                        if clock not in ("clk", "pclk"):
                            problems.append(f"{name}/CLK is on no clock root")
                        elif clock == "pclk":
                            pclk_flops[prefix] += 1
                    elif net is None or net != tie:
                        problems.append(f"{name}/{pin} is not tied by {prefix}_conb_0")
                if SCAN_FLOP.match(component["master"]):
                    problems.append(f"{name} is a scan flop")
            if centres and kind == "g":
                x = sum(c[0] for c in centres) / len(centres)
                y = sum(c[1] for c in centres) / len(centres)
                found[region_of(regions, x, y)] += 1
                group_centres[prefix] = (x, y)
    for prefix, names in sorted(members.items()):
        planned = groups if prefix[6] == "g" else tap_groups
        problems.append(f"{len(names)} spare cells of group {prefix}, beyond the {planned:.0f} planned")

    per_region = ", ".join(f"{region} {count}" for region, count in found.items())
    results.item("spare cells", not problems,
                 "; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else "")
                 if problems else f"{groups:.0f} groups of {sum(cells.values())} ({per_region}) and "
                 f"{tap_groups:.0f} repeater groups of {sum(TAP_GROUP_CELLS.values())}, every input tied, no output used")

    # Reach between groups and the pclk spares
    reach_problems = []
    longest, apart = channel_links(grid, group_centres) if group_centres else (None, [])
    if longest is None:
        reach_problems.append(f"groups {', '.join(apart) or 'all'} cannot be reached along the channels")
    elif link is None:
        reach_problems.append("config.mk sets no SPARE_LINK")
    elif longest[0] > link:
        reach_problems.append(f"a link over the {link:.0f} um planned")
    pclk_groups = sorted(prefix for prefix, count in pclk_flops.items() if count)
    if len(pclk_groups) < 2:
        reach_problems.append("pclk spare flops in fewer than 2 groups")
    figures = f"{sum(pclk_flops.values())} pclk spare flops in {len(pclk_groups)} groups ({', '.join(pclk_groups)})"
    if longest is not None:
        figures = f"longest link {longest[0]:.0f} um along the channels ({longest[1]} to {longest[2]}" + \
            (f", at most {link:.0f}); " if link is not None else "); ") + figures
    results.item("spare reach", not reach_problems, "; ".join(reach_problems + [figures]))


def check_spare_taps(results, design, masters, grid, settings):
    units = design["units"]
    problems = []
    limit = setting(settings, "SPARE_TAP", problems)

    # Every spare buf_6, of either kind of group
    sources = []
    for name, component in design["components"].items():
        if SPARE.match(name) and component["master"] == SPARE_REPEATER and component["place"] is not None:
            sources.append((grid.cell_of(*box_centre(component_box(component, masters, units))), name))
    if not sources:
        results.item("spare tap distance", False, "no spare buf_6 in the placed layout")
        return
    if not design["lanes"]:
        results.item("spare tap distance", False, "no lanes (soft placement blockages) in the placed layout")
        return

    # Places in the rows outside the lanes
    in_lanes = set()
    for lane in design["lanes"]:
        in_lanes.update(grid.cells_in(lane))
    places = [cell for cell in range(len(grid.open)) if grid.open[cell] and cell not in in_lanes]
    distance, nearest = grid.spread(sources)
    unreached = [cell for cell in places if cell not in distance]
    reached = [cell for cell in places if cell in distance]
    if not reached:
        results.item("spare tap distance", False, "no place in the rows outside the lanes reaches a spare buf_6")
        return

    worst = max(reached, key=lambda cell: distance[cell])
    x, y = grid.place(worst)
    figure = f"worst {grid.length(distance[worst]):.0f} um from ({x:.0f}, {y:.0f}) um to the nearest spare buf_6 " \
        f"({nearest[worst]}) along the channels"
    if limit is not None:
        figure += f", at most {limit:.0f}"
        over = sum(1 for cell in reached if grid.length(distance[cell]) > limit)
        if over:
            problems.append(f"{over} of {len(places)} places over")
    if unreached:
        x, y = grid.place(unreached[0])
        problems.append(f"{len(unreached)} places reach no spare buf_6, first at ({x:.0f}, {y:.0f}) um")
    results.item("spare tap distance", not problems,
                 "; ".join([figure] + problems) if problems
                 else f"{figure}; {len(sources)} buf_6, {len(places)} places outside {len(design['lanes'])} lanes")


def check_spare_lanes(results, design, masters, regions):
    units = design["units"]
    lanes = design["lanes"]
    if not lanes:
        results.item("spare cells out of lanes", False, "no lanes (soft placement blockages) in the placed layout")
        return
    inside = []
    count = 0
    for name, component in sorted(design["components"].items()):
        if not SPARE.match(name) or component["place"] is None:
            continue
        count += 1
        box = component_box(component, masters, units)
        for lane in lanes:
            if overlap(box, lane) > 0:
                where = region_of(regions, *box_centre(lane)) or "core"
                inside.append(f"{name} in the lane of {where} ({lane[0] / units:.0f}, {lane[1] / units:.0f}) to "
                              f"({lane[2] / units:.0f}, {lane[3] / units:.0f}) um")
    results.item("spare cells out of lanes", count > 0 and not inside,
                 "; ".join(inside[:6]) + (f"; {len(inside) - 6} more" if len(inside) > 6 else "")
                 if inside else f"{count} spare cells, none in the {len(lanes)} lanes" if count else "no spare cells")


def pin_centre(design, masters, component_name, pin):
    units = design["units"]
    if component_name == "PIN":
        layer, x1, y1, x2, y2 = design["pins"][pin]["ports"][0]
        return ((x1 + x2) / 2, (y1 + y2) / 2)
    component = design["components"][component_name]
    master = masters[component["master"]]
    rects = [placed_pin_rect(component, master, rect, units) for rect in master["pins"][pin]["rects"]]
    return ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
            (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)


def clock_hangs(design, masters):
    """Manhattan distance in um from the CLK pin of every flop to the driver
    pin of its net, or None where the pin has no net or the net no driver."""
    units = design["units"]
    hangs = {}
    for net, connections in design["nets"].items():
        sinks = [component for component, pin in connections
                 if pin == "CLK" and component != "PIN" and FLOP_OR_SCAN.match(design["components"][component]["master"])]
        if not sinks:
            continue
        driver = None
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver = (component, pin)
            elif masters[design["components"][component]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver = (component, pin)
        for sink in sinks:
            if driver is None:
                hangs[sink] = (None, None)
                continue
            sink_x, sink_y = pin_centre(design, masters, sink, "CLK")
            driver_x, driver_y = pin_centre(design, masters, *driver)
            hangs[sink] = ((abs(sink_x - driver_x) + abs(sink_y - driver_y)) / units, driver)
    for name, component in design["components"].items():
        if FLOP_OR_SCAN.match(component["master"]) and name not in hangs:
            hangs[name] = (None, None)
    return hangs


def driver_name(design, driver):
    component, pin = driver
    if component == "PIN":
        return f"port {pin}"
    return f"{component}/{pin} ({design['components'][component]['master'].replace('sky130_fd_sc_hd__', '')})"


def check_clock_hang(results, clocked, masters, settings, error):
    if clocked is None:
        results.item("spare clock hang", False, f"no clocked layout ({error})")
        return
    problems = []
    limit = setting(settings, "SPARE_CLOCK_HANG", problems)
    hangs = clock_hangs(clocked, masters)
    spares = {name: hang for name, hang in hangs.items() if SPARE.match(name)}
    others = {name: hang for name, hang in hangs.items() if not SPARE.match(name) and hang[0] is not None}
    if not spares:
        results.item("spare clock hang", False, "no spare flops in the clocked layout")
        return

    loose = sorted(name for name, hang in spares.items() if hang[0] is None)
    if loose:
        problems.append(f"{len(loose)} spare flops with no driven clock net (first {loose[0]})")
    measured = {name: hang for name, hang in spares.items() if hang[0] is not None}
    figure = "no spare flop on a driven clock net"
    if measured:
        worst = max(measured, key=lambda name: measured[name][0])
        figure = f"worst {worst}/CLK {measured[worst][0]:.1f} um from its leaf driver " \
            f"{driver_name(clocked, measured[worst][1])}"
        if limit is not None:
            figure += f", at most {limit:.0f}"
            over = sum(1 for hang in measured.values() if hang[0] > limit)
            if over:
                problems.append(f"{over} of {len(spares)} spare flops over")
    results.item("spare clock hang", not problems,
                 "; ".join([figure] + problems) if problems else f"{figure}; {len(spares)} spare flops")

    if others:
        worst = max(others, key=lambda name: others[name][0])
        over = f", {sum(1 for hang in others.values() if hang[0] > limit)} over {limit:.0f} um" if limit is not None else ""
        results.note("clock hang of other flops", f"worst {worst}/CLK {others[worst][0]:.1f} um from "
                     f"{driver_name(clocked, others[worst][1])}; {len(others)} flops{over}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default="build/wcd/2_floorplan.def")
    parser.add_argument("--placed", default="build/wcd/3_place.def")
    parser.add_argument("--global-placed", default="build/wcd/3_place_global.def",
                        help="the layout after global placement, before repair, for the density rule")
    parser.add_argument("--clocked", default="build/wcd/4_cts.def", help="the layout after the clock tree")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--flow", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--halo", type=float, default=None, help="macro keep-out in um; default from floorplan.tcl")
    parser.add_argument("--edits", help="file of edits tried on the placed and clocked layouts before the checks")
    args = parser.parse_args()

    results = Results()
    try:
        lefs, kit_cells = kit_lefs(args.kit)
        masters = {}
        for path in lefs:
            read_lef(path, masters)
        floorplan = read_def(args.floorplan)
        design = read_def(args.placed)
        global_placed = read_def(args.global_placed)
    except (OSError, RuntimeError, ValueError, IndexError) as error:
        results.item("inputs", False, str(error))
        return 1

    # The clock tree is checked only for the spare flops' clock pins, so the
    # other items run without it.
    clocked = None
    clocked_error = None
    try:
        clocked = read_def(args.clocked)
    except (OSError, ValueError, IndexError) as error:
        clocked_error = str(error)

    halo = args.halo
    if halo is None:
        match = re.search(r"set macro_halo ([\d.]+)", open(os.path.join(args.flow, "floorplan.tcl")).read())
        if not match:
            results.item("inputs", False, "floorplan.tcl sets no macro_halo")
            return 1
        halo = float(match.group(1))

    layouts = (floorplan, design) + ((clocked,) if clocked else ())
    unknown = sorted({c["master"] for d in layouts for c in d["components"].values()} - set(masters))
    if unknown:
        results.item("inputs", False, f"masters missing from the LEFs: {', '.join(unknown[:5])}")
        return 1

    rows = row_boxes(design, (0, 2720))
    design["core"] = (min(b[0] for b in rows), min(b[1] for b in rows), max(b[2] for b in rows), max(b[3] for b in rows))
    macros = {}
    for name, component in design["components"].items():
        if component["master"] in MACRO_MASTERS:
            wrapper = wrapper_of(name)
            if wrapper:
                macros.setdefault(wrapper, []).append(name)
    expected = [w for row in ROWS.values() for w in row]
    found_all = all(len(macros.get(w, [])) == 1 for w in expected)
    total = sum(1 for c in design["components"].values() if c["master"] in MACRO_MASTERS)
    results.item("macros found", found_all and total == 9,
                 f"{total} SRAMs, one in each of {', '.join(expected)}" if found_all and total == 9
                 else f"{total} SRAMs; wrappers without exactly one: {', '.join(w for w in expected if len(macros.get(w, [])) != 1)}")
    if not found_all:
        return 1
    macros = {w: names[0] for w, names in macros.items()}

    design["live"] = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component in macros.values():
                design["live"][component][pin] = net

    if args.edits:
        apply_edits(args.edits, design, macros, masters, "placed")
        if clocked:
            clocked["core"] = design["core"]
            apply_edits(args.edits, clocked, macros, masters, "clocked")
        results.note("edits", f"tried {args.edits} on the placed and clocked layouts")

    try:
        settings, spare_cells = flow_settings(args.flow)
    except (OSError, RuntimeError) as error:
        results.item("inputs", False, str(error))
        return 1

    check_utilization(results, floorplan, masters, kit_cells)
    boxes = check_macros(results, design, masters, macros, design["core"])
    check_ports(results, design, masters, macros, boxes, design["core"])
    check_keepouts(results, design, masters, boxes, halo)
    global_placed["core"] = design["core"]
    check_density(results, global_placed, masters, boxes)
    check_pins(results, design, boxes)
    check_routing_layers(results, design, args.flow)
    check_scan(results, design, masters)
    regions = floorplan_regions(design["core"], boxes)
    grid = ChannelGrid(design, CHANNEL_GRID_UM)
    check_spares(results, design, masters, regions, grid, settings, spare_cells)
    check_spare_taps(results, design, masters, grid, settings)
    check_spare_lanes(results, design, masters, regions)
    check_clock_hang(results, clocked, masters, settings, clocked_error)

    print(f"{'FAIL' if results.failed else 'PASS'}  floorplan check, {results.failed} items failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
