# ============================================================================
# partition-free-tracks.py -- unbroken M6 and M7 tracks over a partition
# ============================================================================
#
# Test script for the run records (not a stage of the flow). Reads a top
# database and, for the partition instance INST (default u_beam0), counts
# the M6 tracks that cross it from its west edge to its east edge, and the
# M7 tracks from its south edge to its north edge, without meeting a
# supply shape of the top (wires and via landings, widened by the layer's
# spacing). Prints the counts, the tracks in the track grid, and the width
# of the widest band of adjacent free M6 tracks.
#
#   ODB=build/ulbf_top/pdn.odb openroad -python -no_init -exit \
#     runs/tests/partition-free-tracks.py
#
# It stops with an error when the instance, the layers' track grids or any
# supply shape over the partition are missing.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
inst = block.findInst(os.environ.get("INST", "u_beam0"))
if inst is None:
    sys.exit("partition-free-tracks: no instance %s" % os.environ.get("INST", "u_beam0"))
box = inst.getBBox()


def supply_shapes(layer_name):
    shapes = []
    for net_name in ("VDD", "VSS"):
        for swire in block.findNet(net_name).getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    x, y = wire.getViaXY()
                    for via_box in via.getBoxes():
                        layer = via_box.getTechLayer()
                        if layer is not None and layer.getName() == layer_name:
                            shapes.append((x + via_box.xMin(), y + via_box.yMin(),
                                           x + via_box.xMax(), y + via_box.yMax()))
                elif wire.getTechLayer().getName() == layer_name:
                    shapes.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    return [s for s in shapes if s[2] > box.xMin() and s[0] < box.xMax()
            and s[3] > box.yMin() and s[1] < box.yMax()]


def free_tracks(layer_name, horizontal):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit("partition-free-tracks: no track grid on %s" % layer_name)
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
    tracks = [t for t in tracks if low <= t <= high]
    reach = layer.getSpacing() + layer.getWidth() // 2
    shapes = supply_shapes(layer_name)
    if not shapes:
        sys.exit("partition-free-tracks: no supply shape on %s over the partition" % layer_name)
    blocked = set()
    for s in shapes:
        first, last = (s[1], s[3]) if horizontal else (s[0], s[2])
        for t in tracks:
            if first - reach < t < last + reach:
                blocked.add(t)
    free = [t for t in tracks if t not in blocked]
    widest = run = 0
    for t in tracks:
        run = run + 1 if t not in blocked else 0
        widest = max(widest, run)
    return len(tracks), len(free), widest, len(shapes)


for layer_name, horizontal in (("M6", True), ("M7", False)):
    total, free, widest, shapes = free_tracks(layer_name, horizontal)
    print("%s: %d of %d tracks unbroken across %s (%.0f%%), widest free band %d tracks, %d supply shapes" % (
        layer_name, free, total, inst.getName(), 100.0 * free / total, widest, shapes))
