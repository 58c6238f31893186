#!/usr/bin/env python3
"""File list of the four-state reset check, optionally with a reset taken out."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The broken copy leaves the region buffer's fill count without a reset, so
# region_valid stays unknown until a push or pop, which idle inputs never give.
BROKEN_FILE = "rtl/wcd_ping_close.v"
BROKEN_LINE = "      buffer_count    <= 2'd0;\n"

# In a netlist the count's bit 0 keeps its flop, with RESET_B tied high
BROKEN_FLOP = re.compile(r"^(\s*sky130_fd_sc_hd__\w+\s+\\u_ping_close\.buffer_count\[0\]\$\S*\s*\()(.*?)(\);)",
                         re.MULTILINE | re.DOTALL)
RESET_PIN = re.compile(r"\.RESET_B\(\s*(\\\S+|[^()\s]+)\s*\)")


def broken_netlist(netlist, out):
    text = netlist.read_text()
    flops = list(BROKEN_FLOP.finditer(text))
    if len(flops) != 1 or len(RESET_PIN.findall(flops[0].group(2))) != 1:
        sys.exit(f"error: no single flop of buffer_count[0] with a RESET_B pin in {netlist}")
    flop = flops[0]
    body = RESET_PIN.sub(".RESET_B(1'b1)", flop.group(2))
    broken = out / netlist.name
    broken.write_text(text[:flop.start(2)] + body + text[flop.end(2):])
    print(f"RESET_B of buffer_count[0] tied high in {broken}")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--netlist", type=Path,
                        help="simulate this netlist on the kit's cell models instead of the RTL")
    parser.add_argument("--drop-reset", action="store_true",
                        help="simulate a copy of the design with one register's reset removed")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.netlist:
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
        models += sorted((ROOT / "tb/models").glob("sky130_sram_*.v"))
        if not args.netlist.is_file():
            sys.exit(f"error: missing netlist {args.netlist}")
        files = [broken_netlist(args.netlist, args.out) if args.drop_reset else args.netlist]
    else:
        design = json.loads((ROOT / "design.json").read_text())
        files = [ROOT / name for name in design["files"]]
        models = sorted((ROOT / "tb/models").glob("*.v"))

    if args.drop_reset and not args.netlist:
        source = ROOT / BROKEN_FILE
        text = source.read_text()
        if text.count(BROKEN_LINE) != 1:
            sys.exit(f"error: the reset line to remove is not found once in {BROKEN_FILE}")
        broken = args.out / source.name
        broken.write_text(text.replace(BROKEN_LINE, ""))
        files = [broken if path == source else path for path in files]
        print(f"reset of buffer_count removed in {broken}")

    for path in files + models:
        if not path.is_file():
            sys.exit(f"error: missing source {path}")

    bench = ROOT / "tests/xreset/wcd_xreset_tb.sv"
    lines = [str(path.resolve()) for path in models + files + [bench]]
    (args.out / "files.f").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
