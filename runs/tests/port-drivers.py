# ============================================================================
# port-drivers.py -- driver and routed wire of each output port of a block
# ============================================================================
#
# Test script for the run records (not a stage of the flow). Reads a routed
# database and prints, for every output port whose name starts with PREFIX
# (default: every output), the cell that drives it, where that cell and the
# pin stand, and the routed wire length of the port's net.
#
#   ODB=build/ulbf_beam/final.odb PREFIX=scan_out openroad -python \
#     -no_init -exit runs/tests/port-drivers.py
#
# It stops with an error when no output port matches, or when a matching
# port has no driver or no wire.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
prefix = os.environ.get("PREFIX", "")

found = 0
for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
    name = bterm.getName()
    if bterm.getIoType() != "OUTPUT" or not name.startswith(prefix):
        continue
    found += 1
    net = bterm.getNet()
    drivers = [it for it in net.getITerms() if it.isOutputSignal()]
    if not drivers:
        sys.exit("port-drivers: %s has no driver" % name)
    wire = net.getWire()
    if wire is None:
        sys.exit("port-drivers: the net of %s has no wire" % name)
    length = 0.0
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            if not shape.shape.isVia():
                length += max(shape.shape.getDX(), shape.shape.getDY()) / dbu
    inst = drivers[0].getInst()
    x, y = inst.getLocation()
    _, pin_x, pin_y = bterm.getFirstPinLocation()
    print("%-20s %-14s %-22s cell (%6.1f, %6.1f) pin (%6.1f, %6.1f) wire %6.1f um" % (
        name, inst.getName(), inst.getMaster().getName().replace("_ASAP7_75t", ""),
        x / dbu, y / dbu, pin_x / dbu, pin_y / dbu, length))

if found == 0:
    sys.exit("port-drivers: no output port starts with '%s'" % prefix)
