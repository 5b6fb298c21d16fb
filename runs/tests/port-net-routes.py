# ============================================================================
# port-net-routes.py -- routed length against distance of input port nets
# ============================================================================
#
# Test script for the run records (not a stage of the flow). Reads a routed
# top database and, for every input port whose name starts with PREFIX
# (default ant_), compares the routed wire length of its net with the
# Manhattan distance from the pin to its first load. Prints the median,
# 90th percentile and largest ratio, how many nets run over 150 and 200 um,
# and the five longest against their distance.
#
#   ODB=build/ulbf_top/final.odb openroad -python -no_init -exit \
#     runs/tests/port-net-routes.py
#
# It stops with an error when no port matches, or when a matching net has
# no load or no wire.
import os
import statistics
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
prefix = os.environ.get("PREFIX", "ant_")

rows = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getIoType() != "INPUT" or not name.startswith(prefix):
        continue
    net = bterm.getNet()
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    if not loads:
        sys.exit("port-net-routes: %s has no load" % name)
    wire = net.getWire()
    if wire is None:
        sys.exit("port-net-routes: the net of %s has no wire" % name)
    _, pin_x, pin_y = bterm.getFirstPinLocation()
    _, load_x, load_y = loads[0].getAvgXY()
    distance = (abs(load_x - pin_x) + abs(load_y - pin_y)) / dbu
    length = 0.0
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            if not shape.shape.isVia():
                length += max(shape.shape.getDX(), shape.shape.getDY()) / dbu
    rows.append((length / max(distance, 1.0), length, distance, name))

if not rows:
    sys.exit("port-net-routes: no input port starts with '%s'" % prefix)
rows.sort()
ratios = [row[0] for row in rows]
print("%d nets: routed / distance median %.2f, 90th percentile %.2f, largest %.2f" % (
    len(rows), statistics.median(ratios), ratios[int(0.9 * len(ratios))], ratios[-1]))
print("routed over 150 um: %d, over 200 um: %d" % (
    sum(1 for row in rows if row[1] > 150), sum(1 for row in rows if row[1] > 200)))
for row in sorted(rows, key=lambda r: r[1])[-5:]:
    print("  %-16s routed %6.1f um for %5.1f um" % (row[3], row[1], row[2]))
