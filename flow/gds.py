"""GDS of the final layout, merged from its DEF and the kit's own layouts."""

import os
import re
import sys

import klayout.db as db


def kit_paths(kit_dir):
    """Variables of the kit set-up's kit.tcl, each as a list of words."""
    values = {}
    with open(os.path.join(kit_dir, "kit.tcl")) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set ::(\w+) (\{[^{}]*\}|[^\s{}]+)", line)
            if not match:
                sys.exit(f"ERROR: kit.tcl line {number} is not a plain set: {line}")
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def main():
    kit_dir = os.environ.get("KIT_DIR", "build/kit")
    design = os.environ.get("DESIGN_NAME", "wcd")
    results_dir = os.environ.get("RESULTS_DIR", f"build/{design}")
    def_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(results_dir, "6_final.def")
    gds_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(results_dir, "6_final.gds")

    kit = kit_paths(kit_dir)
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A")
    layer_map = os.path.join(pdk, "libs.tech", "klayout", "tech", "sky130A.map")
    for path in [layer_map, def_path] + kit["kit_cell_gds"] + kit["kit_macro_gds"] + kit["kit_macro_lefs"]:
        if not os.path.exists(path):
            sys.exit(f"ERROR: missing {path}")

    # DEF with the LEF views
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = layer_map
    # LEF paths would count from the DEF's folder
    lefs = kit["kit_tech_lef"] + kit["kit_cell_lefs"] + kit["kit_macro_lefs"]
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"ERROR: {def_path} has no cell {design}")

    # Cell and SRAM layouts
    # The LEF abstracts are emptied and then filled from the GDS files. The
    # two SRAMs share their bit-cell library, whose cells are the same in
    # both, so a later copy may replace an earlier one.
    used = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in kit["kit_cell_gds"] + kit["kit_macro_gds"]:
        layout.read(path, gds_options)

    # Every placed cell must now have a layout of its own
    empty = sorted(name for name in used
                   if not name.startswith("VIA") and layout.cell(name).is_empty())
    if empty:
        sys.exit(f"ERROR: {len(empty)} cells have no GDS, such as {', '.join(empty[:5])}")

    # Pins
    # The DEF reader draws the block's pins on datatype 16 only. Wires of the
    # parent stop short of a pin that is not also on the drawing datatype 20.
    copied = 0
    for layer_number in (67, 68, 69, 70, 71, 72):
        pin_layer = layout.find_layer(layer_number, 16)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(layer_number, 20)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("ERROR: no pin shapes on datatype 16")

    # Only the design's own tree goes out
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(design)
    output_top.copy_tree(top)
    output.write(gds_path)
    print(f"gds: {gds_path}, {len(used)} cells, {copied} pin shapes copied to datatype 20")


if __name__ == "__main__":
    main()
