#!/usr/bin/env python3
# ============================================================================
# reset_paths.py -- unsynchronized reset assertion paths in the top's RTL
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from collections import deque

TIME_LIMIT = 300
RESET_PORTS = ("rst_n", "s_axil_aresetn")
BLACK_BOXES = {"ulbf_beam": "partition pin", "fakeram_256x64": "SRAM pin"}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
X = 2

# AXI4 has a slave drop its valids at once when ARESETn is asserted, and the
# host that asserts it takes no handshake until it releases it. The port's
# own outputs may therefore follow the assertion of s_axil_aresetn.
OWN_OUTPUTS = {"s_axil_aresetn": "s_axil_"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Generic gates after techmap, with their ternary functions
def t_not(a):
    return X if a == X else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def t_xor(a, b):
    return X if X in (a, b) else a ^ b


def t_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else X


GATES = {
    "$_BUF_":    lambda p: p["A"],
    "$_NOT_":    lambda p: t_not(p["A"]),
    "$_AND_":    lambda p: t_and(p["A"], p["B"]),
    "$_NAND_":   lambda p: t_not(t_and(p["A"], p["B"])),
    "$_OR_":     lambda p: t_or(p["A"], p["B"]),
    "$_NOR_":    lambda p: t_not(t_or(p["A"], p["B"])),
    "$_XOR_":    lambda p: t_xor(p["A"], p["B"]),
    "$_XNOR_":   lambda p: t_not(t_xor(p["A"], p["B"])),
    "$_ANDNOT_": lambda p: t_and(p["A"], t_not(p["B"])),
    "$_ORNOT_":  lambda p: t_or(p["A"], t_not(p["B"])),
    "$_MUX_":    lambda p: t_mux(p["A"], p["B"], p["S"]),
    "$_NMUX_":   lambda p: t_not(t_mux(p["A"], p["B"], p["S"])),
    "$_AOI3_":   lambda p: t_not(t_or(t_and(p["A"], p["B"]), p["C"])),
    "$_OAI3_":   lambda p: t_not(t_and(t_or(p["A"], p["B"]), p["C"])),
    "$_AOI4_":   lambda p: t_not(t_or(t_and(p["A"], p["B"]), t_and(p["C"], p["D"]))),
    "$_OAI4_":   lambda p: t_not(t_and(t_or(p["A"], p["B"]), t_or(p["C"], p["D"]))),
}

# Generic registers: the letters of the type name give the polarity of each
# control pin and the reset value. Async pins act without a clock edge.
REGISTER_TYPES = [
    (re.compile(r"\$_DFF_([NP])_$"), "C"),
    (re.compile(r"\$_DFF_([NP])([NP])([01])_$"), "C R"),
    (re.compile(r"\$_DFFE_([NP])([NP])_$"), "C E"),
    (re.compile(r"\$_DFFE_([NP])([NP])([01])([NP])_$"), "C R V E"),
    (re.compile(r"\$_SDFF_([NP])([NP])([01])_$"), "C SR"),
    (re.compile(r"\$_SDFFE_([NP])([NP])([01])([NP])_$"), "C SR V E"),
    (re.compile(r"\$_SDFFCE_([NP])([NP])([01])([NP])_$"), "C SRE V E"),
    (re.compile(r"\$_DFFSR_([NP])([NP])([NP])_$"), "C S R"),
    (re.compile(r"\$_DFFSRE_([NP])([NP])([NP])([NP])_$"), "C S R E"),
    (re.compile(r"\$_ALDFF_([NP])([NP])_$"), "C L"),
    (re.compile(r"\$_ALDFFE_([NP])([NP])([NP])_$"), "C L E"),
    (re.compile(r"\$_DLATCH_([NP])_$"), "G"),
    (re.compile(r"\$_DLATCH_([NP])([NP])([01])_$"), "G R"),
    (re.compile(r"\$_DLATCHSR_([NP])([NP])([NP])_$"), "G S R"),
]


class Register:
    """One flop or latch bit: its pins, their roles and its output."""

    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.clock = None           # pin name, or None for a latch
        self.gate = None            # latch enable pin
        self.enable = None          # (pin, active level)
        self.sync_reset = None      # (pin, active level, value, only when enabled)
        self.async_pins = []        # (pin, active level, value) in priority order
        self.async_load = None      # (load pin, active level, data pin)
        self.data = "D"
        self.scan = None            # (select pin, scan data pin)
        self.output = "Q"
        self.inverted = False
        self.plain = False          # D to Q, nothing else


def generic_register(name, cell_type):
    for pattern, roles in REGISTER_TYPES:
        match = pattern.match(cell_type)
        if not match:
            continue
        levels = [1 if letter in "P1" else 0 for letter in match.groups()]
        register = Register(name, cell_type)
        roles = roles.split()
        first = roles[0]
        if first == "C":
            register.clock = "C"
        else:
            register.gate = ("E", levels[0])
        rest = roles[1:]
        values = levels[1:]
        if rest == []:
            register.plain = first == "C"
        elif rest == ["R"]:
            register.async_pins = [("R", values[0], values[1])]
        elif rest == ["E"]:
            register.enable = ("E", values[0])
        elif rest == ["R", "V", "E"]:
            register.async_pins = [("R", values[0], values[1])]
            register.enable = ("E", values[2])
        elif rest == ["SR"]:
            register.sync_reset = ("R", values[0], values[1], False)
        elif rest == ["SR", "V", "E"]:
            register.sync_reset = ("R", values[0], values[1], False)
            register.enable = ("E", values[2])
        elif rest == ["SRE", "V", "E"]:
            register.sync_reset = ("R", values[0], values[1], True)
            register.enable = ("E", values[2])
        elif rest == ["S", "R"]:
            register.async_pins = [("R", values[1], 0), ("S", values[0], 1)]
        elif rest == ["S", "R", "E"]:
            register.async_pins = [("R", values[1], 0), ("S", values[0], 1)]
            register.enable = ("E", values[2])
        elif rest == ["L"]:
            register.async_load = ("L", values[0], "AD")
        elif rest == ["L", "E"]:
            register.async_load = ("L", values[0], "AD")
            register.enable = ("E", values[1])
        return register
    return None


# Kit flops, latches and clock gates that RTL may instantiate. The async
# flop has only QN, so its reset pin gives QN = 1 and its set pin QN = 0.
def kit_register(name, cell_type):
    register = Register(name, cell_type)
    register.output = "QN"
    register.inverted = True
    if cell_type.startswith("DFFASRHQN"):
        register.clock = "CLK"
        register.async_pins = [("RESETN", 0, 0), ("SETN", 0, 1)]
    elif re.match(r"DFF[HL]QNx", cell_type):
        register.clock = "CLK"
        register.plain = True
    elif re.match(r"DFF[HL]Qx", cell_type):
        register.clock = "CLK"
        register.output = "Q"
        register.inverted = False
        register.plain = True
    elif re.match(r"SDF[HL]x", cell_type):
        register.clock = "CLK"
        register.scan = ("SE", "SI")
    elif re.match(r"D[HL]Lx", cell_type):
        register.gate = ("CLK", 1 if cell_type.startswith("DH") else 0)
        register.output = "Q"
        register.inverted = False
    else:
        return None
    return register


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', handle.read(), re.M))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def kit_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = {}
    for group in LIBERTY_GROUPS:
        found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*")))
        if len(found) != 1:
            raise CheckError(f"expected one {group} LVT SS Liberty file in {directory}, found {len(found)}")
        files[group] = found[0]
    sram = os.path.join(directory, "fakeram_256x64.lib")
    if not os.path.isfile(sram):
        raise CheckError(f"no SRAM Liberty {sram}")
    return files, sram


def synthesize(top, sources, out):
    if not shutil.which("yosys"):
        raise CheckError("no yosys on the path")
    liberty, sram = kit_liberty()
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing {source}")
    netlist = os.path.join(out, "reset_paths.json")
    black_boxes = " ".join(f"--blackboxed-module {module}" for module in BLACK_BOXES)

    # No pass that merges cells runs (opt_merge, opt_dff, opt), so every
    # register of the RTL stays a cell of its own and its reset stays in
    # its data logic.
    script = [f"read_liberty -lib {path}" for path in liberty.values()]
    script += [
        f"read_liberty -lib {sram}",
        f"read_slang -D SYNTHESIS --ignore-assertions --top {top} {black_boxes} " + " ".join(sources),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "techmap",
        "opt_clean",
        "stat",
        f"write_json {netlist}",
    ]
    script_path = os.path.join(out, "reset_paths.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(out, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {TIME_LIMIT} s")
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()[-1:] or ["no message"]
        raise CheckError(f"yosys failed ({message[0]}, log {log})")
    if not os.path.isfile(netlist):
        raise CheckError(f"yosys wrote no {netlist}")
    sequential = liberty_cells(liberty["SEQ"])
    if not sequential:
        raise CheckError(f"no cells read from {liberty['SEQ']}")
    return netlist, sequential


class Netlist:
    def __init__(self, path, top, sequential):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design.get("modules", {}):
            raise CheckError(f"{path} has no module {top}")
        modules = design["modules"]
        module = modules[top]
        kit = {name for name, body in modules.items()
               if body.get("attributes", {}).get("blackbox") and name not in BLACK_BOXES}

        self.names = {}
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.gates = {}
        self.registers = {}
        self.kit_logic = {}
        self.clock_gates = {}
        self.boxes = {}

        # Net names: the alias in the instance of the net's driver is shown,
        # else the one with the fewest hierarchy levels.
        self.aliases = {}
        self.scope_files = None
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1:
                    label = name
                else:
                    position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                    label = f"{name}[{position}]"
                self.aliases.setdefault(bit, []).append(label)

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs.setdefault(name, []).append(bit)
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name)
                elif port["direction"] == "output":
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append(("port", label))
                else:
                    raise CheckError(f"port {name} of {top} is {port['direction']}")

        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
        for name, cell in self.cells.items():
            cell_type = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions")
            if cell_type in GATES:
                self.gates[name] = cell_type
            elif cell_type.startswith("$_"):
                register = generic_register(name, cell_type)
                if register is None:
                    raise CheckError(f"cell {name} of type {cell_type} has no class")
                self.registers[name] = register
            elif cell_type in BLACK_BOXES:
                self.boxes[name] = cell_type
            elif cell_type in kit and cell_type in sequential:
                if cell_type.startswith("ICG"):
                    self.clock_gates[name] = cell_type
                else:
                    register = kit_register(name, cell_type)
                    if register is None:
                        raise CheckError(f"cell {name} of type {cell_type} has no class")
                    self.registers[name] = register
            elif cell_type in kit:
                self.kit_logic[name] = cell_type
            else:
                raise CheckError(f"cell {name} of type {cell_type} has no class")
            if not directions:
                raise CheckError(f"cell {name} of type {cell_type} has no pin directions")
            for pin, bits in connections.items():
                if pin not in directions:
                    raise CheckError(f"cell {name} pin {pin} has no direction")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            raise CheckError(f"net {bit} ({', '.join(self.aliases.get(bit, []))}) has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))

        for name, register in self.registers.items():
            pins = self.cells[name]["connections"]
            needed = [register.output, register.clock or register.gate[0]]
            if not register.async_load:
                needed.append(register.data)
            needed += [pin for pin, _, _ in register.async_pins]
            for pin in needed:
                if pin not in pins or len(pins[pin]) != 1:
                    raise CheckError(f"register {name} ({register.type}) has no single-bit pin {pin}")

    def name(self, bit):
        if self.scope_files is None:
            self.scope_files = self.vote_scope_files()
        if bit not in self.names:
            driver = self.driver.get(bit)
            home = source_file(self.cells[driver[0]]) if driver and driver[0] in self.cells else None
            ranked = sorted((self.scope_files.get(scope(label)) != home, label.count("."), len(label), label)
                            for label in self.aliases.get(bit, []))
            self.names[bit] = ranked[0][3] if ranked else f"net {bit}"
        return self.names[bit]

    # The RTL is read flat, so the file of each instance is taken from the
    # cells that drive its nets.
    def vote_scope_files(self):
        votes = {}
        for bit, labels in self.aliases.items():
            driver = self.driver.get(bit)
            if not driver or driver[0] not in self.gates and driver[0] not in self.registers:
                continue
            file = source_file(self.cells[driver[0]])
            for label in labels:
                if "." not in label:
                    continue
                counts = votes.setdefault(scope(label), {})
                counts[file] = counts.get(file, 0) + 1
        return {name: max(counts, key=counts.get) for name, counts in votes.items()}

    def pin(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    def register_output(self, name):
        return self.pin(name, self.registers[name].output)


def scope(label):
    return label.rsplit(".", 1)[0] if "." in label else ""


def source_file(item):
    return item.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]


def constant(bit):
    if bit == "0":
        return 0
    if bit == "1":
        return 1
    return X


# ----------------------------------------------------------------------------
# Registers that a reset clears
# ----------------------------------------------------------------------------

# Gates in an order in which every input is computed before it is read
def gate_order(netlist):
    combinational = list(netlist.gates) + list(netlist.kit_logic)
    waiting = {}
    ready = deque()
    for name in combinational:
        cell = netlist.cells[name]
        directions = cell["port_directions"]
        count = 0
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                continue
            for bit in bits:
                source = netlist.driver.get(bit, ("constant",)) if isinstance(bit, int) else ("constant",)
                if source[0] in netlist.gates or source[0] in netlist.kit_logic:
                    count += 1
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        cell = netlist.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                continue
            for bit in bits:
                for load in netlist.loads.get(bit, []):
                    if load[0] in waiting:
                        waiting[load[0]] -= 1
                        if waiting[load[0]] == 0:
                            ready.append(load[0])
    if len(order) != len(combinational):
        stuck = sorted(name for name, count in waiting.items() if count > 0)[:3]
        raise CheckError("combinational loop through " + ", ".join(stuck))
    return order


def kit_logic_value(cell_type, pins):
    if cell_type.startswith(("INV", "CKINV")):
        return {"Y": t_not(pins.get("A", X))}
    if cell_type.startswith(("BUF", "HB")):
        return {"Y": pins.get("A", X)}
    if cell_type.startswith("TIEHI"):
        return {"H": 1}
    if cell_type.startswith("TIELO"):
        return {"L": 0}
    return {}


def next_state(register, level, state):
    def active(pin, polarity):
        pin_value = level(pin)
        if pin_value == X:
            return X
        return 1 if pin_value == polarity else 0

    if register.gate:
        enable = active(*register.gate)
        normal = t_mux(state, level(register.data), enable)
    else:
        data = level(register.data)
        if register.scan:
            data = t_mux(data, level(register.scan[1]), level(register.scan[0]))
        if register.sync_reset:
            pin, polarity, reset_value, with_enable = register.sync_reset
            reset = active(pin, polarity)
            if with_enable and register.enable:
                data = t_mux(data, reset_value, reset)
                normal = t_mux(state, data, active(*register.enable))
            else:
                if register.enable:
                    data = t_mux(state, data, active(*register.enable))
                normal = t_mux(data, reset_value, reset)
        elif register.enable:
            normal = t_mux(state, data, active(*register.enable))
        else:
            normal = data
    if register.async_load:
        pin, polarity, data_pin = register.async_load
        normal = t_mux(normal, level(data_pin), active(pin, polarity))

    # The first asserted async pin wins, as in the order of async_pins
    result = normal
    for pin, polarity, forced in reversed(register.async_pins):
        result = t_mux(result, forced, active(pin, polarity))
    return result


def cleared_registers(netlist, order, asserted):
    """Registers with a known value while the reset port 'asserted' is held low."""
    values = {}
    for port, bits in netlist.inputs.items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if port == asserted:
                values[bit] = 0
            elif port in RESET_PORTS:
                values[bit] = 1
            else:
                values[bit] = X

    state = {name: X for name in netlist.registers}

    def read(bit):
        if isinstance(bit, int):
            return values.get(bit, X)
        return constant(bit)

    for _ in range(len(state) + 2):
        for name, register in netlist.registers.items():
            bit = netlist.register_output(name)
            values[bit] = t_not(state[name]) if register.inverted else state[name]
        for name in order:
            cell = netlist.cells[name]
            pins = {pin: read(bits[0]) for pin, bits in cell["connections"].items()
                    if cell["port_directions"][pin] != "output"}
            if name in netlist.gates:
                results = {"Y": GATES[netlist.gates[name]](pins)}
            else:
                results = kit_logic_value(netlist.kit_logic[name], pins)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    values[bits[0]] = results.get(pin, X)
        following = {}
        for name, register in netlist.registers.items():
            pins = netlist.cells[name]["connections"]
            following[name] = next_state(register, lambda pin: read(pins[pin][0]) if pin in pins else X,
                                         state[name])
        if following == state:
            return {name for name, known in state.items() if known != X}
        state = following
    raise CheckError(f"the reset state under {asserted} did not settle")


# ----------------------------------------------------------------------------
# Synchronizers and paths
# ----------------------------------------------------------------------------

def fan_in_ports(netlist, bit):
    ports = set()
    seen = set()
    queue = deque([bit])
    while queue:
        current = queue.popleft()
        if not isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if not source:
            continue
        if source[0] == "port":
            ports.add(source[1])
        elif source[0] in netlist.gates or source[0] in netlist.kit_logic:
            cell = netlist.cells[source[0]]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    queue.extend(bits)
    return ports


def synchronizers(netlist):
    found = []
    for name, register in sorted(netlist.registers.items()):
        asynchronous = [pin for pin, _, _ in register.async_pins]
        if register.async_load:
            asynchronous += [register.async_load[0], register.async_load[2]]
        resets = set()
        for pin in asynchronous:
            resets |= fan_in_ports(netlist, netlist.pin(name, pin)) & set(RESET_PORTS)
        if resets:
            found.append((name, tuple(sorted(resets))))
    return found


def plain_first_stage(netlist, name):
    """A register whose output feeds only the D pin of a plain register of its clock."""
    register = netlist.registers[name]
    if not register.plain:
        return False
    loads = netlist.loads.get(netlist.register_output(name), [])
    if len(loads) != 1 or loads[0][0] == "port":
        return False
    second, pin, _ = loads[0]
    if second not in netlist.registers:
        return False
    follower = netlist.registers[second]
    return (follower.plain and pin == follower.data
            and netlist.pin(second, follower.clock) == netlist.pin(name, register.clock))


def register_pin_role(register, pin):
    if pin in (register.clock, register.gate and register.gate[0]):
        return "clock"
    if pin in [async_pin for async_pin, _, _ in register.async_pins]:
        return "async"
    if register.async_load and pin in (register.async_load[0], register.async_load[2]):
        return "async"
    return "data"


def walk(netlist, start):
    """Every load reached from a bit through combinational cells, with a parent map."""
    parent = {start: None}
    queue = deque([start])
    endpoints = []
    while queue:
        bit = queue.popleft()
        for load in netlist.loads.get(bit, []):
            if load[0] == "port":
                endpoints.append((bit, "port", load[1]))
                continue
            cell, pin, index = load
            if cell in netlist.gates or cell in netlist.kit_logic:
                body = netlist.cells[cell]
                for output_pin, bits in body["connections"].items():
                    if body["port_directions"][output_pin] != "output":
                        continue
                    for output in bits:
                        if isinstance(output, int) and output not in parent:
                            parent[output] = bit
                            queue.append(output)
            else:
                endpoints.append((bit, cell, (pin, index)))
    return endpoints, parent


def path_text(netlist, parent, bit):
    names = []
    while bit is not None:
        label = netlist.name(bit)
        if not label.startswith("net ") and (not names or names[-1] != label):
            names.append(label)
        bit = parent[bit]
    return " > ".join(reversed(names))


def judge(netlist, cleared, source_resets, is_port, cell, pin):
    """The rule that allows an endpoint, or the kind of finding."""
    if cell == "port":
        own = [OWN_OUTPUTS.get(reset) for reset in source_resets]
        if not is_port and all(prefix and pin.startswith(prefix) for prefix in own):
            return "allowed", "port output on its own reset"
        return "listed", "top output"
    pin_name, index = pin
    if cell in netlist.registers:
        register = netlist.registers[cell]
        role = register_pin_role(register, pin_name)
        if role == "async":
            return "allowed", "async set or reset"
        if role == "clock":
            return "listed", "register clock"
        if pin_name == register.data and plain_first_stage(netlist, cell):
            return "allowed", "first synchronizer stage"
        if not is_port and all(cell in cleared[reset] for reset in source_resets):
            return "allowed", "register that the reset clears"
        return "listed", "register"
    if cell in netlist.clock_gates:
        return "listed", "clock gate clock" if pin_name == "CLK" else "clock gate enable"
    if cell in netlist.boxes:
        return "listed", BLACK_BOXES[netlist.boxes[cell]]
    raise CheckError(f"endpoint {cell}.{pin_name} has no class")


def endpoint_label(netlist, cell, pin):
    if cell == "port":
        return pin
    pin_name, index = pin
    if cell in netlist.registers:
        return netlist.name(netlist.register_output(cell))
    width = len(netlist.cells[cell]["connections"][pin_name])
    return f"{cell}.{pin_name}" + (f"[{index}]" if width > 1 else "")


def group_label(label):
    """Bits of one bus and pin share a line."""
    match = re.match(r"^(.*)\[(\d+)\](.*)$", label)
    if match:
        return match.group(1) + "[*]" + match.group(3), int(match.group(2))
    return label, None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def run(arguments):
    with open("design.json") as handle:
        design = json.load(handle)
    top = arguments.top or design["top"]
    sources = list(design["files"]) + arguments.extra
    if not sources:
        raise CheckError("design.json lists no RTL")
    os.makedirs(arguments.out, exist_ok=True)

    path, sequential = synthesize(top, sources, arguments.out)
    netlist = Netlist(path, top, sequential)
    for port in RESET_PORTS:
        if port not in netlist.inputs:
            raise CheckError(f"{top} has no input {port}")

    order = gate_order(netlist)
    cleared = {port: cleared_registers(netlist, order, port) for port in RESET_PORTS}

    found = synchronizers(netlist)
    for port in RESET_PORTS:
        if not any(port in resets for _, resets in found):
            raise CheckError(f"no register has an async set or reset driven from {port}")

    print(f"Design {top}: {len(netlist.registers)} registers, {len(netlist.gates) + len(netlist.kit_logic)} gates, "
          f"{len(netlist.clock_gates)} clock gates, {len(netlist.boxes)} black boxes")
    print()
    print(f"{'Synchronizer flop':44s} {'Clock':14s} {'Reset':16s} Output")
    for name, resets in found:
        register = netlist.registers[name]
        print(f"{name:44s} {netlist.name(netlist.pin(name, register.clock or register.gate[0])):14s} "
              f"{','.join(resets):16s} {netlist.name(netlist.register_output(name))}")
    print()
    print("Registers that the reset alone clears: " +
          ", ".join(f"{port} {len(cleared[port])} of {len(netlist.registers)}" for port in RESET_PORTS))
    print()

    # The ports themselves may reach only async pins
    starts = [(f"port {port}", (port,), True, bit) for port in RESET_PORTS for bit in netlist.inputs[port]
              if isinstance(bit, int)]
    starts += [(name, resets, False, netlist.register_output(name)) for name, resets in found]

    groups = {"allowed": {}, "listed": {}}
    for source, resets, is_port, bit in starts:
        endpoints, parent = walk(netlist, bit)
        for last, cell, pin in endpoints:
            verdict, rule = judge(netlist, cleared, resets, is_port, cell, pin)
            label, position = group_label(endpoint_label(netlist, cell, pin))
            entry = groups[verdict].setdefault((source, rule, label), {"bits": set(), "pins": set(), "path": None})
            if position is not None:
                entry["bits"].add(position)
            if cell in netlist.registers:
                entry["pins"].add(pin[0])
            if entry["path"] is None:
                entry["path"] = path_text(netlist, parent, last)

    print("Allowed endpoints")
    print_groups(groups["allowed"])
    print()
    findings = groups["listed"]
    if findings:
        print("Unsynchronized assertion paths")
        print_groups(findings)
        print()
        sources = len({source for source, _, _ in findings})
        print(f"FAIL reset_paths {top}: {len(findings)} unsynchronized assertion paths from {sources} sources")
        return 1
    print(f"PASS reset_paths {top}: no unsynchronized assertion path from {len(found)} synchronizer flops")
    return 0


def print_groups(groups):
    if not groups:
        print("  none")
        return
    print(f"  {'Source':40s} {'Endpoint kind':32s} {'Endpoint':40s} Path")
    for (source, rule, label), entry in sorted(groups.items()):
        bits = entry["bits"]
        if bits:
            label = label.replace("[*]", f"[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"[{min(bits)}]")
            if len(bits) > 1 and len(bits) != max(bits) - min(bits) + 1:
                label += f" ({len(bits)} bits)"
        if entry["pins"]:
            label += " " + ",".join(sorted(entry["pins"]))
        print(f"  {source:40s} {rule:32s} {label:40s} {entry['path']}")


def main():
    parser = argparse.ArgumentParser(description="reset assertion paths of the top's RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--extra", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        sys.exit(run(arguments))
    except CheckError as error:
        print(f"FAIL reset_paths: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
