#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF and DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with the kit's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}")

    # Empty the cells made from LEF
    # Their drawn layout comes from the GDS files below. Vias that the DEF reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    # Fill each empty cell once from the GDS files
    # A hardened block's GDS holds the kit's cells again. Only empty cells take content, so those are not doubled.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, gds_options)
        print(f"gds: merged {path}")

    # Keep only what the top uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Check for cells with no layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells have no layout")

    # Write without dates, so an unchanged layout streams to an unchanged file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
