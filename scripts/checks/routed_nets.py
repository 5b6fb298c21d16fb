# ============================================================================
# routed_nets.py -- routed length and pin spread of nets
# ============================================================================

import os
import sys

import odb

# Nets whose pins lie closer than this (um) are measured against it, since
# a few microns of wire down to the pins would give them a large ratio.
LOCAL_DISTANCE = 10.0


def fail(check, message):
    print("FAIL %s: %s" % (check, message))
    sys.exit(1)


def open_block(check, path):
    if not os.path.exists(path):
        fail(check, "no %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(check, "%s holds no design" % path)
    return chip.getBlock()


def layer_lengths(block, net):
    """Routed wire (um) on each layer, or None when the net has no wire."""
    wire = net.getWire()
    if wire is None:
        return None
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0.0) + max(box.getDX(), box.getDY()) / dbu
    return lengths


def iterm_xy(block, iterm):
    placed, x, y = iterm.getAvgXY()
    if not placed:
        return None
    dbu = block.getDbUnitsPerMicron()
    return (x / dbu, y / dbu)


def bterm_xy(block, bterm):
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        return None
    dbu = block.getDbUnitsPerMicron()
    return (x / dbu, y / dbu)


def spanning_length(points):
    """Rectilinear minimum spanning tree, the Manhattan distance for two."""
    joined = [points[0]]
    left = list(points[1:])
    total = 0.0
    while left:
        step, nearest = min(
            (abs(x - a) + abs(y - b), (x, y)) for x, y in left for a, b in joined)
        total += step
        joined.append(nearest)
        left.remove(nearest)
    return total
