#!/usr/bin/env python3
# ============================================================================
# gds-xor.py -- layer by layer XOR of two flattened GDS files
# ============================================================================

import argparse
import collections
import os
import sys
import time

import klayout.db as kdb


def fail(message):
    print(f"GDS XOR FAIL {message}")
    sys.exit(2)


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layer_map(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def polygons(layout, top, index):
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


# Labels are no polygons, so they are compared as a multiset of string and
# position in the top cell's coordinates.
def labels(layout, top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="")
    args = parser.parse_args()

    start = time.time()
    first, first_top = load(args.first, args.top)
    second, second_top = load(args.second, args.top)
    if first_top.name != second_top.name:
        fail(f"top cells differ: {first_top.name} and {second_top.name}")
    if first.dbu != second.dbu:
        fail(f"database units differ: {first.dbu} and {second.dbu}")
    print(f"first   {args.first}")
    print(f"second  {args.second}")
    print(f"top     {first_top.name}, dbu {first.dbu} um")
    print()

    # Per layer
    first_layers = layer_map(first)
    second_layers = layer_map(second)
    header = f"{'layer':>8} {'shapes 1':>10} {'shapes 2':>10} {'xor shapes':>10} " \
             f"{'xor um2':>12} {'labels 1':>9} {'labels 2':>9} {'label diff':>10}"
    print(header)
    totals = collections.Counter()
    differing = []
    for key in sorted(set(first_layers) | set(second_layers)):
        first_polygons = polygons(first, first_top, first_layers.get(key))
        second_polygons = polygons(second, second_top, second_layers.get(key))
        xor = first_polygons ^ second_polygons
        area = xor.area() * first.dbu * first.dbu
        first_labels = labels(first, first_top, first_layers.get(key))
        second_labels = labels(second, second_top, second_layers.get(key))
        label_diff = sum(((first_labels - second_labels) + (second_labels - first_labels)).values())
        figures = {
            "shapes 1": first_polygons.count(),
            "shapes 2": second_polygons.count(),
            "xor shapes": xor.count(),
            "labels 1": sum(first_labels.values()),
            "labels 2": sum(second_labels.values()),
            "label diff": label_diff,
        }
        totals.update(figures)
        totals["xor um2"] += area
        name = f"{key[0]}/{key[1]}"
        print(f"{name:>8} {figures['shapes 1']:>10} {figures['shapes 2']:>10} "
              f"{figures['xor shapes']:>10} {area:>12.6f} {figures['labels 1']:>9} "
              f"{figures['labels 2']:>9} {label_diff:>10}")
        if xor.count() or label_diff:
            differing.append(name)

    print(f"{'total':>8} {totals['shapes 1']:>10} {totals['shapes 2']:>10} "
          f"{totals['xor shapes']:>10} {totals['xor um2']:>12.6f} {totals['labels 1']:>9} "
          f"{totals['labels 2']:>9} {totals['label diff']:>10}")
    print()
    print(f"wall time {time.time() - start:.1f} s")

    # Verdict
    for path, count in ((args.first, totals["shapes 1"]), (args.second, totals["shapes 2"])):
        if count == 0:
            fail(f"{path} has no shapes")
    if differing:
        print(f"GDS XOR FAIL {len(differing)} layers differ: {' '.join(differing)}")
        sys.exit(1)
    print(f"GDS XOR PASS {len(first_layers | second_layers)} layers, "
          f"{totals['shapes 1']} shapes and {totals['labels 1']} labels alike")


if __name__ == "__main__":
    main()
