#!/usr/bin/env python3
"""Fail where the kit set-up names the block that uses it."""

import argparse
import json
import os
import re
import sys

# Folders and files of the block itself, which the kit never reads
BLOCK_PATHS = ["rtl/", "tb/", "model/", "constraints/", "signoff/", "design.json"]


def read_config(path):
    """Variables of a make include, as written."""
    if not os.path.isfile(path):
        sys.exit(f"kit names: missing {path}")
    settings = {}
    with open(path) as config:
        for number, line in enumerate(config, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = re.fullmatch(r"([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*)", text)
            if not match:
                sys.exit(f"kit names: {path}:{number}: cannot read {line.strip()}")
            settings[match.group(1)] = match.group(2).strip()
    if "DESIGN_NAME" not in settings:
        sys.exit(f"kit names: {path} sets no DESIGN_NAME")
    return settings


def block_words(config_path, design_path):
    """Patterns that name the block, each with what it stands for."""
    settings = read_config(config_path)
    names = {settings["DESIGN_NAME"]}
    if not os.path.isfile(design_path):
        sys.exit(f"kit names: missing {design_path}")
    with open(design_path) as design:
        names.add(json.load(design)["top"])

    patterns = []
    for name in sorted(names):
        patterns.append((re.compile(rf"(?<![A-Za-z0-9]){re.escape(name)}(?![a-z0-9])", re.IGNORECASE),
                         f"the block's name {name}"))
    for variable, value in sorted(settings.items()):
        patterns.append((re.compile(rf"\b{variable}\b"), f"the flow setting {variable}"))
        for word in value.split():
            if re.fullmatch(r"sky130_\w+", word):
                patterns.append((re.compile(rf"\b{word}\b"), f"{word}, which {variable} lists"))
            elif re.fullmatch(r"\d{3,}", word):
                grouped = f"{int(word):,}"
                # A number inside a name (ss_100C_1v60) is no value
                patterns.append((re.compile(rf"(?<![\w.,])(?:{word}|{re.escape(grouped)})(?![\d,])"),
                                 f"the value {word} of {variable}"))
    for path in BLOCK_PATHS:
        patterns.append((re.compile(rf"(?<![\w/]){re.escape(path)}"), f"the block's {path}"))
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_dir", nargs="?", default="flow/kit")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    patterns = block_words(args.config, args.design)
    # This script holds the patterns' sources itself, so it is left out
    files = sorted(entry.path for entry in os.scandir(args.kit_dir)
                   if entry.is_file() and not entry.name.endswith(".pyc")
                   and entry.name != os.path.basename(__file__))
    if not files:
        sys.exit(f"kit names: no files in {args.kit_dir}")

    found = 0
    for path in files:
        with open(path, errors="strict") as text:
            for number, line in enumerate(text, 1):
                for pattern, meaning in patterns:
                    if pattern.search(line):
                        print(f"FAIL  {path}:{number} names {meaning}: {line.strip()}")
                        found += 1
    print(f"kit names: {len(files)} files, {len(patterns)} patterns, {found} found")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
