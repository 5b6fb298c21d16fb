# ============================================================================
# bus_routes.py -- routed length of the antenna and beam port nets
# ============================================================================

import statistics
import sys

from routed_nets import LOCAL_DISTANCE, bterm_xy, fail, iterm_xy, layer_lengths, open_block, \
    spanning_length

CHECK = "bus_routes"
MOST_MEDIAN = 1.2
MOST_RATIO = 2.0
LISTED = 5

# Group, port prefix, port direction
GROUPS = (("antenna", "ant_", "INPUT"),
          ("beam", "beam_", "OUTPUT"))

if len(sys.argv) != 2:
    fail(CHECK, "usage: bus_routes.py DATABASE")
block = open_block(CHECK, sys.argv[1])

# ----------------------------------------------------------------------------
# Nets of each group
# ----------------------------------------------------------------------------

# The distance runs from the port pin to the net's cell pins (the load of
# an input, the driver of an output) along their spanning tree, which for
# one cell pin is the Manhattan distance.
groups = {}
for group, prefix, direction in GROUPS:
    rows = []
    for bterm in block.getBTerms():
        port = bterm.getName()
        if not port.startswith(prefix):
            continue
        if bterm.getIoType() != direction:
            fail(CHECK, "port %s of the %s group is no %s" % (port, group, direction.lower()))
        net = bterm.getNet()
        if net is None or not net.getITerms():
            fail(CHECK, "port %s connects to no cell" % port)
        points = [bterm_xy(block, bterm)] + [iterm_xy(block, iterm) for iterm in net.getITerms()]
        if None in points:
            fail(CHECK, "port %s or a pin of its net is not placed" % port)
        lengths = layer_lengths(block, net)
        if not lengths:
            fail(CHECK, "the net of port %s has no wire" % port)
        distance = spanning_length(points)
        routed = sum(lengths.values())
        rows.append((routed / max(distance, LOCAL_DISTANCE), routed, distance, port))
    if not rows:
        fail(CHECK, "no %s port starts with %s" % (direction.lower(), prefix))
    groups[group] = sorted(rows)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

print("%-8s %5s %7s %9s %8s %9s  %s" % (
    "group", "nets", "median", "90th pct", "largest", "over %.1f" % MOST_RATIO, "result"))
misses = []
for group, rows in groups.items():
    ratios = [row[0] for row in rows]
    median = statistics.median(ratios)
    over = sum(1 for ratio in ratios if ratio > MOST_RATIO)
    result = "pass"
    if median > MOST_MEDIAN or over:
        result = "FAIL"
        misses.append(group)
    print("%-8s %5d %7.2f %9.2f %8.2f %9d  %s" % (
        group, len(rows), median, ratios[int(0.9 * len(ratios))], ratios[-1], over, result))

for group, rows in groups.items():
    print()
    print("worst %s nets (routed and distance in um)" % group)
    for ratio, routed, distance, port in reversed(rows[-LISTED:]):
        print("  %-18s %8.1f %8.1f %6.2f" % (port, routed, distance, ratio))

print()
print("The ratio is the routed length over the distance from the port pin to the net's")
print("cell pins, or over %.0f um where they lie closer. A group passes with a median" % LOCAL_DISTANCE)
print("of at most %.1f and no net over %.1f." % (MOST_MEDIAN, MOST_RATIO))
print()
if misses:
    print("FAIL %s: %s over the limits" % (CHECK, " and ".join("%s nets" % group for group in misses)))
    sys.exit(1)
print("PASS %s: %s" % (CHECK, ", ".join("%d %s nets" % (len(rows), group) for group, rows in groups.items())))
