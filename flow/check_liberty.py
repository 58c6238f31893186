#!/usr/bin/env python3
"""Hold the hand-off Liberty models to the flat timing of the routed netlist."""

import argparse
import os
import statistics
import sys

CORNERS = ("slow", "typical", "fast")
DELAYS = ("max", "min")

# Tolerance of a port's slack through the model against flat timing, in ns:
# a fixed part for the port net and the model's rounding, and a share of the
# path's span for the interpolation of the model's load tables.
TOLERANCE_FIXED = 0.010
TOLERANCE_SHARE = 0.01

# The fast view's median clock-to-output must stay below this share of the
# slow view's, which a view written with the slow corner loaded would not.
FAST_TO_SLOW_LIMIT = 0.75


class TableError(Exception):
    pass


def read_table(path):
    if not os.path.exists(path):
        raise TableError(f"no {path}")
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 8:
                raise TableError(f"{path} line {number}: unparsed: {line.strip()}")
            name, direction = words[:2]
            row = {"direction": direction}
            for index, delay in enumerate(DELAYS):
                slack, span, on_sram = words[2 + 3 * index:5 + 3 * index]
                row[delay] = None if slack == "none" else (float(slack), float(span), on_sram == "1")
            rows[name] = row
    if not rows:
        raise TableError(f"{path} has no ports")
    return rows


def compare_corner(corner, flat, model, report):
    faults = []
    estimates = []
    worst = (0.0, "")
    compared = 0
    if set(flat) != set(model):
        missing = sorted(set(flat) - set(model))
        extra = sorted(set(model) - set(flat))
        faults.append(f"ports differ, missing in the model {missing[:3]}, extra {extra[:3]}")
    for name in sorted(set(flat) & set(model)):
        for delay in DELAYS:
            flat_path = flat[name][delay]
            model_path = model[name][delay]
            if flat_path is None and model_path is None:
                continue
            if flat_path is None or model_path is None:
                side = "model" if model_path is None else "flat timing"
                faults.append(f"{name} {delay}: no timed path in the {side}")
                continue
            compared += 1
            flat_slack, span, on_sram = flat_path
            difference = model_path[0] - flat_slack
            tolerance = TOLERANCE_FIXED + TOLERANCE_SHARE * abs(span)
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {delay}")
            mark = ""
            if on_sram:
                estimates.append(f"{name} {delay}")
                mark = " estimate"
            verdict = "ok" if abs(difference) <= tolerance else "FAIL"
            report.write(f"{corner:8s} {name:18s} {delay:3s} {flat_slack:9.4f} {model_path[0]:9.4f} "
                         f"{difference * 1000:8.1f} {tolerance * 1000:7.1f} {verdict}{mark}\n")
            if verdict == "FAIL":
                faults.append(f"{name} {delay}: model slack {model_path[0]:.4f} ns, flat {flat_slack:.4f} ns, "
                              f"{difference * 1000:+.1f} ps against {tolerance * 1000:.1f} ps")
    return compared, faults, estimates, worst


def clock_to_output(model):
    return [row["max"][1] for row in model.values() if row["direction"] == "output" and row["max"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", help="folder of the port tables of flow/check_liberty.tcl")
    parser.add_argument("--report", help="file for the table of every compared port")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    failed = 0
    medians = {}
    report = open(args.report or os.devnull, "w")
    report.write("corner   port               dly  flat(ns) model(ns) diff(ps) tol(ps) verdict\n")
    for corner in args.corners:
        try:
            flat = read_table(os.path.join(args.tables, f"ports_flat_{corner}.txt"))
            model = read_table(os.path.join(args.tables, f"ports_model_{corner}.txt"))
        except (TableError, ValueError) as error:
            print(f"FAIL  liberty {corner:8s} {error}")
            failed += 1
            continue
        compared, faults, estimates, worst = compare_corner(corner, flat, model, report)
        if compared == 0:
            faults.append("no port is timed")
        detail = (f"{compared} port slacks, largest difference {worst[0] * 1000:+.1f} ps at {worst[1]}"
                  if compared else "")
        if faults:
            print(f"FAIL  liberty {corner:8s} {len(faults)} ports out of tolerance, first {faults[0]}")
            failed += 1
        else:
            print(f"PASS  liberty {corner:8s} {detail}")
        if estimates:
            print(f"NOTE  liberty {corner:8s} estimates, through an SRAM's typical view: {', '.join(estimates)}")
        arcs = clock_to_output(model)
        if arcs:
            medians[corner] = statistics.median(arcs)

    if all(corner in medians for corner in CORNERS):
        ratio = medians["fast"] / medians["slow"]
        ordered = medians["fast"] < medians["typical"] < medians["slow"] and ratio < FAST_TO_SLOW_LIMIT
        print(f"{'PASS' if ordered else 'FAIL'}  liberty corners  median clock-to-output "
              + ", ".join(f"{corner} {medians[corner]:.3f} ns" for corner in CORNERS)
              + f", fast to slow {ratio:.2f}")
        failed += 0 if ordered else 1
    else:
        print(f"FAIL  liberty corners  no clock-to-output at {', '.join(c for c in CORNERS if c not in medians)}")
        failed += 1
    report.close()

    print(f"{'FAIL' if failed else 'PASS'}  Liberty check, {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
