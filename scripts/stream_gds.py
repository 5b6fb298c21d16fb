#!/usr/bin/env python3
# ============================================================================
# stream_gds.py -- GDS of a routed block from its DEF
# ============================================================================

import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader options
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a
    # LEF that is not found costs the vias with only a warning. The LEFs are
    # therefore given by absolute path, and nothing else is read beside the
    # DEF.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Routed block
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    # Cell layouts from the kit, in place of the LEF abstracts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Top cell and what it uses
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            print(f"stream_gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream_gds: cell {cell.name} is not placed")
            errors += 1

    via_cells = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"stream_gds: {result.cells()} cells, {via_cells} via cells")
    if via_cells == 0:
        print("stream_gds: the DEF's vias are missing")
        errors += 1
    if errors:
        sys.exit(1)

    result.write(args.out)


if __name__ == "__main__":
    main()
