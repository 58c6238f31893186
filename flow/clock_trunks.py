#!/usr/bin/env python3
"""Clock trunks of a routed layout: count, length by layer and coupling."""
import argparse
import collections
import re
import sys

TREE_CELL = re.compile(r"__clk(buf|inv)_\d+$")
OUTPUT_PINS = {"X", "Y", "GCLK"}


def trunks_of(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)",
                                 text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
    trunks, leaves = {}, 0
    for statement in text[text.index("\nNETS"):text.index("END NETS")].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or "+ USE CLOCK" not in statement:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        loads = [component for component, pin in connections if component != "PIN" and pin not in OUTPUT_PINS]
        if not loads or not all(TREE_CELL.search(components.get(component, "")) for component in loads):
            leaves += 1
            continue
        lengths = collections.Counter()
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(li1|met\d)\s+((?:\(\s*[\d*]+\s+[\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                                        statement):
            last = None
            for x, y in re.findall(r"\(\s*([\d*]+)\s+([\d*]+)", points):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
        trunks[name.group(1)] = {"rule": "NONDEFAULTRULE" in statement, "length": lengths}
    return trunks, leaves


def capacitance_of(spef_path, nets):
    names, found = {}, {}
    net = section = None
    with open(spef_path) as spef:
        for line in spef:
            fields = line.split()
            if line.startswith("*D_NET"):
                net = names.get(fields[1], fields[1])
                net = net if net in nets else None
                if net:
                    found[net] = [float(fields[2]), 0.0]
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif net and line.startswith("*CAP"):
                section = "cap"
            elif net and line.startswith(("*RES", "*END")):
                section = None
            elif net and section == "cap" and len(fields) == 4:
                found[net][1] += float(fields[3])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("spef_path", help="sign-off's slow-corner parasitics of the same layout")
    args = parser.parse_args()
    trunks, leaves = trunks_of(args.def_path)
    found = capacitance_of(args.spef_path, trunks)
    if not trunks or len(found) != len(trunks):
        print(f"FAIL  {len(trunks)} trunks in the layout, {len(found)} of them in the parasitics")
        return 1
    length = collections.Counter()
    for trunk in trunks.values():
        length.update(trunk["length"])
    total = sum(value[0] for value in found.values())
    coupling = sum(value[1] for value in found.values())
    print(f"trunks {len(trunks)}, with the spacing rule {sum(t['rule'] for t in trunks.values())}, leaf nets {leaves}")
    print("trunk length (um): " + ", ".join(f"{layer} {microns:.0f}" for layer, microns in sorted(length.items()))
          + f", all {sum(length.values()):.0f}")
    print(f"trunk wire capacitance {1000 * total:.1f} fF, coupling {1000 * coupling:.1f} fF"
          f" ({100 * coupling / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
