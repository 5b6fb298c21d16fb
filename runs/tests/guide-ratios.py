# ============================================================================
# guide-ratios.py -- global-route guide length against distance
# ============================================================================
#
# Test script of record t31 (not a stage of the flow). Reads a top database
# with global-route guides (ODB) and prints two figures: for each antenna
# input net (ant_*), the guides' length against the Manhattan distance from
# the pin to its first load; and for each net with a partition input and a
# bounding box of at least 20 um, the guides' length against the half
# perimeter of its pins. A guide counts with its longer side, so each
# change of layer adds a few microns; the figures compare databases rather
# than give wire lengths.
#
#   ODB=gr.odb openroad -python -no_init -exit runs/tests/guide-ratios.py
#
# It stops with an error when a group is empty or a net has no guide.
import os
import statistics
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def guide_length(net):
    guides = list(net.getGuides())
    if not guides:
        sys.exit("guide-ratios: net %s has no guide" % net.getName())
    return sum(max(g.getBox().dx(), g.getBox().dy()) / dbu for g in guides)


def summary(label, rows, long_lengths):
    if not rows:
        sys.exit("guide-ratios: no %s" % label)
    ratios = sorted(row[0] for row in rows)
    counts = ", ".join("over %d um: %d" % (length, sum(1 for row in rows if row[1] > length))
                       for length in long_lengths)
    print("%s, %d nets: median %.2f, 90th percentile %.2f, largest %.2f, over 2x: %d; %s" % (
        label, len(rows), statistics.median(ratios), ratios[int(0.9 * len(ratios))],
        ratios[-1], sum(1 for r in ratios if r > 2.0), counts))


antenna = []
for bterm in block.getBTerms():
    if bterm.getIoType() != "INPUT" or not bterm.getName().startswith("ant_"):
        continue
    net = bterm.getNet()
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    if not loads:
        continue
    _, pin_x, pin_y = bterm.getFirstPinLocation()
    _, load_x, load_y = loads[0].getAvgXY()
    distance = (abs(load_x - pin_x) + abs(load_y - pin_y)) / dbu
    length = guide_length(net)
    antenna.append((length / max(distance, 1.0), length))
summary("antenna input nets, guides / distance", antenna, (150, 200))

partition = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL":
        continue
    iterms = list(net.getITerms())
    if not any(it.isInputSignal() and it.getInst().getMaster().getName() == "ulbf_beam"
               for it in iterms):
        continue
    points = [it.getAvgXY()[1:] for it in iterms]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    if span < 20:
        continue
    length = guide_length(net)
    partition.append((length / span, length))
summary("partition input nets, guides / half perimeter", partition, (200,))
