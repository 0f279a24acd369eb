#!/usr/bin/env python3
"""GDS of the final layout"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are given in full, since the technology file's paths count from the DEF's folder and a DEF
    # read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    print(f"stream: read {args.def_file}, {layout.cells()} cells")

    # Empty the cell views taken from LEF, so the cell layouts take their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"stream: merged {path}")

    # Keep only the design's own tree
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Stop on a cell without a layout, unless its pattern allows it
    missing = []
    for cell in result.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if args.allow_empty and fnmatch.fnmatch(cell.name, args.allow_empty):
            print(f"stream: {cell.name} has no layout and stays an empty cell")
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"stream: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

    result.write(args.output)
    print(f"stream: wrote {args.output}, {result.cells()} cells")


if __name__ == "__main__":
    main()
