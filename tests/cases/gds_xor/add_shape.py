#!/usr/bin/env python3
# ============================================================================
# add_shape.py -- copy of a GDS with one box added
# ============================================================================

import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()

# One 1 x 1 um box on M2 (20/0) at the middle of the top cell
layer = layout.layer(20, 0)
box = top.bbox()
centre = box.center()
size = int(round(1.0 / layout.dbu))
top.shapes(layer).insert(kdb.Box(centre.x, centre.y, centre.x + size, centre.y + size))

layout.write(target)
print(f"{target}: {source} with one box on 20/0 at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um")
