#!/usr/bin/env python3
# Power by cell class, unit and register group

import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import netlist  # noqa: E402
import simulation  # noqa: E402

HARNESS = "power_enable_tb"

# Cell classes
# An instance must match the name and the master of rules of exactly one class. Names
# follow the stage that made the cell: synthesis (_N_, registers with their RTL names,
# clockgate$_N), the tree builder (clkbuf_*), the flow's tree scripts (sram_clock,
# capture_clock, clkbuf_gates, gated_clock), design and timing repair, hold repair, the
# port buffers, the static trees of test_mode, scan_en and the resets, and the spares.
FLOP = r"sg13g2_s?dfrbpq?_\d+"
GATE = r"sg13g2_s?lgcp_\d+"
SRAM = r"RM_IHPSG13_\w+"
BUFFER = r"sg13g2_(buf|inv)_\d+|sg13g2_dlygate4sd\d_\d+"
TIE = r"sg13g2_tie(hi|lo)"
PHYSICAL = r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp|" + TIE
LOGIC = r"sg13g2_(?!tie|fill_|decap_|antennanp|s?dfrbp|s?lgcp)\w+"
UNIT_NAME = r"(u_\w+|g_bank\[\d+\])\..+"

CLASSES = [
    ("flops", "Flip-flops"),
    ("srams", "SRAMs"),
    ("rtl_gates", "Clock gates of the RTL"),
    ("synth_gates", "Clock gates from synthesis"),
    ("leaf", "Clock tree leaf buffers"),
    ("upper", "Clock tree upper buffers"),
    ("gated", "Buffers below the synthesis gates"),
    ("slew", "Slew repair buffers"),
    ("timing", "Timing repair buffers and inverters"),
    ("hold", "Hold buffers and delay cells"),
    ("ports", "Port and other buffers"),
    ("logic", "Logic from synthesis"),
    ("physical", "Fill, tap, spare and tie cells"),
]
CLASS_LABELS = dict(CLASSES)

RULES = [
    ("flops", UNIT_NAME, FLOP),
    ("srams", r".+", SRAM),
    ("rtl_gates", r"(u_\w+|g_bank\[\d+\])\.(.+\.)?u_cell", GATE),
    ("synth_gates", r"(.+\.)?clockgate\$_\d+", GATE),
    ("leaf", r"clkbuf_leaf_\d+_\S+|sram_clock\d*", BUFFER),
    ("upper", r"clkbuf_\d+_\S+|clkbuf_gates\d*|capture_clock\d*", BUFFER),
    ("gated", r"gated_clock\S*", BUFFER),
    ("slew", r"(load_slew|fanout|max_cap|max_length|wire)\d+", BUFFER),
    ("timing", r"(rebuffer|split|clone)\d+", BUFFER),
    ("timing", r"remap\d+", LOGIC),
    ("hold", r"(hold|sram_hold)\d+|write_data_hold_\d+", BUFFER),
    ("ports", r"(input|output)\d+", BUFFER),
    ("ports", r"(test_mode|scan_en|reset)_tree_(\d+_\d+|repeater_\d+|split_\d+)", BUFFER),
    ("logic", r"_\d+_", LOGIC),
    ("logic", UNIT_NAME, LOGIC),
    ("physical", r"FILLER_\d+_\d+|ANTENNA_\S+|TAP_\S+", PHYSICAL),
    ("physical", r"spare_\d+_\w+", r".+"),
    ("physical", r".+", TIE),
]
RULES = [(key, re.compile(name), re.compile(master)) for key, name, master in RULES]

# Units by the leading name of the RTL's hierarchy
UNITS = [
    ("u_load_unit", "load unit"),
    ("u_fill_ctrl", "fill control"),
    ("u_fill_fifo", "fill FIFO"),
    (r"g_bank\[\d+\]", "banks"),
    ("u_rotate_merge", "rotate-merge"),
    ("u_window_shifter", "window shifter"),
    ("u_out_buffer", "output buffer"),
    ("u_regs", "register block"),
    ("u_reset_(core|fifo_fill|reg)", "reset synchronizers"),
    ("u_gate_(write|bank|load)", "root clock gates"),
]
UNIT_ORDER = [label for _, label in UNITS]

# Clock gates of the RTL, with the enable that each one samples
ROOT_GATES = {
    "u_gate_write.u_cell": ("", "write_gate_enable", "clk_core"),
    "u_gate_bank.u_cell": ("", "bank_gate_enable", "clk_core"),
    "u_gate_load.u_cell": ("", "load_gate_enable", "clk_core"),
}
FIFO_GATES = [f"u_fill_fifo.g_entry[{i}].u_gate.u_cell" for i in range(8)]
BANK_GATES = [f"g_bank[{k}].u_bank.u_capture_gate.u_cell" for k in range(10)]
RTL_GATES = dict(ROOT_GATES)
RTL_GATES.update({gate: ("u_fill_fifo", f"write && write_binary[2:0] == 3'd{i}", "clk_fill")
                  for i, gate in enumerate(FIFO_GATES)})
RTL_GATES.update({gate: (f"g_bank[{k}].u_bank", "capture_enable", "clk_core") for k, gate in enumerate(BANK_GATES)})
RTL_GATES.update({
    "u_rotate_merge.u_merge_gate.u_cell": ("u_rotate_merge", "advance", "clk_core"),
    "u_window_shifter.u_history_gate.u_cell": ("u_window_shifter", "shift", "clk_core"),
    "u_out_buffer.g_entry[0].u_gate.u_cell": ("u_out_buffer", "load[0]", "clk_core"),
    "u_out_buffer.g_entry[1].u_gate.u_cell": ("u_out_buffer", "load[1]", "clk_core"),
})

# Register groups
# Each group holds registers of one unit that load under the same enable, read from the RTL.
# "gates" names the clock gates that the group's flops must sit below in the netlist. The
# duty comes from the gates' own enable pins ("gate"), from the RTL condition counted in
# the simulation of the workload ("rtl"), or is 100% for registers that load every cycle.
WRITE = ["u_gate_write.u_cell"]
BANK = ["u_gate_bank.u_cell"]
LOAD = ["u_gate_load.u_cell"]


def group(unit, name, registers, clock, enable, source, gates=(), scope=None):
    return {"unit": unit, "name": name, "registers": registers, "clock": clock, "enable": enable,
            "source": source, "gates": list(gates), "scope": scope}


def unit_group(scope, unit, name, registers, clock, enable, source, gates=()):
    pattern = rf"{re.escape(scope)}\.({registers})"
    return group(unit, name, pattern, clock, enable, source, gates, scope)


GROUPS = [
    unit_group("u_load_unit", "load unit", "look-ahead", "next_centre|next_lap|next_above", "clk_core",
               "accept && !line_open", "rtl"),
    unit_group("u_load_unit", "load unit", "line context and frame count",
               "centre|above|below|width|limit|row_border|last|cut|mask|frame_lines", "clk_core",
               "taken && taken_new", "rtl"),
    unit_group("u_load_unit", "load unit", "run", "run_offset|end_after", "clk_core", "taken && taken_run", "rtl"),
    unit_group("u_load_unit", "load unit", "read slot and its previous", "a_enable|p_word|p_enable", "clk_core",
               "advance || swap", "rtl"),
    unit_group("u_load_unit", "load unit", "read address", "a_word", "clk_core", "advance && slot_valid || swap",
               "rtl"),
    unit_group("u_load_unit", "load unit", "stage valid and push flags",
               "a_valid|a_push|a_end|line_open|reads_left|s_valid|s_push|s_end|s_enable|c_valid|c_push|m_valid|m_push",
               "clk_core", "advance", "rtl"),
    unit_group("u_load_unit", "load unit", "sample stage", "s_centre|s_above|s_below|s_zero_outside|s_control",
               "clk_core", "advance && a_valid", "rtl"),
    unit_group("u_load_unit", "load unit", "pending release", "pending_release", "clk_core",
               "advance && a_valid && a_end", "rtl"),
    unit_group("u_load_unit", "load unit", "capture stage", "row_bank|row_zero|c_control", "clk_core",
               "advance && s_valid", "rtl"),
    unit_group("u_load_unit", "load unit", "merge stage", "m_control", "clk_core", "advance && c_valid", "rtl"),
    unit_group("u_load_unit", "load unit", "every cycle",
               "stall_previous|line_ok|line_centre|line_above|line_below|line_width|line_limit|line_border|"
               "line_last|line_cut|cmd_ready|taken|taken_run|taken_new|taken_phase|release_banks",
               "clk_core", "none", "none"),
    unit_group("u_fill_ctrl", "fill control", "write strobe", "write_enable", "clk_core", "none", "none"),
    unit_group("u_fill_ctrl", "fill control", "padding", "padding", "clk_core",
               "link_down || row_done || short_row", "rtl"),
    unit_group("u_fill_ctrl", "fill control", "write data and address", "write_data|write_address", "clk_write",
               "write", "rtl", WRITE),
    unit_group("u_fill_ctrl", "fill control", "write select", "write_select", "clk_write",
               "every cycle of clk_write", "gate", WRITE),
    unit_group("u_fill_ctrl", "fill control", "row configuration", "width|row_border|rows|endless", "clk_write",
               "!link_down && pop_start && latch", "rtl", WRITE),
    unit_group("u_fill_ctrl", "fill control", "row state",
               "filling_bank|lap|row_active|dropping|frame_first|frame_count", "clk_write",
               "link_down || pop_start || row_done || long_row || pop_drop && fifo_eol", "rtl", WRITE),
    unit_group("u_fill_ctrl", "fill control", "bank tags",
               "bank_lap|bank_first|bank_last|bank_width|bank_border|bank_cut", "clk_write",
               "pop_start || cut", "rtl", WRITE),
    unit_group("u_fill_ctrl", "fill control", "bank states", "bank_complete|filling", "clk_write",
               "pop_start || row_done || link_down || release_banks != 10'd0", "rtl", WRITE),
    unit_group("u_fill_fifo", "fill FIFO", "entries", r"g_entry\[\d\]\.word", "clk_fill",
               "write && write_binary[2:0] == i, one gate an entry", "gate", FIFO_GATES),
    unit_group("u_fill_fifo", "fill FIFO", "fill side", r"write_binary|write_gray|full|fill_ready|held_off_fill|"
               r"flush_request|u_read_gray_sync\.\w+|u_flush_ack_sync\.\w+", "clk_fill", "none", "none"),
    unit_group("u_fill_fifo", "fill FIFO", "read pointer", "read_binary|read_gray", "clk_core",
               "flushing || read_pop", "rtl"),
    unit_group("u_fill_fifo", "fill FIFO", "core side", r"write_gray_core|flush_cleared|flush_ack|"
               r"u_flush_request_sync\.\w+|u_write_gray_sync\.\w+|u_held_off_sync\.\w+", "clk_core", "none", "none"),
    group("banks", "capture", r"g_bank\[\d\]\.u_bank\.capture", "clk_bank", "capture_enable[k], one gate a bank",
          "gate", BANK_GATES),
    unit_group("u_rotate_merge", "rotate-merge", "merged rows", "merged", "clk_load", "merge_advance", "gate",
               ["u_rotate_merge.u_merge_gate.u_cell"]),
    unit_group("u_window_shifter", "window shifter", "history", "history_newer|history_older", "clk_load", "shift",
               "gate", ["u_window_shifter.u_history_gate.u_cell"]),
    unit_group("u_out_buffer", "output buffer", "entry 0", r"g_entry\[0\]\.strip", "clk_load", "load[0]", "gate",
               ["u_out_buffer.g_entry[0].u_gate.u_cell"]),
    unit_group("u_out_buffer", "output buffer", "entry 1", r"g_entry\[1\]\.strip", "clk_load", "load[1]", "gate",
               ["u_out_buffer.g_entry[1].u_gate.u_cell"]),
    unit_group("u_out_buffer", "output buffer", "valid and stall", "valid|stall_stage", "clk_core", "none", "none"),
    unit_group("u_regs", "register block", "held request", "held_write|held_select|held_data|held_width_legal",
               "clk_reg", "start", "rtl"),
    unit_group("u_regs", "register block", "port handshake", "request|reg_ack|reg_rdata", "clk_reg",
               "start || request && done_sync || reg_ack && !reg_req", "rtl"),
    unit_group("u_regs", "register block", "done synchronizer", r"u_done_sync\.\w+", "clk_reg", "none", "none"),
    unit_group("u_regs", "register block", "configuration", "line_words|frame_rows|border|cg_enable", "clk_core",
               "write_access", "rtl"),
    unit_group("u_regs", "register block", "read hold", "read_hold", "clk_core", "access && !held_write", "rtl"),
    unit_group("u_regs", "register block", "cut count", "cut_count", "clk_core", "cut_report", "rtl"),
    unit_group("u_regs", "register block", "core every cycle", r"done|overflow|cut_pending|u_request_sync\.\w+",
               "clk_core", "none", "none"),
    group("reset synchronizers", "release chains", r"u_reset_(core|fifo_fill|reg)\.release_chain",
          "clk_core, clk_fill, clk_reg", "none", "none"),
]
for entry in GROUPS:
    entry["pattern"] = re.compile(entry["registers"])
    entry["key"] = f"{entry['unit']}/{entry['name']}"

# Clock ports and the gated branches of the RTL
BRANCH_GATES = {"clk_write": WRITE, "clk_bank": BANK, "clk_load": LOAD}
REGISTER = re.compile(r"(?P<register>.+?)(\[\d+\])?\$_[A-Z0-9]+_[A-Z0-9]*_?")
CLOCK_PINS = {"CLK", "A_CLK"}
# Scan, clock, reset and gate test pins join cells of different units, so they carry no vote
UNVOTED_PINS = {"SCD", "SCE", "CLK", "A_CLK", "RESET_B"}
VOTED_CLASSES = {"logic", "slew", "timing", "hold", "ports"}
STATIC_TREE = re.compile(r"(test_mode|scan_en|reset)_tree_\w+")
# Pairs of units whose cells between them take less power than this are summed in one row
PAIR_SHOWN_W = 50e-6


class Failure(Exception):
    pass


def progress(message):
    print(f"power groups: {message}", flush=True)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return "-" if value is None else f"{value * 100:.1f}%"


def duty_text(value):
    if value is None:
        return "-"
    return f"{value * 100:.2f}%" if value < 0.01 else f"{value * 100:.1f}%"


def unescape(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    if not os.access(path, os.R_OK):
        raise Failure(f"{what} {path} cannot be read")
    return path


# Inputs

def read_instances(path):
    """Read the per-instance power table: instance, cell and four powers in W."""
    need(path, "the per-instance power table")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path} line 1: unknown header {header}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                powers = [float(word) for word in words[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed line {line.strip()[:80]!r}") from None
            if words[0] in table:
                raise Failure(f"{path} line {number}: instance {words[0]} listed twice")
            if abs(sum(powers[:3]) - powers[3]) > 1e-9 + 1e-6 * abs(powers[3]):
                raise Failure(f"{path} line {number}: the powers of {words[0]} do not add up to its total")
            table[words[0]] = (words[1], powers)
    if not table:
        raise Failure(f"{path} lists no instance")
    return table


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_signoff_activity(path):
    """Read sign-off's activity of every pin and port: transitions per second and duty."""
    need(path, "sign-off's activity")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if match:
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path} line {number}: unparsed line {line.strip()[:80]!r}") from None
            elif line.startswith("foreach ") and activity:
                # The block that applies the values closes the file
                break
            else:
                raise Failure(f"{path} line {number}: unparsed line {line.strip()[:80]!r}")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_estimate_activity(path):
    need(path, "the estimate's activity")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            try:
                if len(words) != 3:
                    raise ValueError
                activity[words[0]] = (float(words[1]), float(words[2]))
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed line {line.strip()[:80]!r}") from None
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_signoff(folder):
    """Read a sign-off output folder: its figures, per-instance table and activity."""
    if not os.path.isdir(folder):
        raise Failure(f"the sign-off folder {folder} is missing")
    report_path = need(os.path.join(folder, "report.json"), "sign-off's report")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"]["power"]
        figures = report["figures"]
        total = float(figures["power_mw"]) / 1e3
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path} has no power check with a power_mw figure ({error!r})") from None
    progress(f"sign-off run {report.get('name')} {report.get('version')}, verdict {report.get('verdict')}, "
             f"power check {check.get('status')}, power_mw {figures['power_mw']:.3f}")
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    progress(f"read {len(instances)} instances from sign-off's per-instance table")
    activity = read_signoff_activity(os.path.join(folder, "activity", "activity.tcl"))
    progress(f"read the activity of {len(activity)} pins and ports from sign-off's workload run")
    return {
        "kind": "signoff",
        "folder": folder,
        "instances": instances,
        "activity": activity,
        "total": total,
        "status": check.get("status"),
        "figures": {name: value for name, value in figures.items() if isinstance(value, (int, float))},
        "inputs": report.get("inputs", {}),
        "description": f"sign-off power check ({report.get('name')}, signoff {report.get('version')}), "
                       f"power check {check.get('status')}",
        "parasitics": "sign-off's extracted parasitics, typical corner",
        "activity_source": "sign-off's workload run on the final netlist",
    }


def read_estimate(folder):
    if not os.path.isdir(folder):
        raise Failure(f"the estimate folder {folder} is missing")
    summary_path = need(os.path.join(folder, "estimate.json"), "the estimate's summary")
    try:
        with open(summary_path) as handle:
            summary = json.load(handle)
        total = float(summary["total_w"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{summary_path} has no total_w ({error!r})") from None
    instances = read_instances(os.path.join(folder, "instances.tsv"))
    progress(f"read {len(instances)} instances from the estimate's per-instance table")
    activity = read_estimate_activity(os.path.join(folder, "activity.tsv"))
    progress(f"read the activity of {len(activity)} pins and ports from the estimate's simulation")
    return {
        "kind": "estimate",
        "folder": folder,
        "instances": instances,
        "activity": activity,
        "total": total,
        "status": "estimate",
        "figures": {"power_mw": total * 1e3, "workload_ns": summary.get("workload_ns")},
        "inputs": {},
        "description": f"estimate of the netlist {summary.get('netlist')}",
        "parasitics": summary.get("parasitics", "unknown"),
        "activity_source": "own simulation of the workload on the same netlist",
        "annotated": summary.get("annotated"),
    }


def read_def_components(path):
    need(path, "the DEF")
    components = {}
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    raise Failure(f"{path} line {number}: unparsed component line {line.strip()[:80]!r}")
                components[unescape(words[1])] = words[2]
    raise Failure(f"{path} has no whole COMPONENTS section")


def read_enables(path):
    """Read the counts of the RTL conditions from the simulation of the workload."""
    need(path, "the enable counts")
    counts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["key", "clock", "high_cycles", "cycles", "end_ns"]:
            raise Failure(f"{path} line 1: unknown header {header}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 5:
                    raise ValueError
                counts[words[0]] = (words[1], int(words[2]), int(words[3]), float(words[4]))
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed line {line.strip()[:80]!r}") from None
    return counts


# Classes and units

def classify(instances):
    classes = {}
    unknown = Counter()
    double = Counter()
    for name, (cell, _) in instances.items():
        found = {key for key, name_rule, master_rule in RULES
                 if name_rule.fullmatch(name) and master_rule.fullmatch(cell)}
        if len(found) == 1:
            classes[name] = found.pop()
        elif not found:
            unknown[(re.sub(r"\d+", "N", name), cell)] += 1
        else:
            double[(re.sub(r"\d+", "N", name), cell, tuple(sorted(found)))] += 1
    for (pattern, cell), count in unknown.most_common():
        print(f"FAIL class: {count} instances named {pattern} of {cell} fit no class")
    for (pattern, cell, found), count in double.most_common():
        print(f"FAIL class: {count} instances named {pattern} of {cell} fit the classes {', '.join(found)}")
    if unknown or double:
        raise Failure(f"{sum(unknown.values()) + sum(double.values())} instances are in no class or in two")
    return classes


def unit_of(name):
    found = re.match(r"((?:\\.|[^.\\])+)\.", name)
    if not found:
        return None
    top = found.group(1)
    for pattern, label in UNITS:
        if re.fullmatch(pattern, top):
            return label
    raise Failure(f"instance {name} has the top-level name {top}, which is no unit")


# Netlist connectivity

class Design:
    def __init__(self, path):
        need(path, "the netlist")
        text, self.instances = netlist.read_netlist(path)
        if not self.instances:
            raise Failure(f"{path} holds no instance")
        self.ports = set(netlist.port_bits(text))
        self.loads = defaultdict(list)
        self.driver = {}
        for instance in self.instances.values():
            for pin, net in netlist.pin_bits(instance):
                if pin.split("[")[0] in netlist.OUTPUT_PINS:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    def output_nets(self, name):
        return [net for pin, net in netlist.pin_bits(self.instances[name]) if pin.split("[")[0] in netlist.OUTPUT_PINS]


def trace_clocks(design, classes):
    """Walk each clock from its port and from each gate's output through the buffers.

    Returns, for each root (a port or a gate), its buffers and its sinks, and for each sink
    the root that it hangs on directly."""
    roots = {}
    parent = {}
    sources = [(port, port) for port in ("clk_core", "clk_fill", "clk_reg") if port in design.ports]
    sources += [(name, design.output_nets(name)[0]) for name, key in sorted(classes.items())
                if key in ("rtl_gates", "synth_gates") and name in design.instances]
    for root, net in sources:
        buffers, flops, gates, srams, others = [], [], [], [], []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, []):
                key = classes.get(name)
                if pin == "A" and key in ("leaf", "upper", "gated", "slew", "timing", "hold", "ports"):
                    buffers.append(name)
                    pending.extend(design.output_nets(name))
                elif pin in CLOCK_PINS and key == "flops":
                    flops.append(name)
                elif pin == "CLK" and key in ("rtl_gates", "synth_gates"):
                    gates.append(name)
                elif pin in CLOCK_PINS and key == "srams":
                    srams.append(name)
                else:
                    others.append(f"{name}/{pin}")
        roots[root] = {"buffers": buffers, "flops": flops, "gates": gates, "srams": srams, "others": others}
        for sink in flops + gates + srams:
            parent[sink] = root
    return roots, parent


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ancestors(sink, parent):
    chain = []
    while sink in parent:
        sink = parent[sink]
        chain.append(sink)
    return chain


def units_by_nets(design, classes, units):
    """Give each flat cell of the voted classes the unit of the named cells on both sides."""
    labels = {name: units[name] for name in design.instances if units.get(name)}
    open_cells = {name for name in design.instances if not units.get(name) and classes.get(name) in VOTED_CLASSES
                  and not STATIC_TREE.fullmatch(name)}
    drivers = defaultdict(set)
    loads = defaultdict(set)
    for net, sinks in design.loads.items():
        source = design.driver.get(net)
        if not source or source[1] in UNVOTED_PINS or (source[0] not in labels and source[0] not in open_cells):
            continue
        for name, pin in sinks:
            if pin in UNVOTED_PINS or (name not in labels and name not in open_cells) or name == source[0]:
                continue
            drivers[name].add(source[0])
            loads[source[0]].add(name)

    def spread(neighbours):
        found = dict(labels)
        frontier = sorted(found)
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for other in neighbours[cell]:
                    if other not in found:
                        votes[other][found[cell]] += 1
            for cell, counter in votes.items():
                found[cell] = min(counter, key=lambda unit: (-counter[unit], unit))
            frontier = sorted(votes)
        return found

    # A cell between two units is named by both, the driving side first. Spreading over the
    # drivers hands each label up the cone, so it gives the unit downstream.
    downstream = spread(drivers)
    upstream = spread(loads)
    result = {}
    for name in open_cells:
        before, after = upstream.get(name), downstream.get(name)
        if before is None and after is None:
            result[name] = "no named neighbour"
        elif before is None or after is None or before == after:
            result[name] = before or after
        else:
            result[name] = f"from {before} to {after}"
    return result


# Duties

def pin_duty(activity, gate):
    value = activity.get(f"{gate}.GATE")
    return None if value is None else value[1]


def simulated_duty(counts, key):
    if key not in counts:
        raise Failure(f"the enable counts have no entry {key}; run the enable simulation again")
    _, high, cycles, _ = counts[key]
    if cycles <= 0:
        raise Failure(f"the enable count {key} saw no clock cycle")
    return high / cycles


# Report

def table(headers, rows, aligns):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def analyse(source, design, def_components, counts, name):
    instances = source["instances"]
    total = sum(powers[3] for _, powers in instances.values())
    progress(f"per-instance power adds up to {milliwatts(total)} mW, the source gives {milliwatts(source['total'])} mW")
    if abs(total - source["total"]) > 1e-6 + 1e-4 * source["total"]:
        raise Failure(f"the per-instance power adds up to {milliwatts(total)} mW, "
                      f"not to the total of {milliwatts(source['total'])} mW")

    # Classify every instance
    classes = classify(instances)
    progress(f"classified {len(classes)} instances")

    # Hold the table against the layout and the netlist
    if def_components is not None:
        missing = sorted(set(def_components) - set(instances))
        extra = sorted(set(instances) - set(def_components))
        if missing or extra:
            raise Failure(f"the DEF and the power table differ: {len(missing)} components of the DEF are not in "
                          f"the table (first {missing[:3]}), {len(extra)} instances of the table are not in the DEF "
                          f"(first {extra[:3]})")
        progress(f"the power table covers the {len(def_components)} components of the DEF exactly")
    absent = sorted(name for name, key in classes.items() if key != "physical" and name not in design.instances)
    if absent:
        raise Failure(f"{len(absent)} instances of the power table are not in the netlist (first {absent[:3]})")
    unlisted = sorted(set(design.instances) - set(instances))
    if unlisted:
        raise Failure(f"{len(unlisted)} instances of the netlist have no power (first {unlisted[:3]})")

    # Class table
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, (_, powers) in instances.items():
        row = by_class[classes[inst]]
        row[0] += 1
        for index in range(4):
            row[index + 1] += powers[index]
    class_rows = [{"class": key, "label": label, "cells": by_class[key][0], "internal_w": by_class[key][1],
                   "switching_w": by_class[key][2], "leakage_w": by_class[key][3], "total_w": by_class[key][4]}
                  for key, label in CLASSES]

    # Unit table
    units = {inst: unit_of(inst) for inst in instances}
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    for inst, (_, powers) in instances.items():
        unit = units[inst] or f"flat: {CLASS_LABELS[classes[inst]].lower()}"
        unit_cells[unit] += 1
        column = {"flops": "flops", "srams": "srams", "rtl_gates": "gates", "synth_gates": "gates"}.get(
            classes[inst], "other")
        by_unit[unit][column] += powers[3]
        by_unit[unit]["total"] += powers[3]
    flat_order = [f"flat: {label.lower()}" for _, label in CLASSES]
    unit_rows = [{"unit": unit, "cells": unit_cells[unit], **{key: by_unit[unit][key] for key in
                                                              ("flops", "gates", "srams", "other", "total")}}
                 for unit in UNIT_ORDER + flat_order if unit in by_unit]

    # Flat cells by nets
    progress("giving the flat logic and repair cells the unit of their neighbours")
    voted = units_by_nets(design, classes, units)
    by_vote = defaultdict(lambda: [0, 0.0])
    for inst, unit in voted.items():
        by_vote[unit][0] += 1
        by_vote[unit][1] += instances[inst][1][3]
    vote_rows = [{"unit": unit, "cells": by_vote[unit][0], "total_w": by_vote[unit][1]}
                 for unit in UNIT_ORDER if unit in by_vote]
    pairs = sorted((unit for unit in by_vote if unit not in UNIT_ORDER), key=lambda unit: -by_vote[unit][1])
    small = [unit for unit in pairs if by_vote[unit][1] < PAIR_SHOWN_W]
    vote_rows += [{"unit": unit, "cells": by_vote[unit][0], "total_w": by_vote[unit][1]}
                  for unit in pairs if unit not in small]
    if small:
        vote_rows.append({"unit": f"{len(small)} other pairs of units", "cells": sum(by_vote[unit][0] for unit in small),
                          "total_w": sum(by_vote[unit][1] for unit in small)})

    # Clock branches
    progress("tracing the clocks from the ports and the gates")
    roots, parent = trace_clocks(design, classes)
    for root, branch in roots.items():
        if branch["others"]:
            raise Failure(f"the clock below {root} reaches pins that are no clock sink: {branch['others'][:3]}")
    unclocked = sorted(inst for inst, key in classes.items() if key == "flops" and inst not in parent)
    if unclocked:
        raise Failure(f"{len(unclocked)} flip-flops hang on no clock port or gate (first {unclocked[:3]})")

    # Register groups
    members = defaultdict(list)
    for inst, key in sorted(classes.items()):
        if key != "flops":
            continue
        match = REGISTER.fullmatch(inst)
        if not match:
            raise Failure(f"the register name of flip-flop {inst} cannot be read")
        register = match.group("register")
        found = [entry for entry in GROUPS if entry["pattern"].fullmatch(register)]
        if len(found) != 1:
            raise Failure(f"register {register} ({inst}) is in {len(found)} register groups, not in one")
        members[found[0]["key"]].append(inst)
    empty = [entry["key"] for entry in GROUPS if not members[entry["key"]]]
    if empty:
        raise Failure(f"register groups without a flip-flop in the netlist: {', '.join(empty)}")

    # Gates that serve one group alone take their power and their buffers' with it
    gate_group = {}
    for entry in GROUPS:
        for inst in members[entry["key"]]:
            gate = parent[inst]
            gate_group.setdefault(gate, set()).add(entry["key"])
    gate_rows = []
    for gate in sorted((name for name, key in classes.items() if key in ("rtl_gates", "synth_gates")), key=natural):
        branch = roots.get(gate, {"buffers": [], "flops": [], "gates": [], "srams": []})
        served = gate_group.get(gate, set())
        sole = len(served) == 1 and not branch["gates"] and not branch["srams"]
        if gate in RTL_GATES:
            scope, condition, clock = RTL_GATES[gate]
            enable = f"{scope}.{condition}" if scope else condition
        else:
            enable = "inferred by synthesis"
        duty = pin_duty(source["activity"], gate)
        simulated = simulated_duty(counts, f"gate/{gate}") if gate in RTL_GATES else None
        gate_rows.append({
            "gate": gate, "class": classes[gate], "parent": parent.get(gate, "-"), "enable": enable,
            "duty": duty, "simulated_duty": simulated, "gate_w": instances[gate][1][3],
            "buffers": len(branch["buffers"]),
            "buffers_w": sum(instances[inst][1][3] for inst in branch["buffers"]),
            "flops": len(branch["flops"]), "gates": len(branch["gates"]), "srams": len(branch["srams"]),
            "group": next(iter(served)) if sole else None,
        })
    missing_duty = [row["gate"] for row in gate_rows if row["duty"] is None]
    port_rows = [{"gate": port, "class": "port", "parent": "-", "enable": "-", "duty": None, "simulated_duty": None,
                  "gate_w": 0.0, "buffers": len(branch["buffers"]),
                  "buffers_w": sum(instances[inst][1][3] for inst in branch["buffers"]),
                  "flops": len(branch["flops"]), "gates": len(branch["gates"]), "srams": len(branch["srams"]),
                  "group": None} for port, branch in roots.items() if port not in classes]
    if missing_duty:
        raise Failure(f"the activity has no enable pin of the clock gates {missing_duty[:3]}")
    gate_by_name = {row["gate"]: row for row in gate_rows}

    group_rows = []
    for entry in GROUPS:
        flops = members[entry["key"]]
        # The declared gates must stand above every flip-flop of the group
        ports = ["clk_core"] if entry["clock"] in BRANCH_GATES else entry["clock"].split(", ")
        for inst in flops:
            chain = ancestors(inst, parent)
            if entry["gates"] and not set(entry["gates"]) & set(chain):
                raise Failure(f"{inst} of group {entry['key']} hangs on {' <- '.join(chain)}, "
                              f"below none of its gates {entry['gates'][:2]}")
            if chain[-1] not in ports:
                raise Failure(f"{inst} of group {entry['key']} is clocked from {chain[-1]}, not {entry['clock']}")
        if entry["source"] == "gate":
            duties = [gate_by_name[gate]["duty"] for gate in entry["gates"]]
            duty = sum(duties) / len(duties)
            duty_source = "sign-off, enable pin of the gate" if source["kind"] == "signoff" \
                else "own netlist simulation, enable pin of the gate"
            if len(duties) > 1:
                duty_source += f"s, mean of {len(duties)}"
        elif entry["source"] == "rtl":
            duty = simulated_duty(counts, f"group/{entry['key']}")
            duty_source = "own RTL simulation of the workload"
        else:
            duty = 1.0
            duty_source = "no enable"
        own_gates = sorted({parent[inst] for inst in flops})
        sole_gates = [gate for gate in own_gates if gate in gate_by_name and gate_by_name[gate]["group"] == entry["key"]]
        gate_w = sum(gate_by_name[gate]["gate_w"] + gate_by_name[gate]["buffers_w"] for gate in sole_gates)
        flops_w = sum(instances[inst][1][3] for inst in flops)
        group_rows.append({
            "key": entry["key"], "unit": entry["unit"], "group": entry["name"], "flops": len(flops),
            "clock": entry["clock"], "enable": entry["enable"] if entry["source"] != "none" else "loads every cycle",
            "duty": duty, "duty_source": duty_source, "flops_w": flops_w, "sole_gates": len(sole_gates),
            "gate_w": gate_w, "total_w": flops_w + gate_w,
            "hangs_on": own_gates if len(own_gates) <= 2 else [f"{len(own_gates)} roots or gates"],
        })

    # Cross-check of the two duty sources on the gates of the RTL
    checks = [row for row in gate_rows if row["simulated_duty"] is not None]
    worst = max((abs(row["duty"] - row["simulated_duty"]) for row in checks), default=0.0)

    return {
        "name": name,
        "kind": source["kind"],
        "description": source["description"],
        "parasitics": source["parasitics"],
        "activity_source": source["activity_source"],
        "folder": source["folder"],
        "status": source["status"],
        "figures": source["figures"],
        "annotated": source.get("annotated"),
        "total_w": total,
        "classes": class_rows,
        "units": unit_rows,
        "voted": vote_rows,
        "gates": gate_rows,
        "ports": port_rows,
        "groups": group_rows,
        "gate_duty_difference": worst,
    }


def write_report(result, path, inputs):
    total = result["total_w"]
    lines = [f"Power by cell class, unit and register group: {result['name']}", ""]
    lines.append(f"Source: {result['description']}.")
    if result["kind"] == "estimate":
        lines.append("This is an estimate, not a sign-off figure.")
    lines.append(f"Parasitics: {result['parasitics']}.")
    lines.append(f"Activity: {result['activity_source']}.")
    if result.get("annotated") is not None:
        lines.append(f"Annotated pins: {result['annotated'] * 100:.1f}% from the simulation.")
    for label, value in inputs:
        lines.append(f"{label}: {value}")
    lines.append(f"Total: {milliwatts(total)} mW, the sum of the per-instance table.")
    lines.append("")

    lines.append("Cell classes")
    rows = [[row["label"], row["cells"], milliwatts(row["internal_w"]), milliwatts(row["switching_w"]),
             milliwatts(row["leakage_w"]), milliwatts(row["total_w"]), percent(row["total_w"] / total)]
            for row in result["classes"]]
    rows.append(["Total", sum(row["cells"] for row in result["classes"]), "", "", "", milliwatts(total), "100.0%"])
    lines.append(table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows,
                       "lrrrrrr"))
    lines.append("")

    lines.append("Units, by the top-level name; cells without one by class")
    rows = [[row["unit"], row["cells"], milliwatts(row["flops"]), milliwatts(row["gates"]), milliwatts(row["srams"]),
             milliwatts(row["other"]), milliwatts(row["total"]), percent(row["total"] / total)]
            for row in result["units"]]
    lines.append(table(["unit", "cells", "flops mW", "gates mW", "SRAMs mW", "other mW", "total mW", "share"], rows,
                       "lrrrrrrr"))
    lines.append("")

    lines.append("Flat logic, repair, hold and port buffer cells by the units of the named cells around them")
    rows = [[row["unit"], row["cells"], milliwatts(row["total_w"]), percent(row["total_w"] / total)]
            for row in result["voted"]]
    lines.append(table(["unit", "cells", "total mW", "share"], rows, "lrrr"))
    lines.append("")

    lines.append("Clock ports and gates, with the buffers between each and its sinks")
    rows = [[row["gate"], row["parent"], row["enable"], duty_text(row["duty"]), duty_text(row["simulated_duty"]),
             milliwatts(row["gate_w"]), row["buffers"], milliwatts(row["buffers_w"]), row["flops"], row["gates"],
             row["srams"]] for row in result["ports"] + result["gates"]]
    lines.append(table(["gate", "hangs on", "enable", "duty", "RTL duty", "gate mW", "buffers", "buffers mW",
                        "flops", "gates", "SRAMs"], rows, "lllrrrrrrrr"))
    lines.append("The duty is that of the gate's enable pin in the activity above; the RTL duty counts the same")
    lines.append("condition in the own RTL simulation of the workload. They differ by at most "
                 f"{result['gate_duty_difference'] * 100:.2f} percentage points.")
    lines.append("")

    lines.append("Register groups")
    rows = [[row["unit"], row["group"], row["flops"], row["clock"], row["enable"], duty_text(row["duty"]),
             row["duty_source"], milliwatts(row["flops_w"]),
             milliwatts(row["gate_w"]) if row["sole_gates"] else "-", milliwatts(row["total_w"])]
            for row in result["groups"]]
    rows.append(["Total", "", sum(row["flops"] for row in result["groups"]), "", "", "", "",
                 milliwatts(sum(row["flops_w"] for row in result["groups"])),
                 milliwatts(sum(row["gate_w"] for row in result["groups"])),
                 milliwatts(sum(row["total_w"] for row in result["groups"]))])
    lines.append(table(["unit", "group", "flops", "clock", "load enable", "duty", "duty from", "flops mW",
                        "gates mW", "total mW"], rows, "llrllrlrrr"))
    lines.append("A group's gate power holds each gate, and the buffers below it, that clocks only that group.")
    lines.append("Gates shared by several groups stand only in the gate table. The duty is the share of the")
    lines.append("group's clock cycles, over the whole workload, in which the load enable is high. The cycles")
    lines.append("of the gated branches clk_write, clk_bank and clk_load are those of clk_core.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def analyse_command(arguments):
    started = time.time()
    if bool(arguments.signoff) == bool(arguments.estimate):
        raise Failure("give exactly one of --signoff and --estimate")
    source = read_signoff(arguments.signoff) if arguments.signoff else read_estimate(arguments.estimate)
    inputs = [("Netlist", arguments.netlist)]
    def_components = None
    if arguments.def_file:
        def_components = read_def_components(arguments.def_file)
        progress(f"read {len(def_components)} components from {arguments.def_file}")
        inputs.append(("DEF", arguments.def_file))
        if source["kind"] == "signoff":
            digest = sha256(arguments.def_file)
            read = [path for path, value in source["inputs"].items() if path.endswith(".def") and value == digest]
            if not read:
                raise Failure(f"{arguments.def_file} is not the DEF that the sign-off run read")
            progress(f"{arguments.def_file} is the DEF that sign-off read as {read[0]}")
    progress(f"reading the netlist {arguments.netlist}")
    design = Design(arguments.netlist)
    counts = read_enables(arguments.enables)
    inputs.append(("Enable counts", f"{arguments.enables} (own RTL simulation of the workload)"))
    result = analyse(source, design, def_components, counts, arguments.name)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_report(result, arguments.out, inputs)
    json_path = os.path.splitext(arguments.out)[0] + ".json"
    with open(json_path, "w") as handle:
        json.dump(result, handle, indent=1)
    progress(f"wrote {arguments.out} and {json_path}")
    print(f"power-groups: PASS, {len(result['groups'])} register groups, {milliwatts(result['total_w'])} mW, "
          f"{time.time() - started:.0f} s")


# Simulation of the enables

def prefixed(scope, condition):
    """Refer every name of an RTL condition to its instance below the bench."""
    path = "bench.dut." + (scope + "." if scope else "")
    return re.sub(r"(?<![\w.'$])([A-Za-z_]\w*)", lambda match: path + match.group(1), condition)


def enable_terms():
    terms = []
    for entry in GROUPS:
        if entry["source"] == "rtl":
            clock = "clk_core" if entry["clock"] in BRANCH_GATES else entry["clock"]
            terms.append((f"group/{entry['key']}", clock, prefixed(entry["scope"], entry["enable"])))
    for gate, (scope, condition, clock) in RTL_GATES.items():
        terms.append((f"gate/{gate}", clock, prefixed(scope, condition)))
    return terms


def write_harness(path):
    terms = enable_terms()
    lines = ["// Generated by flow/power_groups.py from its register groups; do not edit", "",
             "`timescale 1ns/1ps", "", f"module {HARNESS};", "", "  lbuf_tb bench ();", "",
             f"  longint high [{len(terms)}];", "  longint cycles [3];", "",
             "  initial begin", f"    for (int i = 0; i < {len(terms)}; i++) high[i] = 0;",
             "    for (int i = 0; i < 3; i++) cycles[i] = 0;", "  end", ""]
    clocks = ["clk_core", "clk_fill", "clk_reg"]
    for index, clock in enumerate(clocks):
        lines.append(f"  always @(posedge bench.dut.{clock}) begin")
        lines.append(f"    cycles[{index}]++;")
        for number, (_, term_clock, expression) in enumerate(terms):
            if term_clock == clock:
                lines.append(f"    if ({expression}) high[{number}]++;")
        lines += ["  end", ""]
    lines.append("  final begin")
    for number, (key, clock, _) in enumerate(terms):
        lines.append(f'    $display("ENABLE\\t{key}\\t{clock}\\t%0d\\t%0d\\t%0.1f", high[{number}], '
                     f"cycles[{clocks.index(clock)}], $realtime);")
    lines += ["  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return terms


def enables_command(arguments):
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.design) as handle:
        design = json.load(handle)
    folder = os.path.dirname(os.path.abspath(arguments.design))
    harness = os.path.join(arguments.out, f"{HARNESS}.sv")
    terms = write_harness(harness)
    progress(f"wrote {harness} with {len(terms)} conditions")
    try:
        files = simulation.kit_models(design.get("macros")) + [os.path.join(folder, name) for name in design["files"]] \
            + [os.path.join(folder, name) for name in design["bench"]["files"]] + [harness]
        file_list = simulation.write_file_list(os.path.join(arguments.out, "files.f"), files,
                                               simulation.design_defines(arguments.design))
    except (FileNotFoundError, KeyError) as error:
        raise Failure(f"missing simulation sources: {error}") from None
    progress("simulating the workload on the RTL")
    log_path = os.path.join(arguments.out, "enables.log")
    status, log = simulation.run(arguments.simulator, file_list, HARNESS, ["+test=workload"] + arguments.plusarg,
                                 log_path, arguments.timeout, lambda line: line.startswith(("BENCH", "FIGURE")))
    if status != 0 or "BENCH PASS" not in log:
        raise Failure(f"the workload did not pass on the RTL (status {status}, log {log_path})")
    found = re.findall(r"^ENABLE\t([^\t]+)\t(\w+)\t(\d+)\t(\d+)\t(\S+)$", log, re.M)
    if len(found) != len(terms):
        raise Failure(f"the simulation printed {len(found)} of {len(terms)} enable counts (log {log_path})")
    out = os.path.join(arguments.out, "enables.tsv")
    with open(out, "w") as handle:
        handle.write("key\tclock\thigh_cycles\tcycles\tend_ns\n")
        for row in found:
            handle.write("\t".join(row) + "\n")
    progress(f"wrote {out}")
    print(f"power-enables: PASS, {len(found)} conditions counted, {time.time() - started:.0f} s")


def compare_command(arguments):
    reports = []
    for path in (arguments.base, arguments.other):
        need(path, "the group report")
        with open(path) as handle:
            reports.append(json.load(handle))
    base, other = reports
    rows = []
    keys = [row["key"] for row in base["groups"]]
    other_groups = {row["key"]: row for row in other["groups"]}
    for row in base["groups"]:
        twin = other_groups.get(row["key"])
        if twin is None:
            raise Failure(f"group {row['key']} is missing from {arguments.other}")
        rows.append([row["unit"], row["group"], row["flops"], twin["flops"], duty_text(row["duty"]), duty_text(twin["duty"]),
                     milliwatts(row["total_w"]), milliwatts(twin["total_w"]),
                     f"{(twin['total_w'] - row['total_w']) * 1e3:+.3f}"])
    extra = sorted(set(other_groups) - set(keys))
    if extra:
        raise Failure(f"groups of {arguments.other} are not in {arguments.base}: {extra}")
    base_classes = {row["class"]: row for row in base["classes"]}
    class_rows = [[row["label"], base_classes[row["class"]]["cells"], row["cells"],
                   milliwatts(base_classes[row["class"]]["total_w"]), milliwatts(row["total_w"]),
                   f"{(row['total_w'] - base_classes[row['class']]['total_w']) * 1e3:+.3f}",
                   f"{(row['total_w'] / base_classes[row['class']]['total_w'] - 1) * 100:+.1f}%"
                   if base_classes[row["class"]]["total_w"] > 0 else "-"]
                  for row in other["classes"]]
    text = [f"Comparison of {other['name']} with {base['name']}", "",
            table(["class", f"cells {base['name']}", f"cells {other['name']}", f"{base['name']} mW",
                   f"{other['name']} mW", "change mW", "change"], class_rows, "lrrrrrr"), "",
            table(["unit", "group", f"flops {base['name']}", f"flops {other['name']}", f"duty {base['name']}",
                   f"duty {other['name']}", f"{base['name']} mW", f"{other['name']} mW", "change mW"], rows,
                  "llrrrrrrr"), "",
            f"Total: {milliwatts(base['total_w'])} mW in {base['name']} ({base['kind']}), "
            f"{milliwatts(other['total_w'])} mW in {other['name']} ({other['kind']}), "
            f"{(other['total_w'] - base['total_w']) * 1e3:+.3f} mW or "
            f"{(other['total_w'] / base['total_w'] - 1) * 100:+.1f}%",
            "A group's figure holds its flip-flops and the gates, with their buffers, that clock it alone."]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"power-compare: PASS, wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Split the power of the block by cell class, unit and register group.")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="write the group report of a sign-off folder or an estimate")
    report.add_argument("--signoff", help="sign-off output folder of a power check")
    report.add_argument("--estimate", help="folder written by flow/power_estimate.py")
    report.add_argument("--netlist", required=True, help="the netlist that the power table is of")
    report.add_argument("--def", dest="def_file", help="the DEF that the power table is of")
    report.add_argument("--enables", required=True, help="enable counts of the RTL simulation")
    report.add_argument("--name", required=True)
    report.add_argument("--out", required=True, help="report file; a .json beside it holds the same figures")
    enables = commands.add_parser("enables", help="count the RTL enables in a simulation of the workload")
    enables.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    enables.add_argument("--simulator", required=True)
    enables.add_argument("--plusarg", action="append", default=[])
    enables.add_argument("--timeout", type=int, default=600)
    enables.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare two group reports group by group")
    compare.add_argument("--base", required=True)
    compare.add_argument("--other", required=True)
    compare.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"report": analyse_command, "enables": enables_command, "compare": compare_command}[arguments.command](arguments)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"power-groups: FAIL, {arguments.command} stopped")
        return 1
    except OSError as error:
        print(f"FAIL {error}")
        print(f"power-groups: FAIL, {arguments.command} could not read or write a file")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
