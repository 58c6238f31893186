"""Netlist copy with the D inputs of two flops exchanged, which equivalence must fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("first", help="register name of the first flop")
    parser.add_argument("second", help="register name of the second flop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    spans = []
    for name in (args.first, args.second):
        # A flop keeps its register's name, with any suffix after a dollar sign
        pattern = re.compile(r"\s\\?" + re.escape(name) + r"(\$\S*)?\s+\(")
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit(f"swap_inputs: instance {name} is found {len(found)} times, not once")
        start = found[0].start()
        end = text.index(");", start)
        match = re.compile(r"\.D\(([^()]*)\)").search(text, start, end)
        if not match:
            sys.exit(f"swap_inputs: instance {name} has no D input")
        spans.append(match)

    first, second = sorted(spans, key=lambda match: match.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    open(args.output, "w").write(text)
    print(f"swap_inputs: the D inputs of {args.first} and {args.second} are exchanged")


if __name__ == "__main__":
    main()
