# ============================================================================
# congestion-regions.py -- global-route congestion entries by die region
# ============================================================================
#
# Test script of record t33 (not a stage of the flow). Reads a congestion
# report of the global router (REPORT) and sums its entries and their
# overflow by direction over five columns of the top: the west partitions,
# the west channel, the SRAM columns, the east channel and the east
# partitions (x bounds of whole-10's floorplan). Prints the nets that
# appear most often in the entries over the east partitions.
#
#   REPORT=congestion.rpt python3 runs/tests/congestion-regions.py
#
# It stops with an error when the report has no entry or a line that it
# cannot read.
import collections
import os
import re
import sys

text = open(os.environ["REPORT"]).read()
pattern = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
    r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*")
entries = pattern.findall(text)
if not entries or len(entries) != text.count("violation type:"):
    sys.exit("congestion-regions: %d entries read of %d" % (len(entries), text.count("violation type:")))

bounds = [(65.448, "west partitions"), (75.384, "west channel"), (108.844, "SRAM columns"),
          (118.8, "east channel"), (1e9, "east partitions")]
count = collections.Counter()
overflow = collections.Counter()
nets = collections.Counter()
for direction, sources, capacity, usage, over, x0, y0, x1, y1 in entries:
    region = next(name for limit, name in bounds if float(x0) < limit)
    count[(region, direction)] += 1
    overflow[(region, direction)] += int(over)
    if region == "east partitions":
        for net in sources.split():
            nets[net.split(":", 1)[1]] += 1
print("%-16s %-10s %8s %9s" % ("region", "direction", "entries", "overflow"))
for _, region in bounds:
    for direction in ("Horizontal", "Vertical"):
        print("%-16s %-10s %8d %9d" % (region, direction, count[(region, direction)],
                                       overflow[(region, direction)]))
print("total entries %d" % len(entries))
print("nets most often over the east partitions: " +
      ", ".join("%s (%d)" % item for item in nets.most_common(8)))
