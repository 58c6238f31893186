#!/usr/bin/env python3
"""Fit unit R and C by layer to the extraction of a routed block."""

import argparse
import os
import re
import sys
import textwrap

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
DIRECTIONS = ["h", "v"]

# Values of the unit estimates in fit_rc.tcl, in ohm and pF per micron
UNIT_OHMS = 1.0
UNIT_PF = 1e-4

# A layer with less of the estimated length than this keeps the kit's value
MIN_LENGTH_SHARE = 0.01

# Nets above this extracted capacitance judge the fit net by net, in pF
JUDGED_PF = 0.02


def fail(message):
    print(f"fit: ERROR: {message}")
    sys.exit(1)


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = {}
    nets = {}
    units = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = (float(words[1]), words[2])
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if len(words) != 3:
                    fail(f"{path}:{number}: cannot read {line.strip()}")
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]), 0.0]
                section = "net"
            elif head == "*RES":
                section = "res"
            elif head in ("*CONN", "*CAP"):
                section = "net"
            elif head == "*END":
                section = None
            elif head[:1] == "*" and head[1:2].isalpha():
                section = None
            elif section == "map":
                if len(words) != 2:
                    fail(f"{path}:{number}: cannot read name map line {line.strip()}")
                names[words[0]] = words[1]
            elif section == "res":
                if len(words) != 4:
                    fail(f"{path}:{number}: cannot read resistor {line.strip()}")
                nets[net][1] += float(words[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path}: units are {units}, not 1 PF and 1 OHM")
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def read_layers(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    kit = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["name", "kind", "resistance", "capacitance"]:
            fail(f"{path}: unexpected header {header}")
        for line in table:
            name, kind, resistance, capacitance = line.split()
            kit[name] = (kind, float(resistance), float(capacitance))
    missing = [name for name in LAYERS + CUTS if name not in kit]
    if missing:
        fail(f"{path} lacks {' '.join(missing)}")
    return kit


def read_source(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    source = {}
    with open(path) as text:
        for line in text:
            key, _, value = line.rstrip("\n").partition(" ")
            source[key] = value
    for key in ("stage", "rules"):
        if key not in source:
            fail(f"{path} does not name the {key}")
    return source


def least_squares(matrix, target):
    values, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return values


def spread(fitted, measured, floor):
    """Mean and standard deviation of the relative error of nets above floor."""
    judged = measured > floor
    error = (fitted[judged] - measured[judged]) / measured[judged]
    return judged.sum(), error.mean(), error.std()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fit_dir", help="folder written by flow/kit/fit_rc.tcl")
    parser.add_argument("output", help="layer RC file to write")
    parser.add_argument("--report", required=True, help="fit report to write")
    parser.add_argument("--layout", required=True, help="words that name the routed layout")
    parser.add_argument("--placement-only", action="store_true",
                        help="fit only the placement estimate and keep the layer values of the output file")
    args = parser.parse_args()

    kit = read_layers(os.path.join(args.fit_dir, "layers.tsv"))
    source = read_source(os.path.join(args.fit_dir, "source.txt"))
    extracted = read_spef(os.path.join(args.fit_dir, "extracted.spef"))
    units = {name: read_spef(os.path.join(args.fit_dir, f"unit_{name}.spef")) for name in LAYERS + CUTS}
    placement = {name: read_spef(os.path.join(args.fit_dir, f"unit_placement_{name}.spef")) for name in DIRECTIONS}

    # Nets that both the extraction and every estimate hold
    names = set(extracted)
    for nets in units.values():
        names &= set(nets)
    names = sorted(names)
    left_out = len(extracted) - len(names)
    if len(names) < 0.9 * len(extracted):
        fail(f"only {len(names)} of {len(extracted)} extracted nets have estimates")

    # Lengths in um and cut counts as the estimate sees them
    cap_length = np.array([[units[layer][net][0] / UNIT_PF for layer in LAYERS] for net in names])
    res_length = np.array([[units[layer][net][1] / UNIT_OHMS for layer in LAYERS] for net in names])
    cut_count = np.array([[units[cut][net][1] / UNIT_OHMS for cut in CUTS] for net in names])
    cap = np.array([extracted[net][0] for net in names])
    res = np.array([extracted[net][1] for net in names])

    share = cap_length.sum(axis=0) / cap_length.sum()
    fitted_layers = [i for i in range(len(LAYERS)) if share[i] >= MIN_LENGTH_SHARE]

    # Capacitance: each net's extracted total against its length by layer
    unit_cap = least_squares(cap_length[:, fitted_layers], cap)

    # Resistance: each net's summed resistance less its cuts at the kit's
    # values, against its length by layer
    cut_ohms = np.array([kit[cut][1] * 1000.0 for cut in CUTS])
    unit_res = least_squares(res_length[:, fitted_layers], res - cut_count @ cut_ohms)

    for i, value in enumerate(list(unit_cap) + list(unit_res)):
        if value <= 0:
            fail(f"the fit gives a value of {value:.4g} for {LAYERS[fitted_layers[i % len(fitted_layers)]]}")

    # Signal wires of the placement estimate: each net's extracted totals
    # against its horizontal and vertical length, cuts included
    placed = [net for net in sorted(set(extracted) & set(placement["h"]) & set(placement["v"]))
              if placement["h"][net][0] + placement["v"][net][0] > 0]
    if len(placed) < 0.5 * len(extracted):
        fail(f"only {len(placed)} of {len(extracted)} extracted nets have a placement estimate")
    placed_cap_length = np.array([[placement[d][net][0] / UNIT_PF for d in DIRECTIONS] for net in placed])
    placed_res_length = np.array([[placement[d][net][1] / UNIT_OHMS for d in DIRECTIONS] for net in placed])
    placed_cap = np.array([extracted[net][0] for net in placed])
    placed_res = np.array([extracted[net][1] for net in placed])
    wire_cap = least_squares(placed_cap_length, placed_cap)
    wire_res = least_squares(placed_res_length, placed_res)
    for direction, value in zip(DIRECTIONS * 2, list(wire_cap) + list(wire_res)):
        if value <= 0:
            fail(f"the placement fit gives a value of {value:.4g} for direction {direction}")
    _, wire_cap_mean, wire_cap_sd = spread(placed_cap_length @ wire_cap, placed_cap, JUDGED_PF)

    # Values by layer, in kohm/um and pF/um
    kit_values = {layer: (kit[layer][1], kit[layer][2], "kit") for layer in LAYERS}
    values = dict(kit_values)
    for k, i in enumerate(fitted_layers):
        values[LAYERS[i]] = (unit_res[k] / 1000.0, unit_cap[k], "fit")

    # Quality of the fit and of the kit's values on the same nets
    def predicted(by_layer):
        unit_c = np.array([by_layer[layer][1] for layer in LAYERS])
        unit_r = np.array([by_layer[layer][0] * 1000.0 for layer in LAYERS])
        return cap_length @ unit_c, res_length @ unit_r + cut_count @ cut_ohms

    quality = {}
    for label, by_layer in (("kit", kit_values), ("fit", values)):
        fit_cap, fit_res = predicted(by_layer)
        quality[label] = (fit_cap.sum(), fit_res.sum(), spread(fit_cap, cap, JUDGED_PF), spread(fit_res, res, 200.0))

    # Generated layer RC
    # With --placement-only the layer and cut lines, and the layout that they
    # were fitted on, come from the file as it stands.
    this_fit = f"{args.layout}, stage {source['stage']}, extracted with {source['rules']}"
    layer_origin = this_fit
    kept_lines = None
    if args.placement_only:
        with open(args.output) as file:
            old_text = file.read()
        old_header = " ".join(line[2:] for line in old_text.splitlines() if line.startswith("# "))
        match = re.search(r"(?:Layout|Layers): (.*?)\. (?:Placement estimate: .*?\. )?Units:", old_header)
        if not match:
            fail(f"{args.output} names no layout for its layer values")
        layer_origin = match.group(1)
        kept_lines = [line for line in old_text.splitlines() if line.startswith("set_layer_rc ")]
        if len(kept_lines) != len(LAYERS) + len(CUTS):
            fail(f"{args.output} holds {len(kept_lines)} layer and cut lines, expected {len(LAYERS) + len(CUTS)}")
    origin = (
        f"Generated by flow/kit/fit_rc.py (make fit-rc) from the fit data of flow/kit/fit_rc.tcl; do not edit. "
        f"Layers: {layer_origin}. Placement estimate: {this_fit}. "
        f"Units: kohm/um and pF/um, cuts kohm."
    )
    lines = textwrap.wrap(origin, width=78, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)
    if kept_lines is not None:
        lines.extend(kept_lines)
    else:
        for layer in LAYERS:
            resistance, capacitance, origin = values[layer]
            note = "" if origin == "fit" else "  ;# not routed on, kit value"
            lines.append(f"set_layer_rc -layer {layer:<4} -resistance {resistance:.4e} -capacitance {capacitance:.4e}{note}")
        for cut in CUTS:
            lines.append(f"set_layer_rc -via {cut:<5} -resistance {kit[cut][1]:.4e}")
    lines.append(
        f"set_wire_rc -signal -h_resistance {wire_res[0] / 1000.0:.4e} -h_capacitance {wire_cap[0]:.4e} "
        f"-v_resistance {wire_res[1] / 1000.0:.4e} -v_capacitance {wire_cap[1]:.4e}"
    )
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Report
    report = [
        f"layout: {args.layout}, stage {source['stage']}",
        f"rules: {source['rules']}",
        f"nets: {len(names)} fitted, {left_out} extracted nets without an estimate",
        "",
        f"{'layer':<6} {'length_share':>12} {'kit_ohm_um':>10} {'fit_ohm_um':>10} {'kit_fF_um':>10} {'fit_fF_um':>10}",
    ]
    for i, layer in enumerate(LAYERS):
        report.append(
            f"{layer:<6} {share[i]:>12.3f} {kit[layer][1] * 1000:>10.4f} {values[layer][0] * 1000:>10.4f} "
            f"{kit[layer][2] * 1000:>10.4f} {values[layer][1] * 1000:>10.4f}"
        )
    report.append("")
    report.append(f"{'cut':<6} {'count':>12} {'ohm':>10}")
    for j, cut in enumerate(CUTS):
        report.append(f"{cut:<6} {cut_count[:, j].sum():>12.0f} {kit[cut][1] * 1000:>10.3f}")
    report.append("")
    report.append(f"extracted: total {cap.sum():.1f} pF, {res.sum() / 1e6:.3f} Mohm")
    for label in ("kit", "fit"):
        total_cap, total_res, (count_c, mean_c, sd_c), (count_r, mean_r, sd_r) = quality[label]
        report.append(
            f"{label}: total {total_cap:.1f} pF, {total_res / 1e6:.3f} Mohm; "
            f"C error of {count_c} nets over {JUDGED_PF * 1000:.0f} fF mean {mean_c:+.3f} sd {sd_c:.3f}; "
            f"R error of {count_r} nets over 200 ohm mean {mean_r:+.3f} sd {sd_r:.3f}"
        )
    report.append("")
    report.append(
        f"placement estimate of {len(placed)} signal nets: horizontal {wire_res[0]:.4f} ohm/um {wire_cap[0] * 1000:.4f} fF/um, "
        f"vertical {wire_res[1]:.4f} ohm/um {wire_cap[1] * 1000:.4f} fF/um; "
        f"C error of nets over {JUDGED_PF * 1000:.0f} fF mean {wire_cap_mean:+.3f} sd {wire_cap_sd:.3f}"
    )
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"fit: wrote {args.output}" + (", placement estimate only" if args.placement_only else ""))


if __name__ == "__main__":
    main()
