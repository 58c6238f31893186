#!/usr/bin/env python3
"""Delay and slack correlation tables of a routed build against its sign-off."""

import argparse
import csv
import math
import os
import sys

DELAY_LIMIT_PCT = 5.0
SLACK_LIMIT_NS = 0.3
SIGNOFF_SCENE = os.path.join("timing", "func", "ss_100C_1v60", "sta.tsv")
SETUP_ROLES = ("setup", "output setup")


class Problems:
    def __init__(self):
        self.lines = []

    def add(self, message):
        self.lines.append(message)
        print(f"correlation: ERROR: {message}")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_table(path, header, problems):
    """Rows of a tab-separated table with this exact header."""
    if not os.path.isfile(path):
        problems.add(f"missing {path}")
        return []
    rows = []
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            problems.add(f"{path}: header is {first}, expected {header}")
            return []
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                problems.add(f"{path}:{count}: cannot read {line.strip()}")
                continue
            rows.append((count, fields))
    if not rows:
        problems.add(f"{path} holds no rows")
    return rows


def read_stage_slack(path, problems):
    slack = {}
    for count, (endpoint, value) in read_table(path, ["endpoint", "slack_ns"], problems):
        try:
            value = number(value)
        except ValueError:
            problems.add(f"{path}:{count}: slack {value} is not a number")
            continue
        slack[endpoint] = min(value, slack.get(endpoint, value))
    return slack


def read_signoff_slack(path, problems):
    """Worst setup slack of every endpoint in the sign-off's timing facts."""
    if not os.path.isfile(path):
        problems.add(f"missing {path}")
        return {}
    slack = {}
    with open(path) as facts:
        for count, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:2] != ["max"]:
                continue
            if len(fields) != 7:
                problems.add(f"{path}:{count}: cannot read {line.strip()}")
                continue
            if fields[2] not in SETUP_ROLES:
                continue
            try:
                value = number(fields[4])
            except ValueError:
                problems.add(f"{path}:{count}: slack {fields[4]} is not a number")
                continue
            endpoint = fields[5]
            slack[endpoint] = min(value, slack.get(endpoint, value))
    if not slack:
        problems.add(f"{path} holds no setup slack")
    return slack


def summary_row(name, errors, expected, limit, unit):
    """A line of the summary, and whether the check failed."""
    over = sum(1 for error in errors if abs(error) > limit)
    failed = over > 0 or len(errors) != expected
    if errors:
        worst = max(errors, key=abs)
        mean = sum(errors) / len(errors)
        mean_abs = sum(abs(error) for error in errors) / len(errors)
        figures = f"{worst:+8.3f} {mean:+8.3f} {mean_abs:8.3f}"
    else:
        figures = f"{'-':>8} {'-':>8} {'-':>8}"
    limit_text = f"{limit:g} {unit}"
    verdict = "FAIL" if failed else "pass"
    return failed, f"{name:<20} {len(errors):>5} {figures} {over:>5}  {limit_text:<7} {verdict}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work_dir", help="folder of the stage tables written by flow/correlation.tcl")
    parser.add_argument("signoff_dir", help="output folder of the sign-off run")
    parser.add_argument("reports_dir", help="folder for the correlation tables")
    parser.add_argument("--endpoints", type=int, default=500)
    args = parser.parse_args()

    problems = Problems()
    os.makedirs(args.reports_dir, exist_ok=True)

    # Paths of the routed stage, extracted and estimated
    header = ["endpoint", "startpoint", "extracted_slack_ns", "extracted_delay_ns", "estimated_slack_ns", "estimated_delay_ns"]
    routed = read_table(os.path.join(args.work_dir, "routed.tsv"), header, problems)
    if routed and len(routed) != args.endpoints:
        problems.add(f"{len(routed)} routed paths, expected {args.endpoints}")

    paths = []
    for count, fields in routed:
        endpoint, startpoint = fields[0], fields[1]
        try:
            extracted_slack, extracted, estimated_slack, estimated = (number(value) for value in fields[2:])
        except ValueError:
            problems.add(f"routed.tsv:{count}: no figures for {endpoint} from {startpoint}: {' '.join(fields[2:])}")
            continue
        if extracted <= 0:
            problems.add(f"routed.tsv:{count}: extracted delay {extracted} of {endpoint}")
            continue
        error = 100.0 * (estimated - extracted) / extracted
        paths.append((endpoint, startpoint, extracted_slack, extracted, estimated, error))

    with open(os.path.join(args.reports_dir, "correlation_delay.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["rank", "endpoint", "startpoint", "extracted_delay_ns", "estimated_delay_ns", "error_pct", "over_limit"])
        for rank, (endpoint, startpoint, _, extracted, estimated, error) in enumerate(paths, 1):
            writer.writerow([rank, endpoint, startpoint, f"{extracted:.4f}", f"{estimated:.4f}", f"{error:+.3f}",
                             "yes" if abs(error) > DELAY_LIMIT_PCT else "no"])

    # Slack of the same endpoints at the clock tree, at global route and at sign-off
    cts = read_stage_slack(os.path.join(args.work_dir, "cts.tsv"), problems)
    grt = read_stage_slack(os.path.join(args.work_dir, "grt.tsv"), problems)
    signoff = read_signoff_slack(os.path.join(args.signoff_dir, SIGNOFF_SCENE), problems)

    endpoints = [fields[0] for _, fields in routed]
    slacks = [[endpoint, signoff.get(endpoint), cts.get(endpoint), grt.get(endpoint)] for endpoint in endpoints]
    for column, name, table in ((1, "sign-off", signoff), (2, "the clock tree", cts), (3, "global route", grt)):
        missing = [row[0] for row in slacks if row[column] is None]
        if table and missing:
            problems.add(f"{len(missing)} endpoints have no slack at {name}, first {missing[0]}")

    with open(os.path.join(args.reports_dir, "correlation_slack.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["rank", "endpoint", "signoff_slack_ns", "cts_slack_ns", "cts_error_ns", "grt_slack_ns", "grt_error_ns"])
        for rank, (endpoint, final, tree, route) in enumerate(slacks, 1):
            cells = [rank, endpoint, "" if final is None else f"{final:.4f}"]
            for stage in (tree, route):
                if stage is None or final is None:
                    cells += ["" if stage is None else f"{stage:.4f}", ""]
                else:
                    cells += [f"{stage:.4f}", f"{stage - final:+.4f}"]
            writer.writerow(cells)

    # Summary
    delay_errors = [path[5] for path in paths]
    cts_errors = [tree - final for _, final, tree, _ in slacks if final is not None and tree is not None]
    grt_errors = [route - final for _, final, _, route in slacks if final is not None and route is not None]
    lines = [
        f"endpoints: the {args.endpoints} worst setup endpoints of the routed stage, functional mode, slow corner",
        "delay error: estimated less extracted data path delay, in % of the extracted one",
        "slack error: slack at the stage less slack at sign-off, in ns",
        "",
        f"{'check':<20} {'count':>5} {'worst':>8} {'mean':>8} {'mean_abs':>8} {'over':>5}  {'limit':<7} verdict",
    ]
    failed = False
    for name, errors, limit, unit in (
        ("delay, estimate", delay_errors, DELAY_LIMIT_PCT, "%"),
        ("slack, clock tree", cts_errors, SLACK_LIMIT_NS, "ns"),
        ("slack, global route", grt_errors, SLACK_LIMIT_NS, "ns"),
    ):
        check_failed, line = summary_row(name, errors, args.endpoints, limit, unit)
        lines.append(line)
        failed = failed or check_failed
    if problems.lines:
        failed = True
        lines.append("")
        lines += [f"error: {line}" for line in problems.lines]
    lines.append("")
    lines.append("CORRELATION FAIL" if failed else "CORRELATION PASS")
    with open(os.path.join(args.reports_dir, "correlation.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
