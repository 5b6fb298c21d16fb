#!/usr/bin/env python3
# ============================================================================
# stream_gds.py -- ulbf_top GDS with the partition layout merged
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
    parser.add_argument("--empty", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map, with every LEF by absolute path: the technology file names
    # its LEFs relative to the DEF's folder, and a LEF that is not found
    # costs the vias with only a warning.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    # Every cell but the top and the vias loses its LEF abstract. Those with
    # a layout become ghost cells, which the GDS files below fill. A cell
    # that a GDS already filled is skipped when a later one brings it again,
    # so the kit's cells inside the partition are not doubled.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        cell.ghost_cell = cell.name not in args.empty

    read_options = kdb.LoadLayoutOptions()
    read_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    errors = 0
    for path in args.gds:
        # A cell that this file shares with the layout must be the same one.
        incoming = kdb.Layout()
        incoming.read(path)
        for cell in incoming.each_cell():
            existing = layout.cell(cell.name)
            if existing is None or existing.is_ghost_cell() or existing.is_empty():
                continue
            if existing.bbox() != cell.bbox():
                print(f"stream_gds: {path} has another cell {cell.name}")
                errors += 1
        layout.read(path, read_options)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    for cell in result.each_cell():
        if cell.is_empty() and cell.name not in args.empty:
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
