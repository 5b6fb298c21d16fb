#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- scan shift simulation through every chain
# ============================================================================

import argparse
import math
import os
import random
import re
import shutil
import subprocess
import sys

# A shift through the top's 20 chains takes up to half an hour in vvp.
TIME_LIMIT = 3000
CLOCK_PORTS = ("clk_fast", "clk_half", "clk_smp", "scan_clk")
CELL_LINE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+\s|\w+)\s*\(")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class CheckError(Exception):
    pass


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A chain's number is its scan port bit. The top's list also names the
# partition chain behind each of the other bits, and the registers that no
# chain holds.
def read_chains(path, prefix=""):
    if not os.path.isfile(path):
        raise CheckError(f"no chain list {path}")
    chains = {}
    latches = []
    partitions = {}
    excluded = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "chain":
                continue
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, index, kind, cell, clock, instance = fields
            if kind == "excluded" and chain == "-":
                excluded.append((prefix, instance, cell))
                continue
            if not chain.isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            if kind == "lockup":
                latches.append((int(chain), prefix, instance, cell))
            elif kind == "partition" and index.isdigit() and not prefix:
                if int(chain) in partitions:
                    raise CheckError(f"{path}:{number}: scan port {chain} listed twice")
                partitions[int(chain)] = (int(index), instance)
            elif kind == "flop" and index.isdigit():
                if int(index) in chains.setdefault(int(chain), {}):
                    raise CheckError(f"{path}:{number}: chain {chain} flop {index} listed twice")
                chains[int(chain)][int(index)] = (prefix, instance, cell, clock)
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    ordered = {}
    for chain, cells in chains.items():
        if sorted(cells) != list(range(len(cells))):
            raise CheckError(f"{path}: chain {chain} has gaps in its flop indices")
        ordered[chain] = [cells[index] for index in range(len(cells))]
    return ordered, latches, partitions, excluded


def module_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + module + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist} has no module {module}")
    ports = {}
    for line in match.group(2).splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if declaration:
            width = int(declaration.group(3)) - int(declaration.group(4)) + 1 if declaration.group(2) else 1
            ports[declaration.group(5)] = (declaration.group(1), width)
    if not ports:
        raise CheckError(f"cannot read the ports of {module} in {netlist}")
    return ports


def module_outputs(path, module):
    match = re.search(r"^module\s+" + module + r"\b(.*?)^endmodule", open(path).read(), re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no module {module}")
    outputs = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                             match.group(1)))
    if not outputs:
        raise CheckError(f"cannot read the outputs of {module} in {path}")
    return outputs


def cell_types(netlists):
    used = set()
    instances = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match:
                    used.add(match.group(1))
                    instances.add(match.group(2).strip().lstrip("\\"))
    return used, instances


# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------

# Yosys reads each cell's function, flop or latch group from Liberty. It
# leaves out the clock gates, whose behaviour Liberty gives only as a
# statetable, so those are written here.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_models(used, out):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(kit):
        raise CheckError(f"no ASAP7 Liberty folder {kit} (FLOW_HOME unset?)")
    libraries = []
    for entry in sorted(os.listdir(kit)):
        match = re.match(r"asap7sc7p5t_([A-Z]+)_(LVT|RVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$", entry)
        if match and match.group(1) in LIBERTY_GROUPS:
            libraries.append(os.path.join(kit, entry))
    if len(libraries) != 3 * len(LIBERTY_GROUPS):
        raise CheckError(f"expected {3 * len(LIBERTY_GROUPS)} Liberty files in {kit}, found {len(libraries)}")

    script = os.path.join(out, "models.ys")
    raw = os.path.join(out, "liberty_cells.v")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"write_verilog -noattr {raw}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "models.log"), "yosys")

    modules = {}
    for block in re.findall(r"^module\s.*?^endmodule\n", open(raw).read(), re.S | re.M):
        name = re.match(r"module\s+(\w+)", block).group(1)
        modules[name] = block

    missing = []
    with open(os.path.join(out, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            if name.startswith("ICG"):
                handle.write(CLOCK_GATE.format(name=name))
            elif name in modules and re.search(r"\b(assign|always)\b", modules[name]):
                handle.write(modules[name])
            elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
                handle.write(f"module {name} ();\nendmodule\n")
            else:
                missing.append(name)
    if missing:
        raise CheckError("no behaviour in Liberty for " + ", ".join(missing))


# ----------------------------------------------------------------------------
# Scan cone of the netlist
# ----------------------------------------------------------------------------

# Only the cells that can reach a scan path are simulated: the fan-in of
# every SI, SE, clock and lockup latch pin, of every partition and of
# scan_out. The functional logic that feeds only D pins is dropped, because
# with SE at 1 no D pin reaches a flop. Simulating all of it made a shift
# run take 15 minutes. An SRAM is kept only where that fan-in reaches it.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)")


def cell_directions(models):
    directions = {}
    for block in re.findall(r"^module\s.*?^endmodule", open(models).read(), re.S | re.M):
        name = re.match(r"module\s+(\w+)", block).group(1)
        outputs = set(re.findall(r"output\s+(?:reg\s+)?(\w+)", block))
        directions[name] = outputs
    return directions


# A bus pin of a partition or SRAM takes a concatenation or a range of bits.
def split_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    for item in text.split(","):
        item = item.strip()
        selected = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if selected:
            name, high, low = selected.group(1), int(selected.group(2)), int(selected.group(3))
            step = -1 if high >= low else 1
            nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        elif item:
            nets.append(item)
    return nets


def scan_cone(netlist, module, directions, out):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + module + r"\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist} has no module {module}")
    body = match.group(0)
    instances = []
    for found in INSTANCE.finditer(body):
        master, name, pins = found.group(1), found.group(2).strip(), found.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: split_nets(net) for pin, net in PIN.findall(pins)}
        instances.append((master, name, connections, found.start(), found.end()))
    if not instances:
        raise CheckError(f"no cell instances found in {netlist}")

    driver = {}
    for number, (master, name, connections, _, _) in enumerate(instances):
        outputs = directions.get(master)
        for pin, nets in connections.items():
            if outputs is None or pin in outputs:
                for net in nets:
                    driver.setdefault(net, []).append(number)

    wanted = []
    for number, (master, name, connections, _, _) in enumerate(instances):
        if master.startswith(("SDF", "DLL", "ICG")) or master not in directions or master == "ulbf_beam":
            wanted.append(number)
    wanted += [number for net in driver for number in driver[net] if net.startswith("scan_out")]

    kept = set()
    while wanted:
        number = wanted.pop()
        if number in kept:
            continue
        kept.add(number)
        master, name, connections, _, _ = instances[number]
        outputs = directions.get(master, set())
        for pin, nets in connections.items():
            if pin in outputs or (master.startswith("SDF") and pin == "D"):
                continue
            for net in nets:
                wanted.extend(driver.get(net, []))

    head = body[:instances[0][3]]
    kept_text = "".join(body[instances[n][3]:instances[n][4]] + "\n" for n in sorted(kept))
    pruned = os.path.join(out, f"cone_{module}_" + os.path.basename(netlist))
    with open(pruned, "w") as handle:
        handle.write(head + kept_text + "endmodule\n")
    print(f"{netlist}: {len(kept)} of {len(instances)} cells in the scan cone")
    return pruned


# ----------------------------------------------------------------------------
# Bad-input edits
# ----------------------------------------------------------------------------

def apply_edit(edit, netlist, chains, out):
    fields = open(edit).read().split()
    text = open(netlist).read()
    if fields[:1] == ["swap"] and len(fields) == 4:
        chain = int(fields[1])
        first = chains[chain][int(fields[2])][1]
        second = chains[chain][int(fields[3])][1]
        marker = "scan_check_swapped_instance "
        for old, new in ((escape(first), marker), (escape(second), escape(first)), (marker, escape(second))):
            if text.count(old) != 1:
                raise CheckError(f"edit {edit}: instance {old.strip()} is not found exactly once")
            text = text.replace(old, new)
        note = f"chain {chain} flops {fields[2]} and {fields[3]} exchanged"
    elif fields[:1] == ["cut"] and len(fields) == 3:
        chain = int(fields[1])
        instance = escape(chains[chain][int(fields[2])][1])
        start = text.find(instance + " (")
        if start < 0:
            raise CheckError(f"edit {edit}: instance {instance.strip()} not found")
        end = text.find(");", start)
        body = text[start:end]
        cut = re.sub(r"\.SI\([^)]*\)", ".SI()", body, count=1)
        if cut == body:
            raise CheckError(f"edit {edit}: {instance.strip()} has no SI connection")
        text = text[:start] + cut + text[end:]
        note = f"SI of chain {chain} flop {fields[2]} cut"
    else:
        raise CheckError(f"edit {edit}: cannot read it")
    edited = os.path.join(out, "edited_" + os.path.basename(netlist))
    with open(edited, "w") as handle:
        handle.write(text)
    print(f"edit: {note}")
    return edited


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(out, module, ports, chain_ports, chains, patterns, seed):
    length = max(len(cells) for cells in chains.values())
    cycles = (patterns + 1) * length
    rng = random.Random(seed)
    width = len(chain_ports)

    # Pattern p loads flop k of a chain with bit p of k + 1, so every flop
    # position has its own code and an exchange of two flops shows. The last
    # pattern is random. Chains shorter than the longest take random filler
    # first. Each flop inverts, so the bit at scan_in is the wanted state
    # XOR the flop's parity.
    streams = []
    for chain in sorted(chains):
        count = len(chains[chain])
        stream = []
        for pattern in range(patterns + 1):
            block = [rng.randint(0, 1) for _ in range(length)]
            for k in range(count):
                if pattern < patterns - 1:
                    wanted = ((k + 1) >> pattern) & 1
                else:
                    wanted = rng.randint(0, 1)
                block[length - 1 - k] = wanted ^ ((k + 1) & 1)
            stream.extend(block)
        streams.append(stream)
    with open(os.path.join(out, "stream.mem"), "w") as handle:
        for cycle in range(cycles):
            bits = [0] * width
            for index, port in enumerate(chain_ports):
                bits[port] = streams[index][cycle]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LENGTH = {length};")
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append("")
    lines.append("  logic scan_clock = 0;")
    lines.append("  logic [CHAINS-1:0] stream [CYCLES];")
    lines.append("  logic [CHAINS-1:0] chain_in = '0;")
    lines.append("  wire  [CHAINS-1:0] chain_out;")
    for name, (direction, size) in sorted(ports.items()):
        if direction == "output" and name not in ("scan_out",):
            lines.append(f"  wire [{size - 1}:0] {name};")
    lines.append("")
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in CLOCK_PORTS:
            value = "scan_clock"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        elif name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif direction == "output":
            value = name
        else:
            value = f"{size}'d0"
        connections.append(f"    .{name} ({value})")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for index, chain in enumerate(sorted(chains)):
        cells = chains[chain]
        lines.append(f"  wire [{len(cells) - 1}:0] state_{index};")
        for k, (scope, instance, cell, clock) in enumerate(cells):
            lines.append(f"  assign state_{index}[{k}] = dut.{scope}{escape(instance)}.QN;")
    lines.append("")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append("")
    lines.append("  task automatic miss(string text);")
    lines.append("    errors++;")
    lines.append("    if (errors <= 20) $display(\"SCAN FAIL %s\", text);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"stream.mem\", stream);")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      chain_in = stream[cycle];")
    lines.append("      #4.0;")
    lines.append("      scan_clock = 1;")
    lines.append("      #5.0;")
    lines.append("      scan_clock = 0;")
    lines.append("      #0.5;")
    for index, chain in enumerate(sorted(chains)):
        count = len(chains[chain])
        bit = chain_ports[index]
        lines.append(f"      // chain {chain}: {count} flops on scan_in[{bit}] to scan_out[{bit}]")
        lines.append(f"      if (cycle >= {count - 1}) begin")
        lines.append(f"        checked++;")
        lines.append(f"        if (chain_out[{bit}] !== (stream[cycle - {count - 1}][{bit}] ^ 1'b{count & 1}))")
        lines.append(f"          miss($sformatf(\"chain {chain} out at cycle %0d is %b\", cycle, chain_out[{bit}]));")
        lines.append(f"      end")
        lines.append(f"      if ((cycle + 1) % LENGTH == 0 && cycle + 1 < CYCLES) begin")
        lines.append(f"        for (int k = 0; k < {count}; k++) begin")
        lines.append(f"          checked++;")
        lines.append(f"          if (state_{index}[k] !== (stream[cycle - k][{bit}] ^ ((k + 1) % 2)))")
        lines.append(f"            miss($sformatf(\"chain {chain} flop %0d holds %b after load %0d\", k, state_{index}[k], cycle / LENGTH));")
        lines.append(f"        end")
        lines.append(f"      end")
    lines.append("      #0.5;")
    lines.append("    end")
    lines.append("    if (errors == 0 && checked > 0)")
    lines.append("      $display(\"SCAN PASS %0d cycles, %0d bits compared\", CYCLES, checked);")
    lines.append("    else")
    lines.append("      $display(\"SCAN FAIL %0d wrong bits of %0d compared\", errors, checked);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(command, log, name, cwd=None):
    if shutil.which(command[0]) is None:
        raise CheckError(f"no {command[0]} on the path")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} timed out after {TIME_LIMIT} s (see {log})")
    if result.returncode != 0:
        raise CheckError(f"{name} exited with {result.returncode} (see {log})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("ulbf_beam", "ulbf_top"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", help="build folder of the level (default build/LEVEL)")
    parser.add_argument("--netlist", help="netlist of the level (default BUILD/final.v)")
    parser.add_argument("--chains", help="chain list of the level (default BUILD/scan_chains.txt)")
    parser.add_argument("--beam-netlist", default="build/ulbf_beam/final.v")
    parser.add_argument("--beam-chains", default="build/ulbf_beam/scan_chains.txt")
    parser.add_argument("--edit", help="bad-input edit applied to a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    build = arguments.build or os.path.join("build", arguments.level)
    netlist = arguments.netlist or os.path.join(build, "final.v")
    chain_file = arguments.chains or os.path.join(build, "scan_chains.txt")
    if not os.path.isfile(chain_file):
        raise CheckError(f"no chain list {chain_file}")
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    if os.path.getmtime(chain_file) > os.path.getmtime(netlist):
        print(f"note: {chain_file} is newer than {netlist}")

    chains, latches, partitions, excluded = read_chains(chain_file)
    netlists = [netlist]
    if arguments.level == "ulbf_top":
        if not partitions:
            raise CheckError(f"{chain_file} names no partition chain")
        if not os.path.isfile(arguments.beam_netlist):
            raise CheckError(f"no partition netlist {arguments.beam_netlist}")
        beam_chains = {}
        for bit, (partition_chain, instance) in sorted(partitions.items()):
            if bit in chains:
                raise CheckError(f"scan port {bit} has both a top chain and a partition chain")
            if instance not in beam_chains:
                beam_chains[instance] = read_chains(arguments.beam_chains, instance + ".")
                latches += beam_chains[instance][1]
            if partition_chain not in beam_chains[instance][0]:
                raise CheckError(f"{arguments.beam_chains} has no chain {partition_chain}")
            chains[bit] = beam_chains[instance][0][partition_chain]
        netlists.append(arguments.beam_netlist)
    elif partitions:
        raise CheckError(f"{chain_file} names partition chains, but {arguments.level} has none")

    if arguments.edit:
        netlists[0] = apply_edit(arguments.edit, netlist, chains, out)

    ports = module_ports(netlists[0], arguments.level)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise CheckError(f"{arguments.level} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise CheckError(f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")
    if sorted(chains) != list(range(width)):
        missing = sorted(set(range(width)) - set(chains))
        raise CheckError(f"the chain list does not use every scan port once (missing {missing})")
    chain_ports = sorted(chains)

    used, instances = cell_types(netlists)
    absent = [scope + name for cells in chains.values() for scope, name, _, _ in cells
              if name not in instances]
    absent += [scope + name for _, scope, name, _ in latches if name not in instances]
    absent += [scope + name for scope, name, _ in excluded if name not in instances]
    if absent:
        raise CheckError(f"{len(absent)} listed chain cells are not in the netlist, first {absent[0]}")
    behind = {}
    for partition_chain, instance in partitions.values():
        behind.setdefault(instance, []).append(partition_chain)
    top_text = open(netlists[0]).read()
    for instance, numbers in sorted(behind.items()):
        if not re.search(r"^\s*ulbf_beam\s+" + re.escape(instance) + r"\s*\(", top_text, re.M):
            raise CheckError(f"{netlist} has no partition {instance}")
        if sorted(numbers) != sorted(beam_chains[instance][0]):
            raise CheckError(f"the ports do not reach every chain of {instance} once")

    write_models(used, out)
    directions = cell_directions(os.path.join(out, "cells.v"))
    if arguments.level == "ulbf_top":
        for module, path in (("ulbf_beam", netlists[1]),
                             ("fakeram_256x64", "scripts/checks/fakeram_256x64.sv")):
            directions[module] = module_outputs(path, module)
    modules = [arguments.level, "ulbf_beam"]
    netlists = [scan_cone(path, modules[number], directions, out) for number, path in enumerate(netlists)]
    patterns = math.ceil(math.log2(max(len(cells) for cells in chains.values()) + 1)) + 1
    cycles = write_bench(out, arguments.level, ports, chain_ports, chains,
                         patterns, arguments.seed)

    for chain in sorted(chains):
        scope = chains[chain][0][0]
        where = f"  in {scope[:-1]}" if scope else ""
        print(f"chain {chain:3d}  flops {len(chains[chain]):5d}{where}")
    print(f"lockup latches {len(latches)}, registers outside the chains {len(excluded)}")
    for scope, name, cell in excluded:
        print(f"  outside the chains: {scope}{name} ({cell})")
    print(f"{patterns} load patterns, {cycles} shift cycles")

    sources = [os.path.join(out, "cells.v")] + [os.path.abspath(n) for n in netlists] + \
              [os.path.join(out, "scan_shift_tb.sv")]
    if arguments.level == "ulbf_top":
        sources.append(os.path.abspath("scripts/checks/fakeram_256x64.sv"))
    run(["iverilog", "-g2012", "-o", os.path.join(out, "scan.vvp"), "-s", "scan_shift_tb"] + sources,
        os.path.join(out, "build.log"), "iverilog")
    simulation = os.path.join(out, "sim.log")
    run(["vvp", "-n", os.path.join(out, "scan.vvp")], simulation, "vvp", cwd=out)

    text = open(simulation).read()
    for line in text.splitlines():
        if line.startswith("SCAN "):
            print(line)
    if "SCAN FAIL" in text or "SCAN PASS" not in text:
        raise CheckError(f"wrong or missing bits (see {simulation})")
    print(f"PASS scan_shift {arguments.level}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL scan_shift: {type(error).__name__}: {error}")
        sys.exit(1)
