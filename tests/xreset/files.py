#!/usr/bin/env python3
"""File list of the four-state reset check, optionally with a reset taken out."""

import argparse
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The broken copy leaves the region buffer's fill count without a reset, so
# region_valid stays unknown until a push or pop, which idle inputs never give.
BROKEN_FILE = "rtl/wcd_ping_close.v"
BROKEN_LINE = "      buffer_count    <= 2'd0;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--drop-reset", action="store_true",
                        help="simulate a copy of the RTL with one register's reset removed")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    models = sorted((ROOT / "tb/models").glob("*.v"))
    args.out.mkdir(parents=True, exist_ok=True)

    if args.drop_reset:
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
