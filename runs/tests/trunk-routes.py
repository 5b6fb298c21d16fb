# ============================================================================
# trunk-routes.py -- routed length by layer of the top's clock trunk nets
# ============================================================================
#
# Test script for the run records (not a stage of the flow). Reads a routed
# top database and prints, for every net driven by a partition trunk
# buffer (trunk_*) or a register root (registers_*), its routed wire
# length on each layer, its total and its sinks.
#
#   ODB=build/ulbf_top/final.odb openroad -python -no_init -exit \
#     runs/tests/trunk-routes.py
#
# It stops with an error when the database has no such buffer, or when one
# of their nets has no wire.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

found = 0
for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
    name = inst.getName()
    if not (name.startswith("trunk") or name.startswith("registers_")):
        continue
    found += 1
    outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
    net = outputs[0].getNet()
    wire = net.getWire()
    if wire is None:
        sys.exit("trunk-routes: net %s of %s has no wire" % (net.getName(), name))
    per_layer = {}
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
            length = max(box.getDX(), box.getDY()) / dbu
            per_layer[layer] = per_layer.get(layer, 0.0) + length
    sinks = [it.getInst().getName() + "/" + it.getMTerm().getName()
             for it in net.getITerms() if it.isInputSignal()]
    layers = " ".join("%s %.1f" % (k, v) for k, v in sorted(per_layer.items()))
    print("%-36s %-20s total %6.1f um  %-48s sinks %d: %s" % (
        name, inst.getMaster().getName().replace("_ASAP7_75t", ""),
        sum(per_layer.values()), layers, len(sinks), " ".join(sinks[:2])))

if found == 0:
    sys.exit("trunk-routes: no trunk or register root buffer in the database")
