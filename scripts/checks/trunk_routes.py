# ============================================================================
# trunk_routes.py -- routes of the partition clock trunks at the top
# ============================================================================

import re
import sys

from routed_nets import LOCAL_DISTANCE, fail, iterm_xy, layer_lengths, open_block, spanning_length

CHECK = "trunk_routes"
CLOCK_LAYERS = ("M6", "M7")
MOST_RATIO = 1.2
MOST_OFF_LAYERS = 0.05
PARTITION = "ulbf_beam"
PARTITION_CLOCKS = ("clk_fast", "clk_half", "clk_smp")

# Buffer kinds by name, and the sinks that each kind may drive
KINDS = (("pad", r"trunk_pad\d+"),
         ("side", r"trunk_%s_(west|east)\d+"),
         ("pin", r"trunk_%s_pin\d+"))
SINKS = {"root": ("pad", "side"),
         "pad": ("pad", "side"),
         "side": ("pin", "partition"),
         "pin": ("partition",)}

if len(sys.argv) != 2:
    fail(CHECK, "usage: trunk_routes.py DATABASE")
block = open_block(CHECK, sys.argv[1])


def input_net(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0].getNet() if len(inputs) == 1 else None


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def kind_of(inst, gate):
    for kind, pattern in KINDS:
        if re.fullmatch(pattern.replace("%s", re.escape(gate)), inst.getName()):
            return kind
    return None


# ----------------------------------------------------------------------------
# Trunk roots and partition clock pins
# ----------------------------------------------------------------------------

# A root is named after the gate net at its input (trunk_<gate net>).
roots = []
for inst in block.getInsts():
    net = input_net(inst)
    if net is not None and re.fullmatch(r"trunk_%s\d+" % re.escape(net.getName()), inst.getName()):
        roots.append(inst)
if not roots:
    fail(CHECK, "no trunk root (trunk_<gate net>) in %s" % sys.argv[1])

expected = set()
for inst in block.getInsts():
    if inst.getMaster().getName() == PARTITION:
        for clock in PARTITION_CLOCKS:
            expected.add("%s/%s" % (inst.getName(), clock))
if len(expected) != 12:
    fail(CHECK, "%d partition clock pins, not 12" % len(expected))

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

rows = []
reached = []
for root in sorted(roots, key=lambda inst: inst.getName()):
    gate = input_net(root).getName()
    drivers = [(root, "root")]
    while drivers:
        driver, kind = drivers.pop()
        net = output_net(driver)
        if net is None:
            fail(CHECK, "%s has no single output net" % driver.getName())
        if net.getBTerms():
            fail(CHECK, "trunk net %s of %s reaches a port" % (net.getName(), gate))

        points = [iterm_xy(block, iterm) for iterm in net.getITerms()]
        if None in points:
            fail(CHECK, "trunk net %s has an unplaced pin" % net.getName())
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if not sinks or (kind == "pin" and len(sinks) != 1):
            fail(CHECK, "trunk net %s of %s drives %d pins" % (net.getName(), driver.getName(), len(sinks)))
        for sink in sinks:
            inst = sink.getInst()
            name = "%s/%s" % (inst.getName(), sink.getMTerm().getName())
            if inst.getMaster().getName() == PARTITION:
                sink_kind = "partition"
                if not gate.startswith(sink.getMTerm().getName()):
                    fail(CHECK, "trunk of %s reaches %s" % (gate, name))
                reached.append(name)
            else:
                sink_kind = kind_of(inst, gate)
                drivers.append((inst, sink_kind))
            if sink_kind not in SINKS[kind]:
                fail(CHECK, "cannot classify %s on trunk net %s (driven by %s)" % (
                    name, net.getName(), driver.getName()))

        lengths = layer_lengths(block, net)
        if not lengths:
            fail(CHECK, "trunk net %s (driven by %s) has no wire" % (net.getName(), driver.getName()))
        rows.append((net.getName(), driver.getName(), kind, len(points), spanning_length(points), lengths))

if sorted(reached) != sorted(expected):
    missing = sorted(expected - set(reached))
    twice = sorted(name for name in set(reached) if reached.count(name) > 1)
    fail(CHECK, "partition clock pins not reached once: missing %s, reached twice %s" % (
        " ".join(missing) or "none", " ".join(twice) or "none"))

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

print("%-12s %-34s %4s %9s %9s %6s %9s  %-13s %s" % (
    "net", "driven by", "pins", "distance", "routed", "ratio", "off M6/M7", "result", "off M6/M7 by layer"))
print("%-12s %-34s %4s %9s %9s %6s %9s" % ("", "", "", "(um)", "(um)", "", "(%)"))
misses = 0
for net, driver, kind, pins, distance, lengths in rows:
    routed = sum(lengths.values())
    ratio = routed / max(distance, LOCAL_DISTANCE)
    off = {layer: length for layer, length in lengths.items() if layer not in CLOCK_LAYERS}
    share = sum(off.values()) / routed
    local = kind == "pin" or distance < LOCAL_DISTANCE
    failed = []
    if ratio > MOST_RATIO:
        failed.append("length")
    if not local and share > MOST_OFF_LAYERS:
        failed.append("layers")
    misses += bool(failed)
    result = "FAIL " + ", ".join(failed) if failed else ("pass, local" if local else "pass")
    print("%-12s %-34s %4d %9.1f %9.1f %6.2f %9.1f  %-13s %s" % (
        net, driver, pins, distance, routed, ratio, 100 * share, result,
        " ".join("%s %.1f" % item for item in sorted(off.items()))))

print()
print("The distance is the rectilinear spanning tree of a net's pins, and the ratio")
print("is taken over it or over %.0f um where it is shorter. Local nets (the stubs from" % LOCAL_DISTANCE)
print("a buffer beside a partition clock pin, and nets under %.0f um) come down to" % LOCAL_DISTANCE)
print("their pins' layers and are listed but not judged on layers.")
print()
if misses:
    print("FAIL %s: %d of %d trunk nets miss (routed at most %.1f times the distance, "
          "at most %.0f%% off M6/M7)" % (CHECK, misses, len(rows), MOST_RATIO, 100 * MOST_OFF_LAYERS))
    sys.exit(1)
print("PASS %s: %d trunk nets" % (CHECK, len(rows)))
