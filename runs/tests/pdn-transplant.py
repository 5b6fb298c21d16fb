# ============================================================================
# pdn-transplant.py -- supply wiring of one top database into another
# ============================================================================
#
# Test script of record t33 (not a stage of the flow). Replaces the VDD and
# VSS special wiring of DST by that of SRC and writes OUT, so that a supply
# grid built by the pdn stage with other settings can be judged on a later
# database (sign-off's drop on a final database, a global route on a
# clock-tree database):
#
#   SRC=pdn.odb DST=final.odb OUT=test.odb openroad -python -no_init -exit \
#     runs/tests/pdn-transplant.py
import odb, os, sys
src_db = odb.dbDatabase.create(); odb.read_db(src_db, os.environ['SRC'])
dst_db = odb.dbDatabase.create(); odb.read_db(dst_db, os.environ['DST'])
sb = src_db.getChip().getBlock(); db_ = dst_db.getChip().getBlock()
dt = dst_db.getTech()
def dst_via(v):
    if isinstance(v, odb.dbTechVia):
        return dt.findVia(v.getName())
    w = db_.findVia(v.getName())
    if w: return w
    w = odb.dbVia_create(db_, v.getName())
    if v.hasParams():
        w.setViaParams(v.getViaParams())
    else:
        for b in v.getBoxes():
            odb.dbBox_create(w, dt.findLayer(b.getTechLayer().getName()), b.xMin(), b.yMin(), b.xMax(), b.yMax())
    return w
n = 0
for name in ('VDD', 'VSS'):
    dn = db_.findNet(name); sn = sb.findNet(name)
    for sw in list(dn.getSWires()):
        odb.dbSWire_destroy(sw)
    for sw in sn.getSWires():
        nw = odb.dbSWire_create(dn, sw.getWireType())
        for s in sw.getWires():
            if s.isVia():
                v = s.getTechVia() or s.getBlockVia()
                x, y = s.getViaXY()
                odb.dbSBox_create(nw, dst_via(v), x, y, s.getWireShapeType())
            else:
                odb.dbSBox_create(nw, dt.findLayer(s.getTechLayer().getName()), s.xMin(), s.yMin(), s.xMax(), s.yMax(), s.getWireShapeType())
            n += 1
print('copied', n, 'shapes')
odb.write_db(dst_db, os.environ['OUT'])
