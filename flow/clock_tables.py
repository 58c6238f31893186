#!/usr/bin/env python3
"""Write the clock insertion delay and sign-off slack tables of a routed build as reStructuredText."""

import argparse
import hashlib
import json
import math
import os
import re
import sys

CLOCKS = ["clk", "pclk"]
MODE = "func"
# Corners by the clock report's name, with the prefix of sign-off's corner name
CORNERS = [("slow", "ss"), ("typical", "tt"), ("fast", "ff")]
MODES = ["func", "shift", "capture"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not a number")
    return value


def read_clock_report(path):
    """Stage, mode and {(clock, corner): (earliest, latest)} without derates."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    fields = {}
    latency = {}
    with open(path) as report:
        for count, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{count}"
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            key = words[0]
            if key in ("stage", "mode") and len(words) == 2:
                fields[key] = words[1]
            elif key == "clock_path_slew_limit_ns" and len(words) == 2:
                if words[1] != "none":
                    number(words[1], where)
            elif key == "clock_tree_pins" and len(words) == 2 and words[1].isdigit():
                pass
            elif re.fullmatch(r"slew_max_(sink|tree)_\w+_ns", key) and len(words) in (2, 3):
                number(words[1], where)
            elif re.fullmatch(r"(derated_)?skew_\w+_ns", key) and len(words) == 2:
                number(words[1], where)
            elif re.fullmatch(r"derated_latency_\w+_ns", key) and len(words) == 3:
                number(words[1], where)
                number(words[2], where)
            elif re.fullmatch(r"latency_\w+_ns", key) and len(words) == 3:
                match = re.fullmatch(r"latency_(\w+)_(slow|typical|fast)_ns", key)
                if not match:
                    raise Unreadable(f"{where}: cannot read {line}")
                latency[match.groups()] = (number(words[1], where), number(words[2], where))
            elif key == "over" and len(words) == 4:
                number(words[3], where)
            else:
                raise Unreadable(f"{where}: cannot read {line}")
    if "stage" not in fields or fields.get("mode") != MODE:
        raise Unreadable(f"{path} is no clock report of the {MODE} mode")
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            if (clock, corner) not in latency:
                raise Unreadable(f"{path} has no latency of {clock} at {corner}")
            early, late = latency[clock, corner]
            if not 0 < early <= late:
                raise Unreadable(f"{path}: latency of {clock} at {corner} is {early} to {late} ns")
    return fields["stage"], latency


def read_signoff(path, layout):
    """Sign-off corner names, mean arrivals, port register offsets and slack of a report.json."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    try:
        with open(path) as text:
            report = json.load(text)
    except (json.JSONDecodeError, UnicodeDecodeError) as problem:
        raise Unreadable(f"{path}: cannot read: {problem}") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("inputs"), dict) or not isinstance(report.get("checks"), dict):
        raise Unreadable(f"{path} holds no figures, inputs and checks")

    # The sign-off run must have read this layout
    recorded = report["inputs"].get(os.path.normpath(layout))
    if recorded is None:
        raise Unreadable(f"{path} does not list {layout} among its inputs")
    with open(layout, "rb") as data:
        if hashlib.sha256(data.read()).hexdigest() != recorded:
            raise Unreadable(f"{path} is the sign-off of another layout than {layout}")

    figures = report["figures"]
    names = {}
    for corner, prefix in CORNERS:
        found = sorted({match.group(1) for name in figures
                        if (match := re.fullmatch(rf"clock_arrival_\w+?_{MODE}_({prefix}_\w+)_ns", name))})
        if len(found) != 1:
            raise Unreadable(f"{path} has {len(found)} {prefix} corners with clock arrivals, and one is needed")
        names[corner] = found[0]

    def figure(name):
        if name not in figures:
            raise Unreadable(f"{path} has no figure {name}")
        return number(str(figures[name]), f"{path} {name}")

    items = {}
    for item in report["checks"].get("clocks", {}).get("items", []):
        items[item.get("name")] = item.get("text", "")

    mean, offset = {}, {}
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            mean[clock, corner] = figure(f"clock_arrival_{clock}_{MODE}_{names[corner]}_ns")
            item = f"port_skew/{MODE}/{names[corner]}/{clock}"
            if item not in items:
                raise Unreadable(f"{path} has no item {item}")
            match = re.match(r"(\S+) ns \(", items[item])
            if not match:
                raise Unreadable(f"{path} {item}: cannot read {items[item]!r}")
            offset[clock, corner] = number(match.group(1), f"{path} {item}")

    slack = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            for side in ("setup", "hold"):
                name = f"{side}_slack_{mode}_{names[corner]}_ns"
                if name in figures:
                    slack[mode, corner, side] = figure(name)
                elif mode == MODE:
                    raise Unreadable(f"{path} has no figure {name}")
    return names, mean, offset, slack


def corner_label(name):
    """ss_100C_1v60 as ss, 1.60 V, 100 C."""
    match = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)", name)
    if not match:
        return name
    process, minus, temperature, volts, hundredths = match.groups()
    return f"{process}, {volts}.{hundredths} V, {'-' if minus else ''}{int(temperature)} C"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-report", required=True, help="the flow's clock report of the functional mode")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with its slack and clocks checks")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout that sign-off read")
    parser.add_argument("--commit", required=True, help="commit that the routed build was made from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    stage, latency = read_clock_report(args.clock_report)
    names, mean, offset, slack = read_signoff(args.signoff, args.layout)

    delay_rows = []
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            early, late = latency[clock, corner]
            if not early - 0.5 <= mean[clock, corner] <= late + 0.5:
                raise Unreadable(f"{clock} at {corner}: sign-off's mean of {mean[clock, corner]:.3f} ns is far "
                                 f"outside the clock report's {early:.3f} to {late:.3f} ns, so they are not one layout")
            delay_rows.append([f"``{clock}``", corner_label(names[corner]), f"{mean[clock, corner]:.2f}",
                               f"{early:.2f}", f"{late:.2f}", f"{offset[clock, corner]:.2f}"])
    slack_rows = []
    for mode in MODES:
        for corner, _ in CORNERS:
            if (mode, corner, "setup") in slack or (mode, corner, "hold") in slack:
                slack_rows.append([mode, corner_label(names[corner])] +
                                  [f"{slack[mode, corner, side]:+.3f}" if (mode, corner, side) in slack else ""
                                   for side in ("setup", "hold")])

    lines = [
        ".. Generated by flow/clock_tables.py (make doc-tables) from the clock report and",
        f"   the sign-off report of the layout of commit {args.commit}, stage {stage}; do not edit.",
        "",
    ]
    lines += list_table(
        "Clock insertion delay",
        ["Clock", "Corner", "Mean, sign-off (ns)", "Earliest register (ns)", "Latest register (ns)",
         "Port register farthest from the mean (ns)"],
        delay_rows)
    lines += list_table("Worst slack at sign-off", ["Mode", "Corner", "Setup (ns)", "Hold (ns)"], slack_rows)

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"clock tables: wrote {args.output} from {args.clock_report} and {args.signoff}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as problem:
        print(f"clock tables: ERROR: {problem}")
        sys.exit(1)
