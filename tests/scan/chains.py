#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced for the shift simulation."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 8

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.MULTILINE)

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w*$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w*$")
SPARE = re.compile(r"^spare_[gt]\d+_")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf)\w*$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


class ChainError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.spans = {}
        self.pins = {}
        self.driver = {}
        self.alias = {}
        for match in CELL.finditer(text):
            master, name = match.group(1), plain(match.group(2))
            self.cells[name] = master
            self.spans[name] = match.span(3)
            if not master.startswith("sky130_fd_sc_hd__"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net}
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        for left, right in ASSIGN.findall(text):
            self.alias[plain(left)] = plain(right)
        if not self.cells:
            raise ChainError("no cell instance found in the netlist")

    def resolve(self, net):
        for _ in range(len(self.alias) + 1):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise ChainError(f"assignments loop at {net}")

    def scan_flops(self):
        return {name for name, master in self.cells.items() if SCAN_FLOP.match(master)}

    def spare_flops(self, changed=frozenset()):
        """Flops without scan, which must all be spares. Only those in `changed`
        drive a net, and each of them must."""
        flops = sorted(name for name, master in self.cells.items() if PLAIN_FLOP.match(master))
        others = [name for name in flops if not SPARE.match(name)]
        if others:
            raise ChainError(f"{len(others)} flops without scan that are no spares, such as {others[0]}")
        unknown = sorted(changed - set(flops))
        if unknown:
            raise ChainError(f"the change's table names {unknown[0]}, which is no spare flop of the netlist")
        read = set()
        for name, pins in self.pins.items():
            read.update(self.resolve(net) for pin, net in pins.items() if pin not in OUTPUT_PINS)
        read.update(self.resolve(net) for net in self.alias)
        used = [name for name in flops if "Q" in self.pins[name] and self.resolve(self.pins[name]["Q"]) in read]
        unnamed = [name for name in used if name not in changed]
        if unnamed:
            reason = ", and the change's table does not name it" if changed else ""
            raise ChainError(f"the Q of spare flop {unnamed[0]} drives a net{reason}")
        idle = sorted(changed - set(used))
        if idle:
            raise ChainError(f"spare flop {idle[0]} is used by the change's table, but its Q drives nothing")
        return flops, used

    def trace(self, number):
        """Flops of chain `number` from scan_in to scan_out, and its inversion."""
        flops = []
        inverted = False
        seen = set()
        net = self.resolve(f"scan_out[{number}]")
        while net != f"scan_in[{number}]":
            if re.fullmatch(r"scan_in\[\d+\]", net):
                raise ChainError(f"chain {number} reaches {net} after {len(flops)} flops")
            if net not in self.driver:
                raise ChainError(f"chain {number}: net {net} has no cell driver "
                                 f"after {len(flops)} flops from scan_out")
            name, pin = self.driver[net]
            master = self.cells[name]
            if SCAN_FLOP.match(master) and pin == "Q":
                if name in seen:
                    raise ChainError(f"chain {number} loops at {name}")
                seen.add(name)
                flops.append(name)
                net = self.pins[name].get("SCD")
                if net is None:
                    raise ChainError(f"chain {number}: SCD of {name} is not connected")
            elif BUFFER.match(master):
                net = self.pins[name].get("A")
            elif INVERTER.match(master):
                inverted = not inverted
                net = self.pins[name].get("A")
            else:
                raise ChainError(f"chain {number}: {net} is driven by {master} {name}.{pin}")
            if net is None:
                raise ChainError(f"chain {number}: input of {name} is not connected")
            net = self.resolve(net)
        flops.reverse()
        return flops, inverted

    def with_pin(self, name, pin, net):
        """The text of the netlist with one pin of one cell moved to `net`."""
        start, end = self.spans[name]
        body, count = re.subn(r"\.%s\(\s*(\\\S+|[^()\s]+)?\s*\)" % pin, lambda _: f".{pin}({net})",
                              self.text[start:end])
        if count != 1:
            raise ChainError(f"{name} has no single {pin} pin")
        return self.text[:start] + body + self.text[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


def trace_all(netlist):
    chains = [netlist.trace(number) for number in range(CHAINS)]
    on_chain = [flop for flops, _ in chains for flop in flops]
    if len(on_chain) != len(set(on_chain)):
        raise ChainError("a flop sits on two chains")
    missing = sorted(netlist.scan_flops() - set(on_chain))
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    return chains


def read_report(path):
    rows = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ChainError(f"{path}: cannot read the line '{line}'")
        rows[int(fields[0])] = (int(fields[2]), fields[3].replace("\\", ""),
                                fields[4].replace("\\", ""))
    if sorted(rows) != list(range(CHAINS)):
        raise ChainError(f"{path} lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows


def read_change_map(path):
    """Spare flops that a metal-only change maps its registers onto."""
    flops = set()
    lines = path.read_text().splitlines()
    if "connections" not in (line.strip() for line in lines):
        raise ChainError(f"{path} has no connections section")
    for line in lines[1:]:
        if line.strip() == "connections":
            break
        if not line.strip():
            continue
        fields = line.split()
        cells = [index for index, field in enumerate(fields[:-1]) if SPARE.match(field)]
        if len(cells) != 1:
            raise ChainError(f"{path}: cannot read the line '{line}'")
        if PLAIN_FLOP.match("sky130_fd_sc_hd__" + fields[cells[0] + 1]):
            flops.add(fields[cells[0]])
    return frozenset(flops)


# Deliberate faults for the bad-input runs
def break_netlist(netlist, chains, fault):
    if fault == "swap":
        # Two scan inputs of chain 0 change places, which cuts a loop out of it
        first, second = chains[0][0][10], chains[0][0][20]
        text = netlist.with_pin(first, "SCD", escaped(netlist.pins[second]["SCD"]))
        moved = Netlist(text)
        text = moved.with_pin(second, "SCD", escaped(netlist.pins[first]["SCD"]))
        return text, f"SCD of {first} and {second} swapped"
    # One flop of chain 3 never leaves functional mode
    flop = chains[3][0][100]
    return netlist.with_pin(flop, "SCE", "1'b0"), f"SCE of {flop} tied low"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--report", type=Path, help="chain table written by the stitch")
    parser.add_argument("--change-map", type=Path,
                        help="mapping table of a metal-only change, whose spare flops may drive nets")
    parser.add_argument("--fault", choices=["swap", "enable"],
                        help="simulate a copy of the netlist with one deliberate fault")
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    models += sorted((ROOT / "tb/models").glob("sky130_sram_*.v"))
    bench = ROOT / "tests/scan/wcd_scan_tb.sv"
    given = [path for path in (args.report, args.change_map) if path]
    for path in [args.netlist, bench] + models + given:
        if not path.is_file():
            sys.exit(f"error: missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        netlist = Netlist(args.netlist.read_text())
        chains = trace_all(netlist)
        changed = read_change_map(args.change_map) if args.change_map else frozenset()
        spares, used = netlist.spare_flops(changed)
        simulated = args.netlist.resolve()
        if args.fault:
            text, change = break_netlist(netlist, chains, args.fault)
            simulated = args.out.resolve() / f"{args.netlist.stem}_{args.fault}.v"
            simulated.write_text(text)
            print(f"fault: {change}, in {simulated}")
            chains = trace_all(Netlist(text))

        print(f"{len(spares) - len(used)} spare flops, on no chain and driving nothing")
        if used:
            print(f"{len(used)} spare flops used by the change, on no chain (not covered by scan): "
                  + ", ".join(used))
        print(f"{'chain':<6} {'flops':>6} {'inverted':>9}  first / last")
        for number, (flops, inverted) in enumerate(chains):
            print(f"{number:<6} {len(flops):>6} {str(inverted).lower():>9}  {flops[0]} / {flops[-1]}")

        if args.report:
            for number, (length, first, last) in read_report(args.report).items():
                flops = chains[number][0]
                if (len(flops), flops[0], flops[-1]) != (length, first, last):
                    raise ChainError(f"chain {number} has {len(flops)} flops from {flops[0]} "
                                     f"to {flops[-1]}, the stitch reported {length} from {first} to {last}")
    except ChainError as error:
        sys.exit(f"error: {error}")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inversions = ", ".join(str(int(inverted)) for _, inverted in chains)
    (args.out / "wcd_scan_chains.sv").write_text(
        f"// Chains of {args.netlist}, traced by tests/scan/chains.py\n"
        "package wcd_scan_chains;\n"
        f"  localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n"
        f"  localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inversions}}};\n"
        "endpackage\n")
    files = models + [simulated, args.out.resolve() / "wcd_scan_chains.sv", bench]
    (args.out / "files.f").write_text("".join(f"{path}\n" for path in files))


if __name__ == "__main__":
    main()
