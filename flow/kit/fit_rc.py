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

# Clock nets are judged from this extracted capacitance, in pF, so that the
# short trunks between tree buffers count too
CLOCK_JUDGED_PF = 0.005

# The report flags trunk and leaf fits further apart than this share, since
# the estimate takes one value for every clock wire
CLOCK_KIND_SHARE = 0.10


def fail(message):
    print(f"fit: ERROR: {message}")
    sys.exit(1)


def read_spef(path):
    """Total capacitance (pF), summed resistance (ohm) and pin count of every net."""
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
                nets[net] = [float(words[2]), 0.0, 0]
                section = "net"
            elif head == "*RES":
                section = "res"
            elif head == "*CONN":
                section = "conn"
            elif head in ("*I", "*P") and section == "conn":
                nets[net][2] += 1
            elif head == "*CAP":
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


def read_clock_nets(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    kinds = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["net", "kind"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            words = line.split()
            if len(words) != 2 or words[1] not in ("trunk", "leaf"):
                fail(f"{path}:{number}: cannot read {line.strip()}")
            kinds[words[0]] = words[1]
    if not kinds:
        fail(f"{path} holds no clock nets")
    return kinds


def read_layer_lines(lines):
    """Unit values of set_layer_rc lines, in kohm/um and pF/um."""
    values = {}
    for line in lines:
        words = line.split(";#")[0].split()
        if words[1] == "-layer":
            options = dict(zip(words[3::2], words[4::2]))
            values[words[2]] = (float(options["-resistance"]), float(options["-capacitance"]))
    return values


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
    parser.add_argument("--clock-only", action="store_true",
                        help="fit only the clock wires and keep every other line of the output file")
    args = parser.parse_args()
    if args.placement_only and args.clock_only:
        fail("--placement-only and --clock-only exclude each other")

    kit = read_layers(os.path.join(args.fit_dir, "layers.tsv"))
    source = read_source(os.path.join(args.fit_dir, "source.txt"))
    extracted = read_spef(os.path.join(args.fit_dir, "extracted.spef"))
    units = {name: read_spef(os.path.join(args.fit_dir, f"unit_{name}.spef")) for name in LAYERS + CUTS}
    placement = {name: read_spef(os.path.join(args.fit_dir, f"unit_placement_{name}.spef")) for name in DIRECTIONS}
    clock_kinds = read_clock_nets(os.path.join(args.fit_dir, "clock_nets.tsv"))
    clock_placement = {name: read_spef(os.path.join(args.fit_dir, f"unit_placement_clock_{name}.spef"))
                       for name in DIRECTIONS}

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

    # Clock wires of the placement estimate: each clock net's extracted
    # totals against its horizontal and vertical length
    clocked = [net for net in sorted(set(clock_kinds) & set(extracted) & set(clock_placement["h"])
                                     & set(clock_placement["v"]))
               if clock_placement["h"][net][0] + clock_placement["v"][net][0] > 0]
    if len(clocked) < 0.9 * len(clock_kinds):
        fail(f"only {len(clocked)} of {len(clock_kinds)} clock nets have an extraction and a placement estimate")
    clock_cap_length = np.array([[clock_placement[d][net][0] / UNIT_PF for d in DIRECTIONS] for net in clocked])
    clock_res_length = np.array([[clock_placement[d][net][1] / UNIT_OHMS for d in DIRECTIONS] for net in clocked])
    clock_cap = np.array([extracted[net][0] for net in clocked])
    clock_res = np.array([extracted[net][1] for net in clocked])
    clock_pins = np.array([extracted[net][2] for net in clocked])
    clock_wire_cap = least_squares(clock_cap_length, clock_cap)
    # Each pin adds its via stack to the summed resistance, which makes up
    # most of a leaf net's, so the pins get a term of their own. The
    # estimate leaves the vias out and takes only the wire's share.
    *clock_wire_res, pin_res = least_squares(np.column_stack([clock_res_length, clock_pins]), clock_res)
    for direction, value in zip(DIRECTIONS * 2, list(clock_wire_cap) + list(clock_wire_res)):
        if value <= 0:
            fail(f"the clock fit gives a value of {value:.4g} for direction {direction}")

    # One value a micron for trunks and one for leaves, to see whether they
    # differ enough to need values of their own
    kind_fit = {}
    for kind in ("trunk", "leaf"):
        chosen = np.array([clock_kinds[net] == kind for net in clocked])
        if not chosen.any():
            fail(f"no {kind} nets among the clock nets")
        length_c = clock_cap_length[chosen].sum(axis=1)
        length_r = clock_res_length[chosen].sum(axis=1)
        kind_fit[kind] = (chosen.sum(), length_c.sum(),
                          least_squares(length_c[:, None], clock_cap[chosen])[0],
                          least_squares(np.column_stack([length_r, clock_pins[chosen]]), clock_res[chosen]))
    kind_gap = [abs(kind_fit["trunk"][2] - kind_fit["leaf"][2]) / kind_fit["leaf"][2],
                abs(kind_fit["trunk"][3][0] - kind_fit["leaf"][3][0]) / kind_fit["leaf"][3][0]]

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
    # With --placement-only the layer and cut lines, and with --clock-only
    # the signal wires' line too, come from the file as it stands, with the
    # layouts that they were fitted on.
    this_fit = f"{args.layout}, stage {source['stage']}, extracted with {source['rules']}"
    layer_origin = estimate_origin = this_fit
    kept_lines = kept_signal = None
    if args.placement_only or args.clock_only:
        with open(args.output) as file:
            old_text = file.read()
        old_header = " ".join(line[2:] for line in old_text.splitlines() if line.startswith("# "))
        match = re.search(r"(?:Layout|Layers): (.*?)\. (?:Placement estimate: (.*?)\. )?(?:Clock wires: .*?\. )?Units:",
                          old_header)
        if not match:
            fail(f"{args.output} names no layout for its layer values")
        layer_origin = match.group(1)
        kept_lines = [line for line in old_text.splitlines() if line.startswith("set_layer_rc ")]
        if len(kept_lines) != len(LAYERS) + len(CUTS):
            fail(f"{args.output} holds {len(kept_lines)} layer and cut lines, expected {len(LAYERS) + len(CUTS)}")
        if args.clock_only:
            estimate_origin = match.group(2) or layer_origin
            kept_signal = [line for line in old_text.splitlines() if line.startswith("set_wire_rc -signal ")]
            if len(kept_signal) != 1:
                fail(f"{args.output} holds {len(kept_signal)} lines for signal wires, expected 1")
    origin = (
        f"Generated by flow/kit/fit_rc.py (make fit-rc) from the fit data of flow/kit/fit_rc.tcl; do not edit. "
        f"Layers: {layer_origin}. Placement estimate: {estimate_origin}. Clock wires: {this_fit}. "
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
    if kept_signal is not None:
        lines.extend(kept_signal)
    else:
        lines.append(
            f"set_wire_rc -signal -h_resistance {wire_res[0] / 1000.0:.4e} -h_capacitance {wire_cap[0]:.4e} "
            f"-v_resistance {wire_res[1] / 1000.0:.4e} -v_capacitance {wire_cap[1]:.4e}"
        )
    lines.append(
        f"set_wire_rc -clock -h_resistance {clock_wire_res[0] / 1000.0:.4e} -h_capacitance {clock_wire_cap[0]:.4e} "
        f"-v_resistance {clock_wire_res[1] / 1000.0:.4e} -v_capacitance {clock_wire_cap[1]:.4e}"
    )

    # Clock wires before and after
    # Before, they took the values of the clock layers, met3 along and met4
    # across, from the layer values that the file holds.
    written = read_layer_lines(kept_lines) if kept_lines is not None else \
        {layer: values[layer][:2] for layer in LAYERS}
    clock_layers = (written["met3"], written["met4"])
    before_cap = np.array([clock_layers[0][1], clock_layers[1][1]])
    before_res = np.array([clock_layers[0][0], clock_layers[1][0]]) * 1000.0
    clock_rows = []
    for label, unit_c, unit_r in (("layers", before_cap, before_res), ("fit", clock_wire_cap, np.array(clock_wire_res))):
        for kind in ("all", "trunk", "leaf"):
            chosen = np.array([kind == "all" or clock_kinds[net] == kind for net in clocked])
            estimate_c = clock_cap_length[chosen] @ unit_c
            estimate_r = clock_res_length[chosen] @ unit_r + pin_res * clock_pins[chosen]
            count, mean, sd = spread(estimate_c, clock_cap[chosen], CLOCK_JUDGED_PF)
            clock_rows.append(
                f"{label:<6} {kind:<5} {chosen.sum():>5} {estimate_c.sum():>9.2f} {clock_cap[chosen].sum():>9.2f} "
                f"{estimate_c.sum() / clock_cap[chosen].sum():>6.3f} {count:>6} {mean:>+7.3f} {sd:>6.3f} "
                f"{estimate_r.sum() / 1e3:>8.1f} {clock_res[chosen].sum() / 1e3:>8.1f}"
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
    report.append("")
    report.append(
        f"clock wires of the placement estimate, {len(clocked)} nets: "
        f"horizontal {clock_wire_res[0]:.4f} ohm/um {clock_wire_cap[0] * 1000:.4f} fF/um, "
        f"vertical {clock_wire_res[1]:.4f} ohm/um {clock_wire_cap[1] * 1000:.4f} fF/um, "
        f"{pin_res:.1f} ohm of vias at each pin; "
        f"before, met3 {before_res[0]:.4f} ohm/um {before_cap[0] * 1000:.4f} fF/um and "
        f"met4 {before_res[1]:.4f} ohm/um {before_cap[1] * 1000:.4f} fF/um"
    )
    for kind in ("trunk", "leaf"):
        count, length, unit_c, unit_r = kind_fit[kind]
        report.append(f"{kind} nets alone: {count}, {length / 1000:.1f} mm, {unit_r[0]:.4f} ohm/um "
                      f"and {unit_r[1]:.1f} ohm at each pin, {unit_c * 1000:.4f} fF/um")
    report.append(
        f"trunk against leaf: C {kind_gap[0]:.1%}, R {kind_gap[1]:.1%} apart"
        + (f", over {CLOCK_KIND_SHARE:.0%}; the estimate takes one value for every clock wire"
           if max(kind_gap) > CLOCK_KIND_SHARE else "")
    )
    report.append("")
    report.append(f"{'values':<6} {'nets':<5} {'count':>5} {'est_pF':>9} {'ext_pF':>9} {'ratio':>6} "
                  f"{'judged':>6} {'mean':>7} {'sd':>6} {'est_kohm':>8} {'ext_kohm':>8}")
    report.extend(clock_rows)
    report.append(f"(C error of nets over {CLOCK_JUDGED_PF * 1000:.0f} fF extracted: mean and standard deviation; "
                  f"estimated resistance with {pin_res:.1f} ohm at each pin)")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    scope = ", placement estimate only" if args.placement_only else ", clock wires only" if args.clock_only else ""
    print(f"fit: wrote {args.output}{scope}")


if __name__ == "__main__":
    main()
