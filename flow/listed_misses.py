#!/usr/bin/env python3
"""Accept a failed check whose every failed item is a listed miss."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="the check's printed result")
    parser.add_argument("pending", help="the list of misses, one row each, name first")
    parser.add_argument("--prefix", required=True, help="row name = prefix + item, spaces as underscores")
    parser.add_argument("--summary", required=True, help="item name of the check's own summary line")
    args = parser.parse_args()

    with open(args.pending) as pending:
        listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
    with open(args.output) as output:
        lines = output.read().splitlines()

    results = [line for line in lines if re.match(r"^(PASS|FAIL|NOTE)  ", line)]
    if not any(line.startswith(("PASS  " + args.summary, "FAIL  " + args.summary)) for line in results):
        print(f"listed misses: no summary line '{args.summary}' in {args.output}")
        return 1

    failed = [re.split(r"\s{2,}", line)[1] for line in results if line.startswith("FAIL  ")]
    failed = [item for item in failed if not item.startswith(args.summary)]
    unlisted = []
    for item in failed:
        row = args.prefix + item.replace(" ", "_")
        if row in listed:
            print(f"listed miss: {item} ({row} in {args.pending})")
        else:
            unlisted.append(item)
            print(f"FAIL  {item}: not a listed miss")
    if unlisted:
        return 1
    print(f"listed misses: {len(failed)} failed items, all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
