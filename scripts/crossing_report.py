#!/usr/bin/env python3
# ============================================================================
# crossing_report.py -- clock-domain crossing report of both levels
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import textwrap
import tomllib
from dataclasses import dataclass, field

LEVELS = ("ulbf_beam", "ulbf_top")
CLOCKS = ("clk_fast", "clk_half", "clk_smp")
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")
PATH_CLASSES = ("top alone", "top to partition", "partition to top",
                "inside partition", "partition to partition")
CROSS_PAIRS = [(source, target) for source in CLOCKS for target in CLOCKS if source != target]
GENERATOR = "scripts/crossing_report.py"


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Crossings of the design
# ----------------------------------------------------------------------------

# A crossing names the registers on either side as regular expressions on
# the flat timing check's start and end pins, with the partition instance
# removed. pairs gives its ordered clock pairs in each level's flat log, and
# classes the path classes that it may take in the hierarchy's log. The RTL
# must hold every anchor, or the report stops. A crossing with detect lines
# is listed only where the RTL holds them.
@dataclass
class Crossing:
    key: str
    level: str
    name: str
    location: str
    clocks: str
    scheme: str
    kind: str = "timed"
    pairs: dict = field(default_factory=dict)
    classes: tuple = ()
    start: str = ""
    end: str = ""
    covers: list = field(default_factory=list)
    signoff: list = field(default_factory=list)
    anchors: list = field(default_factory=list)
    detect: list = field(default_factory=list)

    def claims(self, log_level, path):
        if (path.source, path.target) not in self.pairs.get(log_level, []):
            return False
        if log_level == "ulbf_top" and path.place not in self.classes:
            return False
        return (re.fullmatch(self.start, strip_partition(path.start)) is not None
                and re.fullmatch(self.end, strip_partition(path.end)) is not None)


TIMING = ("text", "sign-off timing (func)")
TIMING_BOTH = ("text", "sign-off timing (func and shift)")


def beam_bench(argument):
    return ("bench", "ulbf_beam", argument)


def top_bench(argument):
    return ("bench", "ulbf_top", argument)


def both(pairs):
    return {"ulbf_beam": list(pairs), "ulbf_top": list(pairs)}


PARTITION_CROSSINGS = [
    Crossing(
        "P1", "ulbf_beam", "Samples to the multipliers",
        "u_sample slot_data to the sample operands of u_mac",
        "clk_smp to clk_fast", "synchronous by ratio",
        pairs=both([("clk_smp", "clk_fast")]), classes=("inside partition",),
        start=r"slot_data\[\d+\]_reg/QN",
        end=r"u_mac\.g_multiplier\[\d+\]\.u_cmul\.sample\[\d+\]_reg/D",
        covers=[TIMING, beam_bench("case=beam_workload")],
        anchors=[("beam/ulbf_mac_array.sv", r"operand_sample\[m\] <= select_sample\[m\]")]),
    Crossing(
        "P2", "ulbf_beam", "Slot phase to clk_fast",
        "u_phase smp_toggle to fast_toggle",
        "clk_smp to clk_fast", "synchronous by ratio",
        pairs=both([("clk_smp", "clk_fast")]), classes=("inside partition",),
        start=r"u_phase\.smp_toggle_reg/QN", end=r"u_phase\.fast_toggle_reg/D",
        covers=[TIMING, beam_bench("case=beam_resets"), beam_bench("case=beam_resets,fast_reset_lag=1"),
                beam_bench("case=beam_resets,fast_reset_lag=3")],
        anchors=[("beam/ulbf_phase_track.sv", r"fast_toggle\s+<= smp_toggle")]),
    Crossing(
        "P3", "ulbf_beam", "Weights to the multipliers",
        "u_interp accumulator to the weight operands of u_mac",
        "clk_half to clk_fast", "synchronous by ratio",
        pairs=both([("clk_half", "clk_fast")]), classes=("inside partition",),
        start=r"u_interp\.accumulator\[\d+\]\[\d+\]_reg/QN",
        end=r"u_mac\.g_multiplier\[\d+\]\.u_cmul\.weight\[\d+\]_reg/D",
        covers=[TIMING, beam_bench("case=beam_ramps")],
        anchors=[("beam/ulbf_mac_array.sv", r"operand_weight\[m\] <= select_weight\[m\]")]),
    Crossing(
        "P4", "ulbf_beam", "Beam sum to the AGC",
        "u_mac beam_sum_i and beam_sum_q to the sum registers of u_agc.u_gain",
        "clk_fast to clk_half", "synchronous by ratio",
        pairs=both([("clk_fast", "clk_half")]), classes=("inside partition",),
        start=r"beam_sum_[iq]\[\d+\]_reg/QN", end=r"u_agc\.u_gain\.sum_[iq]\[\d+\]_reg/D",
        covers=[TIMING, beam_bench("case=beam_agc")],
        anchors=[("beam/ulbf_mac_array.sv", r"beam_sum_i <= sum_i \+ carry_i")]),
    Crossing(
        "P5", "ulbf_beam", "Slot phase to clk_half",
        "u_phase smp_toggle to half_toggle",
        "clk_smp to clk_half", "synchronous by ratio",
        pairs=both([("clk_smp", "clk_half")]), classes=("inside partition",),
        start=r"u_phase\.smp_toggle_reg/QN", end=r"u_phase\.half_toggle_reg/D",
        covers=[TIMING, beam_bench("case=beam_resets"), beam_bench("case=beam_resets,fast_reset_lag=1"),
                beam_bench("case=beam_resets,fast_reset_lag=3")],
        anchors=[("beam/ulbf_phase_track.sv", r"half_toggle\s+<= smp_toggle")]),
    Crossing(
        "P6", "ulbf_beam", "Markers to clk_half",
        "u_sample slot_guard to u_interp, u_markers agc_active and agc_start to u_agc.u_loop",
        "clk_smp to clk_half", "synchronous by ratio",
        pairs=both([("clk_smp", "clk_half")]), classes=("inside partition",),
        start=r"(slot_guard|agc_active|agc_start)_reg/QN",
        end=r"(u_interp\.guard|u_agc\.u_loop\.active|u_agc\.u_loop\.start)_reg/D",
        covers=[TIMING, beam_bench("case=beam_ramps"), beam_bench("case=beam_agc")],
        anchors=[("beam/ulbf_beam.sv", r"\.slot_guard\s+\(slot_guard\)"),
                 ("beam/ulbf_agc.sv", r"\.slot_active\s+\(slot_active\)")]),
    Crossing(
        "P7", "ulbf_beam", "Ramp start to the marker pipe",
        "u_interp ramp_start to u_markers start[0]",
        "clk_half to clk_smp", "synchronous by ratio",
        pairs=both([("clk_half", "clk_smp")]), classes=("inside partition",),
        start=r"ramp_start_reg/QN", end=r"u_markers\.start\[0\]_reg/D",
        covers=[TIMING, beam_bench("case=beam_ramps"), beam_bench("case=beam_agc")],
        anchors=[("beam/ulbf_marker_pipe.sv", r"start\[0\]\s+<= ramp_start")]),
    Crossing(
        "P8", "ulbf_beam", "Beam sample to the output register",
        "u_agc beam_i and beam_q to u_out data",
        "clk_half to clk_smp", "synchronous by ratio",
        pairs=both([("clk_half", "clk_smp")]), classes=("inside partition",),
        start=r"beam_[iq]\[\d+\]_reg/QN", end=r"u_out\.data\[\d+\]_reg/D",
        covers=[TIMING, beam_bench("case=beam_workload")],
        anchors=[("beam/ulbf_out_reg.sv", r"data <= \{beam_q, beam_i\}")]),
    Crossing(
        "P9", "ulbf_beam", "Clock enable and resets",
        "run, rst_fast_n, rst_half_n and rst_smp_n (the top's run and reset registers) "
        "to the enables of the three u_clocks gates",
        "each to the other two clocks", "synchronous by ratio",
        pairs=both(CROSS_PAIRS), classes=("top to partition",),
        start=r"(run|rst_fast_n|rst_half_n|rst_smp_n)(_reg/QN)?",
        end=r"u_clocks\.u_gate_(fast|half|smp)\.u_icg/ENA",
        covers=[TIMING, beam_bench("case=beam_resets"), top_bench("test=reset_design")],
        anchors=[("beam/ulbf_beam_clocks.sv", r"enable = run \| ~rst_fast_n \| ~rst_half_n \| ~rst_smp_n")]),
    Crossing(
        "P10", "ulbf_beam", "Scan hops",
        "lockup latches of chain 1, and scan_in and scan_out timed against clk_fast",
        "clk_fast, clk_smp and clk_half in chain order", "lockup latch (shift)",
        pairs={"ulbf_beam": [("clk_fast", "clk_smp"), ("clk_smp", "clk_half"),
                             ("clk_fast", "clk_half"), ("clk_half", "clk_fast")],
               "ulbf_top": [("clk_fast", "clk_smp"), ("clk_smp", "clk_half"), ("clk_half", "clk_fast")]},
        classes=("inside partition", "partition to top"),
        start=r".+", end=r".+/SI|scan_out\[\d+\]",
        covers=[TIMING_BOTH, ("check", "check-scan-beam"), ("check", "check-scan-top")]),
    Crossing(
        "P11", "ulbf_beam", "Beam port gate",
        "rst_fast_n into u_out fast_released, then fast_released and rst_half_n gating out_valid, "
        "out_first and out_data up to the top's collector",
        "clk_fast to clk_half, clk_half to clk_smp", "synchronous by ratio",
        pairs=both([("clk_fast", "clk_half"), ("clk_half", "clk_smp")]),
        classes=("top to partition", "partition to top", "top alone"),
        start=r"(rst_fast_n|rst_half_n)(_reg/QN)?|u_out\.fast_released_reg/QN",
        end=r"u_out\.fast_released_reg/D|out_(valid|first|data\[\d+\])"
            r"|u_collector\.(tvalid_reg|tuser_reg|tdata_reg\[\d+\])_reg/D",
        covers=[TIMING, beam_bench("case=beam_resets"), top_bench("test=reset_design")],
        detect=[("beam/ulbf_out_reg.sv", r"fast_released <= rst_fast_n")]),
]

TOP_CROSSINGS = [
    Crossing(
        "T1", "ulbf_top", "Domain reset release",
        "u_reset_seq release_domains to the rst_half_n and rst_smp_n registers",
        "clk_fast to clk_half and clk_smp", "synchronous by ratio",
        pairs={"ulbf_top": [("clk_fast", "clk_half"), ("clk_fast", "clk_smp")]}, classes=("top alone",),
        start=r"u_reset_seq\.release_domains_reg/QN", end=r"rst_(half|smp)_n_reg/D",
        covers=[TIMING, top_bench("test=divider"), top_bench("test=reset_design")],
        anchors=[("top/ulbf_reset_seq.sv", r"rst_smp_n <= release_domains")]),
    Crossing(
        "T2", "ulbf_top", "Sysref error flag",
        "u_sysref_align error to the STATUS read data, and its clear back from u_regfile",
        "clk_fast (root) to clk_half and back", "synchronous by ratio",
        pairs={"ulbf_top": [("clk_fast", "clk_half"), ("clk_half", "clk_fast")]}, classes=("top alone",),
        start=r"sysref_error(_clear)?_reg/QN", end=r"(s_axil_rdata\[\d+\]|sysref_error)_reg/D",
        covers=[TIMING, top_bench("test=sysref")],
        anchors=[("top/ulbf_sysref_align.sv", r"else if \(error_clear && clear_edge")]),
    Crossing(
        "T3", "ulbf_top", "Guard strobe to the load",
        "u_input_reg strobes and u_sequencer gap_ok, slot_toggle and symbol_index to the schedule "
        "read, the bank swap and the overrun flag",
        "clk_smp to clk_half", "synchronous by ratio",
        pairs={"ulbf_top": [("clk_smp", "clk_half")]}, classes=("top alone",),
        start=r"((guard_strobe|frame_strobe|smp_first|symbol_index\[\d+\])_reg"
              r"|u_sequencer\.(gap_ok|slot_toggle|guard_gap\[\d+\])_reg)/QN",
        end=r"((schedule_read|schedule_address\[\d+\]|active_bank)_reg"
            r"|u_sequencer\.slot_toggle_seen_reg|u_regfile\.(overrun_flag|swap_pending)_reg)/D",
        covers=[TIMING, top_bench("test=conflict"), top_bench("case=ramp16+ramp256_agc+backtoback+schedule+agc_hold+downlink_valid+guard_noise")],
        anchors=[("top/ulbf_sequencer.sv", r"assign guard_start\s+= mid_slot & guard_strobe & gap_ok")]),
    Crossing(
        "T4", "ulbf_top", "Symbol index read",
        "u_sequencer symbol_index to the SYMBOL read data",
        "clk_smp to clk_half", "synchronous by ratio",
        pairs={"ulbf_top": [("clk_smp", "clk_half")]}, classes=("top alone",),
        start=r"symbol_index\[\d+\]_reg/QN", end=r"s_axil_rdata\[\d+\]_reg/D",
        covers=[TIMING, top_bench("test=host")],
        anchors=[("top/ulbf_regfile.sv", r"register_data = \{24'd0, symbol_index\}")]),
    Crossing(
        "T5", "ulbf_top", "Settings shadow",
        "u_run_ctrl run to the cfg_guard_log2, cfg_agc_target and cfg_agc_shift shadows",
        "clk_smp to clk_half", "synchronous by ratio",
        pairs={"ulbf_top": [("clk_smp", "clk_half")]}, classes=("top alone",),
        start=r"run_reg/QN", end=r"cfg_(guard_log2|agc_target|agc_shift)\[\d+\]_reg/D",
        covers=[TIMING],
        anchors=[("top/ulbf_run_ctrl.sv", r"end else if \(!run\) begin")]),
    Crossing(
        "T6", "ulbf_top", "Constant gain bits",
        "stat_agc_gain[15:12] of u_beam0 to u_beam3 to the AGC_GAIN read data",
        "none (tied to 0 in the partition)", "static", kind="constant",
        covers=[],
        signoff=[(r"u_beam\d+\.stat_agc_gain\[1[2-5]\]", r"s_axil_rdata\[\d+\]_reg")],
        anchors=[("beam/ulbf_beam.sv", r"assign stat_agc_gain = \{4'b0, gain\}")]),
    Crossing(
        "T7", "ulbf_top", "Scan hops",
        "lockup latches of chains 17 and 19, and scan_out timed against clk_fast",
        "clk_smp, clk_fast (root), clk_half and clk_fast in chain order", "lockup latch (shift)",
        pairs={"ulbf_top": [("clk_smp", "clk_fast"), ("clk_fast", "clk_half"), ("clk_half", "clk_fast")]},
        classes=("top alone",),
        start=r".+", end=r".+/SI|scan_out\[\d+\]",
        covers=[TIMING_BOTH, ("check", "check-scan-top")]),
    Crossing(
        "T8", "ulbf_top", "Phase reference",
        "sysref to u_sysref_align sysref_sample",
        "clk_fast", "synchronous input (port budget)",
        pairs={"ulbf_top": [("clk_fast", "clk_fast")]}, classes=("top alone",),
        start=r"sysref", end=r"u_sysref_align\.sysref_sample_reg/D",
        covers=[TIMING, top_bench("test=divider"), top_bench("test=sysref")],
        anchors=[("top/ulbf_sysref_align.sv", r"sysref_sample <= sysref")]),
]

CHECK_LOGS = {
    "check-scan-beam": "scan_shift_beam.log",
    "check-scan-top": "scan_shift_top.log",
    "check-reset-x": "reset_xcheck.log",
}

SYNC_CLOCKS = {
    "clk_root": "clk_fast (root)",
    "clk_fast_gated": "clk_fast",
    "clk_half": "clk_half",
    "clk_smp": "clk_smp",
}

SYNC_BENCH = {
    "rst_n": ["test=reset_design", "test=reset_both"],
    "s_axil_aresetn": ["test=reset_host", "test=reset_both"],
}

# Register stage that takes a synchronizer's level for its data uses, as
# the file and the assignment that the RTL must hold
SYNC_STAGES = {
    "u_sync_root_rst": ("top/ulbf_reset_seq.sv", "u_reset_seq divider_rst_n",
                        r"divider_rst_n <= root_rst_n \| root_port_rst_n"),
    "u_sync_root_port_rst": ("top/ulbf_reset_seq.sv", "u_reset_seq divider_rst_n",
                             r"divider_rst_n <= root_rst_n \| root_port_rst_n"),
    "u_sync_half_rst": ("top/ulbf_reset_seq.sv", "u_reset_seq half_rst_n_sync",
                        r"half_rst_n_sync <= half_rst_n_async"),
    "u_sync_smp_rst": ("top/ulbf_reset_seq.sv", "u_reset_seq smp_rst_n_sync",
                       r"smp_rst_n_sync <= smp_rst_n_async"),
    "u_axil_port.u_sync_design_rst": ("top/ulbf_axil_port.sv", "u_axil_port design_rst_n",
                                      r"design_rst_n <= design_rst_n_async"),
}


def strip_partition(name):
    return re.sub(r"^u_beam\d+/", "", name)


# ----------------------------------------------------------------------------
# Reset synchronizers from the RTL
# ----------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*(\..*?)\);",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_modules(rtl_dir):
    modules = {}
    for folder, _, names in sorted(os.walk(rtl_dir)):
        for name in sorted(names):
            if not name.endswith(".sv"):
                continue
            path = os.path.join(folder, name)
            text = read_text(path)
            match = re.search(r"^module\s+(\w+)", text, re.M)
            if not match:
                raise ReportError(f"{path}: no module")
            instances = [(cell, instance, dict(CONNECTION.findall(body)))
                         for cell, instance, body in INSTANCE.findall(text)]
            modules[match.group(1)] = (path, instances)
    return modules


# Every instance of the synchronizer wrapper under the top, with its clock
# and reset traced up to the top's nets
def find_synchronizers(modules, module, prefix, nets, found):
    path, instances = modules[module]
    for cell, instance, connections in instances:
        name = prefix + instance
        if cell == "ulbf_reset_sync":
            if set(connections) != {"clk", "async_rst_n", "sync_rst_n"}:
                raise ReportError(f"{path}: cannot read the ports of {instance}")
            found.append((name, path, nets.get(connections["clk"], connections["clk"]),
                          nets.get(connections["async_rst_n"], connections["async_rst_n"]),
                          connections["sync_rst_n"]))
        elif cell in modules:
            child = {port: nets.get(net, net) for port, net in connections.items()}
            find_synchronizers(modules, cell, name + ".", child, found)


def synchronizer_crossings(rtl_dir):
    modules = read_modules(rtl_dir)
    if "ulbf_top" not in modules or "ulbf_reset_sync" not in modules:
        raise ReportError(f"{rtl_dir}: no ulbf_top or no ulbf_reset_sync")
    found = []
    find_synchronizers(modules, "ulbf_top", "", {}, found)
    if not found:
        raise ReportError(f"{rtl_dir}: no ulbf_reset_sync instance under ulbf_top")

    crossings = []
    for number, (instance, path, clock_net, source, output) in enumerate(found, start=1):
        clock = SYNC_CLOCKS.get(clock_net)
        if clock is None:
            raise ReportError(f"{path}: {instance} is clocked by {clock_net}, which the report does not know")
        if source not in SYNC_BENCH:
            raise ReportError(f"{path}: {instance} takes {source}, which is no asynchronous reset port")
        covers = [("entry",), ("recovery",)] + [top_bench(argument) for argument in SYNC_BENCH[source]]
        covers.append(("check", "check-reset-x"))
        location = f"{instance} (u_stage1, u_stage2), output {output}"
        anchors = []
        if instance in SYNC_STAGES:
            stage_file, stage, pattern = SYNC_STAGES[instance]
            location += f", register stage {stage} for the data uses"
            anchors.append((stage_file, pattern))
        crossings.append(Crossing(
            f"S{number}", "ulbf_top", f"Reset synchronizer {instance.split('.')[-1]}",
            location,
            f"{source} to {clock}", "two-stage synchronizer (reset)", kind="asynchronous",
            covers=covers, anchors=anchors,
            signoff=[(re.escape(source), re.escape(instance) + r"\.u_stage[12]")]))
    return crossings


def present(crossing, rtl_dir):
    return all(re.search(pattern, read_text(os.path.join(rtl_dir, path))) for path, pattern in crossing.detect)


def check_anchors(crossings, rtl_dir):
    for crossing in crossings:
        for path, pattern in crossing.anchors:
            if not re.search(pattern, read_text(os.path.join(rtl_dir, path))):
                raise ReportError(f"{os.path.join(rtl_dir, path)}: {crossing.key} ({crossing.name}) expects "
                                  f"/{pattern}/, which the RTL no longer has")


# ----------------------------------------------------------------------------
# Flat timing logs
# ----------------------------------------------------------------------------

@dataclass
class Path:
    slack: float
    launch: str
    capture: str
    place: str
    start: str
    end: str
    source: str = ""
    target: str = ""


@dataclass
class FlatLog:
    path: str
    level: str
    rows: dict = field(default_factory=dict)
    blocks: dict = field(default_factory=dict)
    verdict: str = ""
    held_gates: list = field(default_factory=list)
    unconstrained: list = field(default_factory=list)
    corner_verdicts: list = field(default_factory=list)


NUMBER = r"-?\d+\.\d"
ROW_LINE = re.compile(rf"^(SS|FF)\s+(clk_\w+)\s+(clk_\w+)\s+({NUMBER}|-)\s+({NUMBER}|-)\s+"
                      r"(PASS|FAIL|FAIL untimed|no paths)$")
BLOCK_LINE = re.compile(r"^worst (setup|hold) paths (clk_\w+) to (clk_\w+) at (SS|FF) \(.*\)$")
PATH_LINE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER}|-)\s+({NUMBER}|-)\s+("
                       + "|".join(PATH_CLASSES) + r")\s+(\S+) -> (\S+)$")
TABLE_HEADER = re.compile(r"^corner\s+from\s+to\s+setup \(ps\)\s+hold \(ps\)\s+result$")
VERDICT_LINE = re.compile(r"^(PASS|FAIL) flat_timing(?: (\w+))?(?: at ([A-Z, ]+?))?(?:: (.*))?$")
QUIET_LINES = [
    re.compile(r"^Warning \d+: .*$"),
    re.compile(r"^(SS|FF)\s+\d+ drivers without parasitics: \d+ with no load, \d+ unexplained, \d+ partial$"),
    re.compile(r"^\s+no parasitics: \S+$"),
    re.compile(r"^\s+unconstrained: \S+$"),
    re.compile(r"^child process exited abnormally$"),
]
EDITED_LINES = [
    re.compile(r"^constraints added from \S+$"),
    re.compile(r"^partition parasitics edited by \S+$"),
]


# The check writes one section for each corner session, each with its pair
# table and verdict, and then a verdict of its own for the level. A log of
# one session holding both corners is read as well.
def read_flat_log(path, level, path_limit):
    log = FlatLog(path, level)
    lines = read_text(path).splitlines()
    tables = 0
    in_table = False
    block = None
    verdicts = []
    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        if not line.strip():
            block = None
            in_table = False
            continue
        if any(pattern.match(line) for pattern in QUIET_LINES):
            continue
        if any(pattern.match(line) for pattern in EDITED_LINES):
            raise ReportError(f"{where}: the check ran on an edited input ({line.strip()})")
        match = re.match(r"^clock gate held open: (\S+) at 1, timed as rising$", line)
        if match:
            if match.group(1) not in log.held_gates:
                log.held_gates.append(match.group(1))
            continue
        if TABLE_HEADER.match(line):
            tables += 1
            in_table = True
            continue
        match = ROW_LINE.match(line)
        if match:
            if not in_table:
                raise ReportError(f"{where}: a pair row outside a pair table")
            corner, source, target, setup, hold, result = match.groups()
            key = (corner, source, target)
            if key in log.rows:
                raise ReportError(f"{where}: a second row for {source} to {target} at {corner}")
            log.rows[key] = {
                "setup": None if setup == "-" else float(setup),
                "hold": None if hold == "-" else float(hold),
                "result": result,
            }
            continue
        match = BLOCK_LINE.match(line)
        if match:
            side, source, target, corner = match.groups()
            key = (corner, source, target, side)
            if key in log.blocks:
                raise ReportError(f"{where}: a second path list for {source} to {target} at {corner}")
            block = log.blocks[key] = []
            continue
        match = PATH_LINE.match(line)
        if match:
            if block is None:
                raise ReportError(f"{where}: a path line outside a path list")
            slack, launch, capture, place, start, end = match.groups()
            block.append(Path(float(slack), launch, capture, place, start, end))
            continue
        if re.match(r"^unconstrained endpoints: \d+, of them \d+ not held gate enables$", line):
            log.unconstrained.append(line.strip())
            continue
        match = VERDICT_LINE.match(line)
        if match:
            verdicts.append(match)
            continue
        raise ReportError(f"{where}: cannot parse: {line.strip()}")

    name = os.path.basename(path)
    if not verdicts:
        raise ReportError(f"{name}: no verdict line, so the check did not finish")
    last = verdicts[-1]
    log.verdict = last.group(0)
    if not tables:
        ended = "; ".join(verdict.group(0) for verdict in verdicts)
        raise ReportError(f"{name}: no pair table (the check ended with: {ended})")
    if last.group(2) != level or last.group(3):
        raise ReportError(f"{name}: the last line is not the verdict of {level} ({log.verdict})")
    log.corner_verdicts = [verdict.group(0) for verdict in verdicts[:-1]]
    if len(log.unconstrained) != tables:
        raise ReportError(f"{name}: {tables} pair tables but {len(log.unconstrained)} "
                          "unconstrained-endpoint lines")

    for corner in CORNERS:
        for source in CLOCKS:
            for target in CLOCKS:
                if (corner, source, target) not in log.rows:
                    raise ReportError(f"{name}: the pair tables have no row for {source} to {target} at {corner}")

    for (corner, source, target), row in log.rows.items():
        for side in SIDES:
            worst = row[side]
            key = (corner, source, target, side)
            if worst is not None and worst < 0:
                paths = log.blocks.get(key)
                if not paths:
                    raise ReportError(f"{name}: {source} to {target} misses {side} at {corner} "
                                      "but no paths are listed for it")
                if len(paths) > path_limit:
                    raise ReportError(f"{name}: {len(paths)} {side} paths listed for {source} to {target} "
                                      f"at {corner}, more than the limit of {path_limit}")
                if abs(min(path.slack for path in paths) - worst) > 0.051:
                    raise ReportError(f"{name}: the worst listed {side} path of {source} to {target} at "
                                      f"{corner} is not the pair's worst slack {worst}")
                for path in paths:
                    path.source, path.target = source, target
            elif key in log.blocks:
                raise ReportError(f"{name}: paths listed for {source} to {target} at {corner} ({side}), "
                                  "which the pair table does not miss")
    return log


# Every listed path between two clocks must belong to exactly one crossing,
# so that a crossing missing from the list cannot drop out of the report.
def attribute_paths(log, crossings):
    for (corner, source, target, side), paths in log.blocks.items():
        if source == target:
            continue
        for path in paths:
            owners = [crossing.key for crossing in crossings if crossing.claims(log.level, path)]
            if len(owners) != 1:
                problem = "matches no crossing of the report" if not owners else \
                    f"matches several crossings ({', '.join(owners)})"
                raise ReportError(f"{os.path.basename(log.path)}: {side} path {path.start} -> {path.end} "
                                  f"({path.place}, {source} to {target} at {corner}) {problem}")


# ----------------------------------------------------------------------------
# Worst slack of a crossing
# ----------------------------------------------------------------------------

# A figure is exact where the check listed a path of the crossing. Otherwise
# it is a bound: the pair's worst slack, or for a failing pair the last
# listed path, or 0 where the list holds every failing path.
def pair_figure(log, crossing, source, target, corner, side, path_limit):
    row = log.rows[(corner, source, target)]
    if row["result"] == "FAIL untimed":
        return ("untimed", None)
    if row["result"] == "no paths":
        return ("no path", None)
    worst = row[side]
    if worst is None:
        return ("no path", None)
    if worst >= 0:
        return ("bound", worst)
    paths = log.blocks[(corner, source, target, side)]
    matched = [path.slack for path in paths if crossing.claims(log.level, path)]
    if matched:
        return ("exact", min(matched))
    if len(paths) < path_limit:
        return ("bound", 0.0)
    return ("bound", paths[-1].slack)


def crossing_figure(log, crossing, corner, side, path_limit):
    figures = [pair_figure(log, crossing, source, target, corner, side, path_limit)
               for source, target in crossing.pairs[log.level]]
    if any(kind == "untimed" for kind, _ in figures):
        return ("untimed", None)
    valued = [(kind, value) for kind, value in figures if value is not None]
    if not valued:
        return ("no path", None)
    lowest = min(value for _, value in valued)
    exact = [value for kind, value in valued if kind == "exact"]
    if exact and min(exact) == lowest:
        return ("exact", lowest)
    return ("bound", lowest)


def figure_text(figure):
    kind, value = figure
    if value is None:
        return kind
    if kind == "exact":
        return f"{value:.1f}"
    return f"≥ {value:.1f}"


def crossing_result(figures):
    kinds = [kind for kind, _ in figures]
    if "untimed" in kinds:
        return "untimed"
    if any(kind == "exact" and value < 0 for kind, value in figures):
        return "missed"
    if any(kind == "bound" and value < 0 for kind, value in figures):
        return "open"
    if all(kind == "no path" for kind in kinds):
        return "no path"
    return "met"


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------

@dataclass
class Signoff:
    level: str
    report: dict
    rows: list
    entries: dict


def read_signoff(level, folder, config_path):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{report_path}: cannot parse ({error})")
    if report.get("name") != level:
        raise ReportError(f"{report_path}: the report is of {report.get('name')}, not {level}")
    for key in ("verdict", "checks", "not_run"):
        if key not in report:
            raise ReportError(f"{report_path}: no '{key}'")
    for check in ("crossings", "constrained", "slack", "bench"):
        if check in report["not_run"] or check not in report["checks"]:
            raise ReportError(f"{report_path}: sign-off's {check} check did not run")
        if "status" not in report["checks"][check] or "items" not in report["checks"][check]:
            raise ReportError(f"{report_path}: the {check} check has no status or items")
    crossing_count = report["checks"]["crossings"].get("figures", {}).get("crossings", {}).get("value")
    if crossing_count is None:
        raise ReportError(f"{report_path}: the crossings check gives no crossing count")

    table_path = os.path.join(folder, "crossings", "crossings.tsv")
    with open_checked(table_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["mode", "from", "clock", "to", "clock", "entry"]:
            raise ReportError(f"{table_path}: unexpected header {header}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 6 or not all(fields):
                raise ReportError(f"{table_path}:{number}: cannot parse: {' '.join(fields)}")
            rows.append(dict(zip(("mode", "source", "source_clock", "target", "target_clock", "entry"), fields)))
    if len(rows) != crossing_count:
        raise ReportError(f"{table_path}: {len(rows)} crossings listed, while {report_path} counts {crossing_count}")

    try:
        config = tomllib.loads(read_text(config_path))
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{config_path}: cannot parse ({error})")
    entries = {}
    for entry in config.get("crossing", []):
        for key in ("scheme", "from", "reason"):
            if key not in entry:
                raise ReportError(f"{config_path}: a [[crossing]] entry without '{key}'")
        entries[f"{entry['scheme']}/{entry['from'][0]}"] = entry
    for row in rows:
        if row["entry"] not in entries:
            raise ReportError(f"{table_path}: entry {row['entry']} is not in {config_path}")
    return Signoff(level, report, rows, entries)


def open_checked(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    return open(path, encoding="utf-8", newline="")


def match_signoff_rows(signoff, crossings):
    owners = {index: [] for index in range(len(signoff.rows))}
    for crossing in crossings:
        found = 0
        for index, row in enumerate(signoff.rows):
            for source, target in crossing.signoff:
                if re.fullmatch(source, row["source"]) and re.fullmatch(target, row["target"]):
                    owners[index].append(crossing)
                    found += 1
                    break
        if crossing.signoff and not found:
            raise ReportError(f"sign-off lists no crossing of {crossing.key} ({crossing.name}) at {signoff.level}")
    for index, crossing_list in owners.items():
        row = signoff.rows[index]
        if len(crossing_list) != 1:
            raise ReportError(f"sign-off's crossing {row['source']} -> {row['target']} at {signoff.level} "
                              f"matches {len(crossing_list)} crossings of the report")
    matched = {}
    for index, crossing_list in owners.items():
        matched.setdefault(crossing_list[0].key, []).append(signoff.rows[index])
    return matched


def bench_status(signoff, argument):
    for item in signoff.report["checks"]["bench"]["items"]:
        if item.get("name") == f"run/{argument}":
            return item.get("status", "?")
    raise ReportError(f"sign-off's bench at {signoff.level} has no run {argument}")


def check_status(log_dir, target):
    path = os.path.join(log_dir, CHECK_LOGS[target])
    lines = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    if not lines or not re.match(r"^(PASS|FAIL) ", lines[-1]):
        raise ReportError(f"{path}: no verdict line, so {target} did not finish")
    return lines[-1].split()[0]


def recovery_items(signoff):
    return [item for item in signoff.report["checks"]["slack"]["items"]
            if item.get("name", "").startswith("recovery/")]


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(headers, rows, limits):
    wrapped = []
    for row in [headers] + rows:
        cells = []
        for column, text in enumerate(row):
            text = str(text)
            if column == 0 or len(text) <= limits[column]:
                cells.append([text])
            else:
                cells.append(textwrap.wrap(text, limits[column], break_long_words=False,
                                           break_on_hyphens=False))
        wrapped.append(cells)
    widths = [max(len(line) for row in wrapped for line in row[column]) for column in range(len(headers))]
    border = "  ".join("=" * width for width in widths)
    lines = [border]
    for index, row in enumerate(wrapped):
        height = max(len(cell) for cell in row)
        for line_number in range(height):
            parts = []
            for column, cell in enumerate(row):
                text = cell[line_number] if line_number < len(cell) else ""
                parts.append(text.ljust(widths[column]))
            lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(border)
    lines.append(border)
    return "\n".join(lines)


def heading(text, rule):
    return f"{text}\n{rule * len(text)}"


def paragraph(text):
    return textwrap.fill(text, 76, break_long_words=False, break_on_hyphens=False)


def bullet(text):
    return textwrap.fill(text, 76, initial_indent="- ", subsequent_indent="  ",
                         break_long_words=False, break_on_hyphens=False)


def entry_text(crossing, signoff, matched):
    rows = matched.get(crossing.key, [])
    entry = rows[0]["entry"]
    total = sum(1 for row in signoff[crossing.level].rows if row["entry"] == entry)
    return f"crossing entry {entry} ({len(rows)} of its {total} crossings)"


def cover_text(crossing, signoff, matched, log_dir):
    parts = []
    benches = {}
    for cover in crossing.covers:
        if cover[0] == "text":
            parts.append(cover[1])
        elif cover[0] == "bench":
            _, level, argument = cover
            if level not in benches:
                benches[level] = []
                parts.append(("bench", level))
            benches[level].append((argument, bench_status(signoff[level], argument)))
        elif cover[0] == "check":
            parts.append(f"{cover[1]} ({check_status(log_dir, cover[1])})")
        elif cover[0] == "entry":
            parts.append(entry_text(crossing, signoff, matched))
        elif cover[0] == "recovery":
            parts.append("sign-off recovery timing")
    if crossing.signoff and not any(cover[0] == "entry" for cover in crossing.covers):
        parts.insert(0, entry_text(crossing, signoff, matched))

    texts = []
    for part in parts:
        if isinstance(part, tuple):
            level = part[1]
            name = "top bench" if level == "ulbf_top" else "partition bench"
            runs = benches[level]
            statuses = {status for _, status in runs}
            if len(statuses) == 1:
                verdict = statuses.pop()
                verdict = verdict if len(runs) == 1 else f"all {verdict}"
                texts.append(f"{name} {', '.join(argument for argument, _ in runs)} ({verdict})")
            else:
                texts.append(f"{name} " + ", ".join(f"{argument} ({status})" for argument, status in runs))
        else:
            texts.append(part)
    return "; ".join(texts)


def crossing_table(crossings, signoff, matched, log_dir):
    rows = [[crossing.key, crossing.name, crossing.location, crossing.clocks, crossing.scheme,
             cover_text(crossing, signoff, matched, log_dir)] for crossing in crossings]
    return table(["Crossing", "Name", "Location", "Clocks", "Scheme", "Timed or covered by"],
                 rows, [0, 24, 40, 22, 20, 48])


def figure_table(log, crossings, path_limit):
    rows = []
    for crossing in crossings:
        if crossing.kind != "timed":
            rows.append([crossing.key, crossing.clocks] + [crossing.kind] * 4 + ["not a clock pair"])
            continue
        figures = [crossing_figure(log, crossing, corner, side, path_limit)
                   for corner in CORNERS for side in SIDES]
        if sorted(crossing.pairs[log.level]) == sorted(CROSS_PAIRS):
            pairs = "every pair of two different clocks"
        else:
            pairs = ", ".join(f"{source} to {target}" for source, target in crossing.pairs[log.level])
        rows.append([crossing.key, pairs] + [figure_text(figure) for figure in figures]
                    + [crossing_result(figures)])
    return table(["Crossing", "Clock pairs", "SS setup", "SS hold", "FF setup", "FF hold", "Result"],
                 rows, [0, 40, 10, 10, 10, 10, 16])


def pair_table(log):
    rows = []
    for corner in CORNERS:
        for source in CLOCKS:
            for target in CLOCKS:
                row = log.rows[(corner, source, target)]
                values = ["-" if row[side] is None else f"{row[side]:.1f}" for side in SIDES]
                rows.append([corner, source, target] + values + [row["result"]])
    return table(["Corner", "From", "To", "Setup (ps)", "Hold (ps)", "Result"], rows, [0, 10, 10, 10, 10, 14])


def status_word(status):
    return str(status).upper() if status in ("pass", "fail", "open") else str(status)


def signoff_section(signoff):
    parts = []
    verdict_rows = []
    for level in LEVELS:
        report = signoff[level].report
        checks = report["checks"]
        constrained = [item for item in checks["constrained"]["items"]
                       if item.get("name", "").startswith("crossings/")]
        verdict_rows.append([
            level, report["verdict"], status_word(checks["crossings"]["status"]),
            str(checks["crossings"]["figures"]["crossings"]["value"]),
            ", ".join(f"{item['name']} {status_word(item['status'])}" for item in constrained) or "none listed",
            status_word(checks["slack"]["status"])])
    parts.append(paragraph(
        "The verdicts of the sign-off runs are given in the following table. The crossing count is "
        "the number of crossings that sign-off found and matched to a crossing entry. The constrained "
        "items are those of sign-off's constrained check that require every path between clocks to be "
        "timed or bounded."))
    parts.append(table(["Level", "Run verdict", "Crossings check", "Crossings", "Constrained", "Slack check"],
                       verdict_rows, [0, 12, 16, 10, 44, 12]))

    item_rows = []
    for level in LEVELS:
        checks = signoff[level].report["checks"]
        for item in checks["crossings"]["items"]:
            item_rows.append([level, item.get("name", ""), status_word(item.get("status", "")),
                              item.get("text", "")])
        for item in recovery_items(signoff[level]):
            item_rows.append([level, f"slack {item['name']}", status_word(item.get("status", "")),
                              item.get("text", "")])
    parts.append(paragraph("The items of the crossings check, and the recovery slack of the reset "
                           "synchronizers, are given in the following table."))
    parts.append(table(["Level", "Item", "Status", "Text"], item_rows, [0, 40, 8, 60]))

    notes = []
    for level in LEVELS:
        for note in signoff[level].report["checks"]["crossings"].get("notes", []):
            notes.append(bullet(f"{level}: {note}."))
    if notes:
        parts.append(paragraph("Sign-off's crossings check states the following limits of its own."))
        parts.append("\n".join(notes))

    entry_rows = []
    for level in LEVELS:
        for entry_id, entry in signoff[level].entries.items():
            found = sum(1 for row in signoff[level].rows if row["entry"] == entry_id)
            entry_rows.append([level, entry_id, entry["scheme"], str(found), entry["reason"]])
    if entry_rows:
        parts.append(paragraph("The crossing entries of the sign-off configurations are given in the "
                               "following table, with the number of crossings that each one took in "
                               "this run."))
        parts.append(table(["Level", "Entry", "Scheme", "Found", "Reason"], entry_rows, [0, 36, 8, 6, 56]))
    else:
        parts.append(paragraph("Neither sign-off configuration holds a crossing entry."))
    return "\n\n".join(parts)


def verdicts_text(log):
    if len(log.corner_verdicts) > 0:
        return (f"``{log.verdict}``, after the corner sessions ended with "
                + " and ".join(f"``{verdict}``" for verdict in log.corner_verdicts))
    return f"``{log.verdict}``"


def write_document(args, flat, signoff, partition, top, matched):
    run = args.run
    limit = args.path_limit
    rule = ".. " + "=" * 75
    parts = [
        "\n".join([rule, f".. crossings.rst -- crossing report, generated by {GENERATOR}", rule]),
        "\n".join(["=" * 41, "Harmotome-ULBF clock-domain crossings", "=" * 41]),
    ]

    parts.append(heading("1 Design", "="))
    parts.append(paragraph(
        "clk_half and clk_smp are formed from clk_fast by clock gates at the top, so the three "
        "functional clocks are synchronous. Every crossing between them is timed in the functional "
        "mode at its tightest edge pair, with no multicycle path. The asynchronous inputs are rst_n "
        "and s_axil_aresetn, which reach only two-stage reset synchronizers. In shift mode scan_clk "
        "drives all three trees, and lockup latches separate the clock domains within a chain."))
    parts.append(paragraph(
        f"This report is written by ``{GENERATOR}`` (``make crossing-report``) and is "
        f"not edited by hand. Its figures come from run {run}: the project's flat timing check on the "
        "hierarchy and on the partition alone, the project's checks named in the tables, and "
        "sign-off's crossing, timing and bench results at both levels. The list of crossings is "
        "written from the RTL, and the report stops when a failing path of the flat check or a "
        "crossing that sign-off found belongs to none of them."))

    parts.append(heading("2 Partition crossings", "="))
    parts.append(paragraph(
        "The crossings inside the partition are listed in the following table. Each one is repeated "
        "in every partition instance. A bench run is given with its verdict in sign-off's bench "
        "check, and a project check with the verdict of its last run."))
    parts.append(crossing_table(partition, signoff, matched, args.check_logs))

    parts.append(heading("3 Top crossings", "="))
    parts.append(paragraph(
        "The crossings of the top's own logic are listed in the following table. The reset "
        "synchronizers are found in the RTL as the instances of the synchronizer wrapper. Their "
        "levels are asserted asynchronously, so logic that the reset does not clear (SRAM pins, "
        "the host port's accept and answer logic, the readies, the beam stream and the divider "
        "clear) takes them through a register stage of the same clock, which the table names."))
    parts.append(crossing_table(top, signoff, matched, args.check_logs))

    parts.append(heading("4 Worst slack", "="))
    parts.append(paragraph(
        "The flat timing check gives the worst setup and hold slack of each ordered pair of "
        f"functional clocks, and lists the worst paths of a pair that misses, up to {limit} "
        "endpoints each. A figure without a sign is the worst listed path of the crossing. A "
        "figure marked ≥ is a bound: the pair's worst slack where the pair meets, 0.0 where the "
        "check listed every failing path of the pair and none of this crossing, or the last listed "
        "path where the list is full. A crossing with a negative bound is open, since the check did "
        "not show its own paths."))

    parts.append(heading("4.1 Across the hierarchy", "-"))
    parts.append(paragraph(
        "The worst slack of each crossing in the flat timing of the top with its four partitions "
        f"is given in the following table, in ps. The check ended with {verdicts_text(flat['ulbf_top'])}."))
    parts.append(figure_table(flat["ulbf_top"], partition + top, limit))

    parts.append(heading("4.2 Partition alone", "-"))
    parts.append(paragraph(
        "The worst slack of each partition crossing in the flat timing of the partition alone is "
        "given in the following table, in ps. Its input and output ports are timed against the "
        "clocks of their budgets. The check ended with "
        f"{verdicts_text(flat['ulbf_beam'])}."))
    parts.append(figure_table(flat["ulbf_beam"], partition, limit))

    parts.append(heading("4.3 Clock pairs", "-"))
    for level, title in (("ulbf_top", "the hierarchy"), ("ulbf_beam", "the partition alone")):
        log = flat[level]
        gates = ", ".join(f"``{gate}``" for gate in log.held_gates)
        gates = f"It timed the clock gate enable {gates} as rising. " if gates else ""
        reported = " and ".join(dict.fromkeys(line.lower() for line in log.unconstrained))
        parts.append(paragraph(
            f"The pair table of the flat timing check on {title} is given in the following table, in "
            f"ps. {gates}It reported {reported}."))
        parts.append(pair_table(log))

    parts.append(heading("5 Sign-off crossing check", "="))
    parts.append(signoff_section(signoff))

    text = "\n\n".join(parts) + "\n"
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    temporary = args.out + ".tmp"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(temporary, args.out)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the clock-domain crossing report of both levels.")
    parser.add_argument("--run", required=True, help="run whose outputs are read, named in the report")
    parser.add_argument("--flat-top", default="build/checks/logs/flat_timing_top.log")
    parser.add_argument("--flat-beam", default="build/checks/logs/flat_timing_beam.log")
    parser.add_argument("--signoff-top", default="build/signoff/ulbf_top")
    parser.add_argument("--signoff-beam", default="build/signoff/ulbf_beam")
    parser.add_argument("--config-top", default="signoff/ulbf_top.toml")
    parser.add_argument("--config-beam", default="signoff/ulbf_beam.toml")
    parser.add_argument("--check-logs", default="build/checks/logs")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--path-limit", type=int, default=20,
                        help="paths that the flat check lists for a failing pair (its CHECK_PATHS)")
    parser.add_argument("--out", default="doc/crossings.rst")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[\w.-]+", args.run):
            raise ReportError(f"run name '{args.run}' is not a plain name")
        partition = [crossing for crossing in PARTITION_CROSSINGS if present(crossing, args.rtl)]
        top = synchronizer_crossings(args.rtl) + [crossing for crossing in TOP_CROSSINGS
                                                  if present(crossing, args.rtl)]

        flat = {"ulbf_top": read_flat_log(args.flat_top, "ulbf_top", args.path_limit)}
        attribute_paths(flat["ulbf_top"], partition + top)
        flat["ulbf_beam"] = read_flat_log(args.flat_beam, "ulbf_beam", args.path_limit)
        attribute_paths(flat["ulbf_beam"], partition)
        check_anchors(partition + top, args.rtl)

        signoff = {
            "ulbf_top": read_signoff("ulbf_top", args.signoff_top, args.config_top),
            "ulbf_beam": read_signoff("ulbf_beam", args.signoff_beam, args.config_beam),
        }
        matched = {}
        matched.update(match_signoff_rows(signoff["ulbf_beam"], partition))
        matched.update(match_signoff_rows(signoff["ulbf_top"], top))
        for crossing in top:
            if crossing.kind == "asynchronous" and not recovery_items(signoff["ulbf_top"]):
                raise ReportError("sign-off's slack check at ulbf_top gives no recovery item")

        write_document(args, flat, signoff, partition, top, matched)
    except (ReportError, OSError) as error:
        print(f"FAIL crossing_report: {error}", file=sys.stderr)
        return 1
    print(f"PASS crossing_report: {args.out} written from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
