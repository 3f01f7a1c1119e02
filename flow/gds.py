#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams the routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of macros that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs are given in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"design {top.name}: {layout.cells()} cells from the DEF")

    # Cells placed in the DEF are emptied and take their content from the cell layouts.
    macros = lef_macros(args.lef)
    placed = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
            placed[cell.name] = cell.cell_index()

    for path in args.gds:
        layout.read(path)

    # cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    missing = []
    black_boxes = []
    for name, index in sorted(placed.items()):
        if not layout.cell(index).bbox().empty():
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            black_boxes.append(name)
        else:
            missing.append(name)
    if black_boxes:
        print(f"macros without a layout, left as black boxes: {' '.join(black_boxes)}")
    if missing:
        print(f"Error: no layout for {' '.join(missing)}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: {len(placed)} cell types, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
