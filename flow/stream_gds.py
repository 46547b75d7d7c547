#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with its cells' and macros' layouts to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology file lists its LEFs relative to the DEF's folder, and a missing
    # LEF loses the vias with only a warning, so the LEFs are given by absolute path
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    for path in [args.def_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            print(f"GDS: cannot read {path}")
            return 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"GDS: the DEF has no cell {args.top}")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"GDS: cell {cell.name} has no layout")
            errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"GDS: cell {cell.name} is placed nowhere")
            errors += 1

    # the block's own pins are drawn on the pin purpose only, so they are copied to
    # drawing, where wires from the level above meet them
    copied = 0
    for layer in METAL_LAYERS:
        source = merged.find_layer(layer, PIN_DATATYPE)
        if source is None:
            continue
        target = merged.layer(layer, DRAWING_DATATYPE)
        shapes = merged_top.shapes(source)
        copied += shapes.size()
        merged_top.shapes(target).insert(shapes)
    if copied == 0:
        print("GDS: the top cell has no pin shapes")
        errors += 1

    if errors:
        print(f"GDS: {errors} faults, nothing written")
        return 1
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(args.out, save)
    print(f"GDS: {args.out} written, {merged.cells()} cells, {copied} pin shapes copied to drawing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
