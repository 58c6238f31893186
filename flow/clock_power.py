#!/usr/bin/env python3
"""Power of the clock network from sign-off's power table of each instance."""

import argparse
import math
import os
import sys
import tomllib

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETWORK_COLUMNS = ["instance", "cell", "role", "area_um2"]
ROLES = ["buffer", "gate", "register", "macro", "other"]
PARTS = ["internal_w", "switching_w", "leakage_w", "total_w"]

# The power table gives each part to 1e-12 of its total
SUM_TOLERANCE_W = 1e-9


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


def read_table(path, columns):
    """Rows by instance. The timer writes names without the escapes that the
    layout keeps before bus bits, so both sides drop them."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)} in {header}")
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise Unreadable(f"{path}:{count}: cannot read {line.strip()!r}")
            row = dict(zip(header, fields))
            name = row["instance"].replace("\\", "")
            if name in rows:
                raise Unreadable(f"{path}:{count}: {name} is listed twice")
            row["where"] = f"{path}:{count}"
            rows[name] = row
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


def read_macro_power(path):
    """Power that sign-off adds for each macro, in W, by cell."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    with open(path, "rb") as file:
        try:
            limits = tomllib.load(file)
        except tomllib.TOMLDecodeError as problem:
            raise Unreadable(f"{path}: {problem}") from None
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise Unreadable(f"{path} sets no power.macro_mw")
    return {cell: number(str(value), f"{path} power.macro_mw.{cell}") * 1e-3 for cell, value in table.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("network", help="clock network's instances, written by flow/clock_report.tcl")
    parser.add_argument("power", help="sign-off's power of each instance (instances.tsv)")
    parser.add_argument("--limits", help="sign-off limits whose power.macro_mw sign-off adds for each macro")
    args = parser.parse_args()

    network = read_table(args.network, NETWORK_COLUMNS)
    power = read_table(args.power, POWER_COLUMNS)
    macro_power = read_macro_power(args.limits) if args.limits else {}

    # Every part of every instance, and the whole design
    watts = {}
    design = dict.fromkeys(PARTS, 0.0)
    for name, row in power.items():
        values = {part: number(row[part], f"{row['where']} {part}") for part in PARTS}
        if abs(values["internal_w"] + values["switching_w"] + values["leakage_w"] - values["total_w"]) \
                > SUM_TOLERANCE_W:
            raise Unreadable(f"{row['where']}: the parts of {name} do not add up to its total")
        watts[name] = values
        for part in PARTS:
            design[part] += values[part]

    groups = {role: {"count": 0, "area": 0.0, **dict.fromkeys(PARTS, 0.0)} for role in ROLES}
    for name, row in network.items():
        if row["role"] not in ROLES:
            raise Unreadable(f"{row['where']}: unknown role {row['role']!r}")
        if name not in power:
            raise Unreadable(f"{row['where']}: {name} has no row in {args.power}")
        if power[name]["cell"] != row["cell"]:
            raise Unreadable(f"{row['where']}: {name} is {row['cell']} in the layout and "
                             f"{power[name]['cell']} in {args.power}")
        group = groups[row["role"]]
        group["count"] += 1
        group["area"] += number(row["area_um2"], f"{row['where']} area_um2")
        for part in PARTS:
            group[part] += watts[name][part]
    if groups["buffer"]["count"] == 0:
        raise Unreadable(f"{args.network} names no tree buffer")

    tree = {key: groups["buffer"][key] + groups["gate"][key] for key in ["count", "area"] + PARTS}

    # Power that sign-off adds for each macro on top of the table
    assumed = {"count": 0, "area": 0.0, **dict.fromkeys(PARTS, 0.0)}
    for name, row in power.items():
        if row["cell"] in macro_power:
            assumed["count"] += 1
            assumed["total_w"] += macro_power[row["cell"]]
    if macro_power and assumed["count"] != groups["macro"]["count"]:
        raise Unreadable(f"{assumed['count']} macros in {args.power} have an assumed power, "
                         f"{groups['macro']['count']} are clock sinks")
    total = design["total_w"] + assumed["total_w"]

    def row(label, figures, area=True, parts=True):
        cells = (f"{figures['area']:>11.1f}" if area else f"{'':>11}")
        if parts:
            cells += (f" {figures['internal_w'] * 1e3:>9.3f} {figures['switching_w'] * 1e3:>9.3f}"
                      f" {figures['leakage_w'] * 1e6:>9.3f}")
        else:
            cells += f" {'':>9} {'':>9} {'':>9}"
        return (f"{label:<28} {figures['count']:>7} {cells} {figures['total_w'] * 1e3:>9.3f}"
                f" {figures['total_w'] / total:>6.1%}")

    lines = [
        f"{'':<28} {'cells':>7} {'area_um2':>11} {'int_mW':>9} {'switch_mW':>9} {'leak_uW':>9} {'total_mW':>9} "
        f"{'share':>6}",
        row("clock tree, buffers", groups["buffer"]),
        row("clock tree, clock gates", groups["gate"]),
        row("clock network", tree),
        row("registers, whole", groups["register"]),
        row("macros, whole", groups["macro"]),
    ]
    if macro_power:
        lines.append(row("macros, assumed power", assumed, area=False, parts=False))
    lines += [
        row("design", {"count": len(power), "area": 0.0, **design, "total_w": total}, area=False),
        "",
        "The network's switching power is that of the nets that its cells drive, so it",
        "includes the clock pins of the registers and macros. The clock pins' internal",
        "power is part of each register's and macro's own row in the power table and is",
        "not separated from the rest of their power here.",
        "",
        f"clock network power {tree['total_w'] * 1e3:.3f} mW of {total * 1e3:.3f} mW "
        f"({tree['total_w'] / total:.1%}), {tree['count']} tree cells, {tree['area']:.1f} um2",
    ]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as problem:
        print(f"clock power: ERROR: {problem}")
        sys.exit(1)
