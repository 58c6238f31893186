#!/usr/bin/env python3
"""Write the layer RC and correlation tables of a routed build as reStructuredText."""

import argparse
import csv
import math
import os
import re
import sys
import textwrap

ROUTED_LAYERS = ["met1", "met2", "met3", "met4"]
LAYERS = ["li1"] + ROUTED_LAYERS + ["met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
RULE_CORNERS = ["nom", "max"]
DELAY_LIMIT_PCT = 5.0
SLACK_LIMIT_NS = 0.3


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not a number")
    return value


def read_kit_paths(path):
    paths = {}
    with open(need(path)) as kit:
        for count, line in enumerate(kit, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"set ::(\w+) (.*)", line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path}:{count}: cannot read {line.strip()}")
            paths[match.group(1)] = match.group(2).strip("{}")
    if "kit_tech_lef" not in paths:
        raise Unreadable(f"{path} names no technology LEF")
    return paths


def read_layer_rc(path):
    """Unit values of a layer RC file, in ohm/um, fF/um and ohm."""
    layers, cuts, wire = {}, {}, {}
    with open(need(path)) as text:
        for count, line in enumerate(text, 1):
            line = line.split(";#")[0].strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path}:{count}"
            words = line.split()
            if words[:2] == ["set_layer_rc", "-layer"] and len(words) == 7 \
                    and words[3] == "-resistance" and words[5] == "-capacitance":
                layers[words[2]] = (number(words[4], where) * 1e3, number(words[6], where) * 1e3)
            elif words[:2] == ["set_layer_rc", "-via"] and len(words) == 5 and words[3] == "-resistance":
                cuts[words[2]] = number(words[4], where) * 1e3
            elif words[:2] == ["set_wire_rc", "-signal"] and len(words) == 10:
                options = dict(zip(words[2::2], words[3::2]))
                for direction in ("h", "v"):
                    wire[direction] = (number(options[f"-{direction}_resistance"], where) * 1e3,
                                       number(options[f"-{direction}_capacitance"], where) * 1e3)
            elif words[:3] == ["set_wire_rc", "-clock", "-layers"]:
                wire["clock"] = " ".join(words[3:]).strip("{}").split()
            elif words[:2] == ["set_wire_rc", "-clock"] and len(words) == 10:
                options = dict(zip(words[2::2], words[3::2]))
                for direction in ("h", "v"):
                    wire[f"clock_{direction}"] = (number(options[f"-{direction}_resistance"], where) * 1e3,
                                                  number(options[f"-{direction}_capacitance"], where) * 1e3)
            else:
                raise Unreadable(f"{where}: cannot read {line}")
    missing = [name for name in LAYERS if name not in layers] + [name for name in CUTS if name not in cuts]
    if missing or not {"h", "v"} <= set(wire):
        raise Unreadable(f"{path} lacks {' '.join(missing) or 'the placement estimate'}")
    return layers, cuts, wire


def read_fit_origin(path):
    """The layouts that the committed layer file names for its fits."""
    with open(need(path)) as text:
        header = " ".join(line[2:].strip() for line in text if line.startswith("# "))
    match = re.search(r"Layers: (.*?)\. Placement estimate: (.*?)\. (?:Clock wires: (.*?)\. )?Units:", header)
    if not match:
        raise Unreadable(f"{path} names no layouts for its values")
    return match.group(1), match.group(2), match.group(3)


def read_tech_lef(path):
    """Direction, width, pitch and resistance of each layer in the technology LEF."""
    layers = {}
    name = None
    with open(need(path)) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name is not None and words[-1] == ";":
                if words[0] == "DIRECTION":
                    layers[name]["direction"] = words[1].lower()
                elif words[0] == "WIDTH" and len(words) == 3:
                    layers[name]["width"] = number(words[1], f"{path} {name} WIDTH")
                elif words[0] == "PITCH" and len(words) in (3, 4):
                    # A pitch for each axis, x first, and a vertical layer's
                    # tracks step in x
                    pitches = [number(word, f"{path} {name} PITCH") for word in words[1:-1]]
                    vertical = layers[name].get("direction") == "vertical"
                    layers[name]["pitch"] = pitches[0] if vertical or len(pitches) == 1 else pitches[1]
                elif words[:2] == ["RESISTANCE", "RPERSQ"]:
                    layers[name]["sheet"] = number(words[2], f"{path} {name} RESISTANCE")
                elif words[0] == "RESISTANCE" and len(words) == 3:
                    layers[name]["cut"] = number(words[1], f"{path} {name} RESISTANCE")
    for layer in LAYERS:
        if not {"direction", "width", "pitch", "sheet"} <= set(layers.get(layer, {})):
            raise Unreadable(f"{path}: layer {layer} lacks direction, width, pitch or resistance")
    for cut in CUTS:
        if "cut" not in layers.get(cut, {}):
            raise Unreadable(f"{path}: cut {cut} has no resistance")
    return layers


def rules_capacitance(path, index, spacing):
    """fF/um of a minimum-width wire over substrate with a neighbour on each side."""
    with open(need(path)) as rules:
        text = rules.read()
    match = re.search(rf"Metal {index} OVER 0\s*\nDIST count \d+ width \S+\s*\n(.*?)END DIST", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no table for metal {index} over substrate")
    rows = []
    for count, line in enumerate(match.group(1).strip().splitlines(), 1):
        fields = line.split()
        if len(fields) < 3:
            raise Unreadable(f"{path}: metal {index} row {count}: cannot read {line.strip()}")
        distance, couple, ground = (number(field, f"{path} metal {index}") for field in fields[:3])
        if couple > 0:
            rows.append((distance, couple, ground))
    if not rows:
        raise Unreadable(f"{path}: metal {index} has no coupled rows")
    below = rows[0]
    above = rows[-1]
    for row in rows:
        if row[0] <= spacing:
            below = row
    for row in rows:
        if row[0] >= spacing:
            above = row
            break
    share = 0.0 if above[0] == below[0] else (spacing - below[0]) / (above[0] - below[0])
    couple = below[1] + share * (above[1] - below[1])
    ground = below[2] + share * (above[2] - below[2])
    return (2.0 * couple + ground) * 1e3


def read_csv(path, header):
    with open(need(path), newline="") as table:
        reader = csv.reader(table)
        first = next(reader, None)
        if first != header:
            raise Unreadable(f"{path}: header is {first}, expected {header}")
        rows = []
        for count, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{count}: cannot read {','.join(fields)}")
            rows.append((f"{path}:{count}", dict(zip(header, fields))))
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


def read_tsv(path, header):
    with open(need(path)) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise Unreadable(f"{path}: header is {first}, expected {header}")
        rows = []
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{count}: cannot read {line.strip()}")
            rows.append((f"{path}:{count}", dict(zip(header, fields))))
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


def read_summary(path):
    """Rows of the correlation report's summary, by check."""
    summary = {}
    with open(need(path)) as report:
        lines = report.read().splitlines()
    if not lines or lines[-1] not in ("CORRELATION PASS", "CORRELATION FAIL"):
        raise Unreadable(f"{path} has no verdict line")
    for line in lines:
        match = re.fullmatch(r"(delay, estimate|slack, clock tree|slack, global route)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)"
                             r"\s+(\d+)\s+\S+ (?:%|ns)\s+(pass|FAIL)", line)
        if match:
            summary[match.group(1)] = (int(match.group(2)), number(match.group(3), path), int(match.group(6)))
        elif line.startswith(("delay,", "slack,", "error:")):
            raise Unreadable(f"{path}: cannot read {line}")
    for check in ("delay, estimate", "slack, clock tree", "slack, global route"):
        if check not in summary:
            raise Unreadable(f"{path} has no line for {check}")
    return summary


def statistics(errors, limit):
    worst = max(errors, key=abs)
    return {
        "count": len(errors),
        "worst": worst,
        "mean": sum(errors) / len(errors),
        "mean_abs": sum(abs(error) for error in errors) / len(errors),
        "high": sum(1 for error in errors if error > limit),
        "low": sum(1 for error in errors if error < -limit),
    }


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default="build/kit", help="kit set-up folder")
    parser.add_argument("--fitted", default="flow/kit/layer_rc_fitted.tcl")
    parser.add_argument("--reports", required=True, help="reports folder of the routed build")
    parser.add_argument("--correlation", required=True, help="stage tables of the correlation run")
    parser.add_argument("--commit", required=True, help="commit that the routed build was made from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Unreadable("PDK_ROOT is not set")
    rules_dir = os.path.join(pdk_root, "sky130A", "libs.tech", "openlane")

    # Unit RC of the flow against the rules
    kit_paths = read_kit_paths(os.path.join(args.kit, "kit.tcl"))
    flow_layers, flow_cuts, flow_wire = read_layer_rc(os.path.join(args.kit, "layer_rc.tcl"))
    fitted_layers, fitted_cuts, fitted_wire = read_layer_rc(args.fitted)
    if (fitted_layers, fitted_cuts) != (flow_layers, flow_cuts) \
            or any(fitted_wire.get(key) != flow_wire.get(key) for key in ("h", "v", "clock_h", "clock_v")):
        raise Unreadable(f"{args.kit}/layer_rc.tcl differs from {args.fitted}: build the kit again")
    layer_origin, estimate_origin, clock_origin = read_fit_origin(args.fitted)
    if ("clock_h" in flow_wire) != (clock_origin is not None):
        raise Unreadable(f"{args.fitted} has clock wire values without their layout, or the reverse")
    lef = read_tech_lef(kit_paths["kit_tech_lef"])

    rules = {}
    for corner in RULE_CORNERS:
        path = os.path.join(rules_dir, f"rules.openrcx.sky130A.{corner}.calibre")
        for index, layer in enumerate(LAYERS, 1):
            spacing = lef[layer]["pitch"] - lef[layer]["width"]
            rules[corner, layer] = rules_capacitance(path, index, spacing)

    rc_rows = []
    for layer in LAYERS:
        resistance, capacitance = flow_layers[layer]
        lef_resistance = lef[layer]["sheet"] / lef[layer]["width"]
        routed = layer in ROUTED_LAYERS
        rc_rows.append([
            f"``{layer}``" if routed else f"``{layer}`` (not routed)",
            lef[layer]["direction"],
            f"{resistance:.3f}",
            f"{lef_resistance:.3f}",
            f"{capacitance:.4f}",
            f"{rules['nom', layer]:.4f}",
            f"{rules['max', layer]:.4f}",
            f"{capacitance / rules['nom', layer]:.2f}" if routed else "",
        ])
    cut_rows = [[f"``{cut}``", f"{flow_cuts[cut]:.2f}", f"{lef[cut]['cut']:.2f}"] for cut in CUTS]

    estimate_rows = []
    for direction, word in (("h", "horizontal"), ("v", "vertical")):
        resistance, capacitance = flow_wire[direction]
        along = [layer for layer in ROUTED_LAYERS if lef[layer]["direction"] == word]
        estimate_rows.append([
            word,
            f"{resistance:.3f}",
            f"{capacitance:.4f}",
            ", ".join(f"``{layer}``" for layer in along),
            " and ".join(f"{flow_layers[layer][1]:.4f}" for layer in along),
            " and ".join(f"{rules['nom', layer]:.4f}" for layer in along),
        ])
    clock_rows = []
    if "clock_h" in flow_wire:
        for direction, word, layer in (("h", "horizontal", "met3"), ("v", "vertical", "met4")):
            resistance, capacitance = flow_wire[f"clock_{direction}"]
            clock_rows.append([
                word,
                f"{resistance:.3f}",
                f"{capacitance:.4f}",
                f"``{layer}``",
                f"{flow_layers[layer][0]:.3f}",
                f"{flow_layers[layer][1]:.4f}",
            ])

    # Correlation of the final layout
    summary = read_summary(os.path.join(args.reports, "correlation.txt"))
    delay_rows = read_csv(os.path.join(args.reports, "correlation_delay.csv"),
                          ["rank", "endpoint", "startpoint", "extracted_delay_ns", "estimated_delay_ns", "error_pct", "over_limit"])
    delay_errors = [number(row["error_pct"], where) for where, row in delay_rows]

    slack_rows = read_csv(os.path.join(args.reports, "correlation_slack.csv"),
                          ["rank", "endpoint", "signoff_slack_ns", "cts_slack_ns", "cts_error_ns", "grt_slack_ns", "grt_error_ns"])
    signoff = {}
    cts_errors, grt_errors = [], []
    for where, row in slack_rows:
        final = number(row["signoff_slack_ns"], where)
        signoff[row["endpoint"]] = final
        cts_errors.append(number(row["cts_slack_ns"], where) - final)
        grt_errors.append(number(row["grt_slack_ns"], where) - final)

    routed_rows = read_tsv(os.path.join(args.correlation, "routed.tsv"),
                           ["endpoint", "startpoint", "extracted_slack_ns", "extracted_delay_ns",
                            "estimated_slack_ns", "estimated_delay_ns"])
    extracted_errors, estimated_errors = [], []
    for where, row in routed_rows:
        if row["endpoint"] not in signoff:
            raise Unreadable(f"{where}: {row['endpoint']} has no sign-off slack")
        final = signoff[row["endpoint"]]
        extracted_errors.append(number(row["extracted_slack_ns"], where) - final)
        estimated_errors.append(number(row["estimated_slack_ns"], where) - final)

    counts = {len(delay_errors), len(cts_errors), len(routed_rows)}
    if len(counts) != 1:
        raise Unreadable(f"the tables hold different numbers of paths: {sorted(counts)}")

    # The report's own summary must agree with the tables it came from
    for check, errors, limit in (("delay, estimate", delay_errors, DELAY_LIMIT_PCT),
                                 ("slack, clock tree", cts_errors, SLACK_LIMIT_NS),
                                 ("slack, global route", grt_errors, SLACK_LIMIT_NS)):
        figures = statistics(errors, limit)
        count, worst, over = summary[check]
        if count != figures["count"] or over != figures["high"] + figures["low"] \
                or abs(worst - figures["worst"]) > 0.002:
            raise Unreadable(f"correlation.txt line {check!r} does not match its table")

    correlation_rows = []
    for stage, compared, errors, limit, unit in (
        ("after the clock tree", "trial global-route estimate against sign-off", cts_errors, SLACK_LIMIT_NS, "ns"),
        ("after global routing", "global-route estimate against sign-off", grt_errors, SLACK_LIMIT_NS, "ns"),
        ("after detailed routing", "global-route estimate against sign-off", estimated_errors, SLACK_LIMIT_NS, "ns"),
        ("after detailed routing", "flow's extraction against sign-off", extracted_errors, SLACK_LIMIT_NS, "ns"),
        ("after detailed routing", "path delay, global-route estimate against flow's extraction",
         delay_errors, DELAY_LIMIT_PCT, "%"),
    ):
        figures = statistics(errors, limit)
        digits = 2 if unit == "%" else 3
        correlation_rows.append([
            stage,
            compared,
            f"{figures['count']}",
            f"{figures['worst']:+.{digits}f}",
            f"{figures['mean']:+.{digits}f}",
            f"{figures['mean_abs']:.{digits}f}",
            f"{figures['high']}",
            f"{figures['low']}",
            f"{limit:g} {unit}",
        ])

    # Document
    clock_layers = " and ".join(f"``{layer}``" for layer in flow_wire.get("clock", []))
    lines = [
        ".. Generated by flow/tables.py (make doc-tables) from the kit set-up and the",
        "   correlation reports of the routed build; do not edit.",
        "",
        "Unit R and C by layer",
        "~~~~~~~~~~~~~~~~~~~~~",
        "",
    ]
    lines += paragraph(
        f"The layer values of the flow were fitted on {layer_origin}. The rules' value is a "
        "minimum-width wire over substrate with a neighbour one pitch away on each side, and the "
        "resistance is the technology LEF's sheet resistance over minimum width. Resistance is in "
        "ohm/um and capacitance in fF/um.")
    lines += list_table(
        ["Layer", "Direction", "R, flow", "R, LEF", "C, flow", "C, rules nom", "C, rules max", "C flow / rules nom"],
        rc_rows)
    lines += [""] + paragraph("Cut resistance (ohm per cut) is the technology LEF's in the flow too:")
    lines += list_table(["Cut", "Flow", "LEF"], cut_rows)
    lines += ["", "Placement estimate", "~~~~~~~~~~~~~~~~~~", ""]
    if clock_rows:
        clock_text = ""
    elif clock_layers:
        clock_text = f"Clock wires take the {clock_layers} values."
    else:
        clock_text = "Clock wires take the signal values."
    lines += paragraph(
        "Signal wires timed from the placement take one value for each direction, fitted on "
        f"{estimate_origin}. The fit takes in the detours of routed nets against their Steiner trees. "
        + clock_text)
    lines += list_table(
        ["Direction", "R, flow", "C, flow", "Layers", "C of those layers, flow", "C, rules nom"],
        estimate_rows)
    if clock_rows:
        lines += [""] + paragraph(
            "Clock wires timed from the placement take values of their own, fitted on "
            f"{clock_origin} against the nets of the clock network from the clock ports to the register "
            "and SRAM clock pins. Each net's summed resistance is fitted with a term for the vias at each "
            "of its pins, which the estimate leaves out. Before, clock wires took the values of the clock "
            "layers, shown beside them.")
        lines += list_table(
            ["Direction", "R, flow", "C, flow", "Clock layer", "R of that layer, flow", "C of that layer, flow"],
            clock_rows)
    lines += ["", "Correlation by stage", "~~~~~~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        f"The {len(delay_errors)} worst setup endpoints of the routed layout of commit {args.commit} "
        "are timed in functional mode at the slow corner at every stage of the flow and at sign-off. "
        "A slack error is the stage's slack less the sign-off slack, so a positive error is "
        "optimistic. A delay error is in % of the extracted data path delay, where the extracted "
        "side is sign-off's own slow-corner parasitics of the layout (maximum rules).")
    lines += list_table(
        ["Stage", "Compared", "Endpoints", "Worst", "Mean", "Mean absolute", "Over, high", "Over, low", "Limit"],
        correlation_rows)
    lines.append("")

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"tables: wrote {args.output} from {len(delay_errors)} paths")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, KeyError, OSError) as problem:
        print(f"tables: ERROR: {problem}")
        sys.exit(1)
