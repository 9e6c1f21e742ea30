#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db


ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FN": db.DTrans.M90, "FE": db.DTrans.M135,
}


def block_sizes(lef_files):
    """Sizes of the CLASS BLOCK macros in the LEFs"""
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if re.search(r"CLASS BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def block_placements(def_file, sizes):
    """Transformations of the placed blocks, by master"""
    placements = {}
    units = 1000.0
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if not match or match.group(2) not in sizes:
                continue
            width, height = sizes[match.group(2)]
            rotation = db.DTrans(ORIENTATIONS[match.group(5)])
            box = db.DBox(0, 0, width, height).transformed(rotation)
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            shift = db.DTrans(db.DVector(x - box.left, y - box.bottom))
            placements.setdefault(match.group(2), []).append((shift * rotation, db.DVector(x, y)))
    return placements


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

    # Place mirrored and turned blocks by their LEF size
    # The DEF reader puts a block of our own LEF, mirrored, with its origin at the DEF location instead of its lower
    # left corner, which drops the south slices 88 um below the die.
    placements = block_placements(args.def_file, block_sizes(args.lef))
    moved = 0
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name not in placements:
            continue
        current = instance.dcplx_trans.s_trans()
        for index, (wanted, location) in enumerate(placements[name]):
            same_kind = current.rot == wanted.rot and current.is_mirror() == wanted.is_mirror()
            if same_kind and (current.disp - wanted.disp).length() < 1e-4:
                break
            if same_kind and (current.disp - location).length() < 1e-4:
                instance.dcplx_trans = db.DCplxTrans(wanted)
                moved += 1
                break
        else:
            sys.exit(f"gds: no DEF placement of {name} matches {current}")
        placements[name].pop(index)
    print(f"gds: moved {moved} blocks to their DEF places")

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
