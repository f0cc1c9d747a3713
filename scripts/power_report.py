#!/usr/bin/env python3
# Mooring-QP power measurement: the sign-off run's power broken down by kind, cell, unit, clock gate,
# repair stage and macro
import argparse
import collections
import json
import math
import os
import re
import sys

UNITS = ["u_mac_engine", "u_vector_unit", "u_matrix_mem", "u_sequencer", "u_regs", "u_stream_in",
         "u_stream_out", "u_axil_if", "u_clock_reset", "u_mem_p", "u_mem_d", "u_mem_r", "scan-out ports"]
MACROS = ["u_matrix_mem.u_mem_m0.u_macro", "u_matrix_mem.u_mem_m1.u_macro", "u_matrix_mem.u_mem_m2.u_macro",
          "u_matrix_mem.u_mem_m3.u_macro", "u_mem_p.u_macro", "u_mem_d.u_macro", "u_mem_r.u_macro"]
MACRO_LABELS = ["M0", "M1", "M2", "M3", "P", "D", "R"]
FLOP_SLEW_NS = 0.1


def fail(message):
    sys.exit("power-report: FAIL " + message)


def open_text(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    return open(path)


# Tables

def table(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[i])] + [len(row[i]) for row in cells]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip())
    lines.append(rule)
    for row in cells:
        line = []
        for i, value in enumerate(row):
            numeric = re.fullmatch(r"[-+]?[0-9.,]+ ?%?|[-+]?[0-9.]+e[-+][0-9]+", value) is not None
            line.append(value.rjust(widths[i]) if numeric and i > 0 else value.ljust(widths[i]))
        lines.append("  ".join(line).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return "%.3f" % (watts * 1e3)


def share(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "-"


# Sign-off figures

def read_report(path):
    with open_text(path) as file:
        try:
            report = json.load(file)
        except ValueError as error:
            fail("%s is not JSON: %s" % (path, error))
    try:
        figures = report["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        fail("%s has no checks.power.figures" % path)
    names = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "pad_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw",
             "workload_ns"]
    values = {}
    for name in names:
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            fail("%s has no figure %s" % (path, name))
        values[name] = float(figures[name]["value"])
    return values


def classify(name, master):
    """Cell kind and detail of one instance, from its name and master."""
    if master.startswith("RM_IHPSG13_1P_"):
        return "macro", master
    if re.fullmatch(r"FILLER_\d+_\d+", name) and re.fullmatch(r"sg13g2_fill_\d+", master):
        return "filler", master
    if re.fullmatch(r"(ANTENNA|macro_diode)_\d+", name) and master == "sg13g2_antennanp":
        return "antenna", master
    match = re.fullmatch(r"spare_(mac|vector|r|south|east|g)_\d+_(\w+)", name)
    if match:
        if master.startswith("sg13g2_sdfrbpq_"):
            return "spare", "flop"
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return "spare", "tie"
        return "spare", "logic"
    if re.fullmatch(r"sg13g2_tie(hi|lo)_\d+", name) and master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie", master
    if master == "sg13g2_slgcp_1" and re.fullmatch(r"_\d+_(_\d+)?|u_clock_reset\.u_axil_clock_gate\.u_cell",
                                                    name):
        return "clock gate", master
    if name.startswith("clkbuf_") and master.startswith("sg13g2_buf_"):
        return "clock buffer", master
    if re.fullmatch(r"hold\d+", name) and master.startswith("sg13g2_dlygate"):
        return "repair", "hold"
    if master.startswith("sg13g2_buf_"):
        for pattern, detail in ((r"(place|fanout|input|output)\d+", None), (r"wire\d+", "wire"),
                                (r"route_weak_\d+", "route_weak"),
                                (r"i_\d+_(?:route_repair|repair_eco|repair_final|repair_last)_(far|weak|path)_\d+",
                                 "route_repair_"),
                                (r"(rebuffer|split|load_slew|max_length|max_cap)\d+", None)):
            match = re.fullmatch(pattern, name)
            if match and detail == "route_repair_":
                return "repair", detail + match.group(1)
            if match:
                return "repair", detail or re.sub(r"^i_\d+_|_?\d+$", "", name)
    if master.startswith("sg13g2_sdfrbpq_") and "$_" in name:
        return "flop", master
    if re.fullmatch(r"_\d+_", name) and master.startswith("sg13g2_") and not re.match(
            r"sg13g2_(sdf|dlygate|fill|tie|antenna|slgcp)", master):
        return "logic", master
    fail("unknown cell kind: %s (%s)" % (name, master))


REPAIR_CLASS = {"hold": "hold delay cells", "place": "placement repair", "fanout": "placement repair",
                "input": "placement repair", "output": "placement repair", "wire": "route repair",
                "route_weak": "route repair", "route_repair_far": "route repair",
                "route_repair_weak": "route repair", "route_repair_path": "route repair", "rebuffer": "rebuffer and slew",
                "split": "rebuffer and slew", "load_slew": "rebuffer and slew",
                "max_length": "rebuffer and slew", "max_cap": "rebuffer and slew"}


def read_instances(path):
    """Per-instance power of the sign-off run: name -> (master, internal, switching, leakage, total) in W."""
    instances = {}
    with open_text(path) as file:
        header = file.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail("%s: unexpected header %r" % (path, header))
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s line %d: %d fields, not 6" % (path, number, len(fields)))
            name, master = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail("%s line %d: a power that is not a number" % (path, number))
            # Internal power can be slightly negative (antenna diodes), switching and leakage cannot
            if any(math.isnan(value) for value in values) or values[1] < 0 or values[2] < 0:
                fail("%s line %d: negative or undefined power" % (path, number))
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                fail("%s line %d: internal, switching and leakage do not add up to the total" % (path, number))
            if name in instances:
                fail("%s line %d: instance %s twice" % (path, number, name))
            classify(name, master)
            instances[name] = (master, *values)
    if not instances:
        fail("%s holds no instances" % path)
    return instances


# Connectivity

class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        current = None
        ended = None
        with open_text(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if ended is not None:
                    fail("%s line %d: text after the end line" % (path, number))
                if fields[0] == "instance" and len(fields) == 3:
                    current = fields[1].replace("\\", "")
                    if current in self.master:
                        fail("%s line %d: instance %s twice" % (path, number, current))
                    self.master[current] = fields[2]
                elif fields[0] == "pin" and len(fields) == 4 and current is not None:
                    pin, direction, net = fields[1:]
                    self.pins[current].append((pin, direction, net))
                    if direction == "OUTPUT":
                        if net in self.driver:
                            fail("%s line %d: net %s has two drivers" % (path, number, net))
                        self.driver[net] = (current, pin)
                    elif direction == "INPUT":
                        self.loads[net].append((current, pin))
                    else:
                        fail("%s line %d: pin direction %s" % (path, number, direction))
                elif fields[0] == "port" and len(fields) == 4:
                    port, direction, net = fields[1:]
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = (None, port)
                    elif direction == "OUTPUT":
                        self.loads[net].append((None, port))
                    else:
                        fail("%s line %d: port direction %s" % (path, number, direction))
                elif fields[0] == "end" and len(fields) == 2:
                    ended = int(fields[1])
                else:
                    fail("%s line %d: unrecognised line" % (path, number))
        if ended is None:
            fail("%s has no end line, so it is truncated" % path)
        if ended != len(self.master):
            fail("%s: %d instances, the end line says %d" % (path, len(self.master), ended))

    def outputs(self, inst):
        return [net for pin, direction, net in self.pins[inst] if direction == "OUTPUT"]

    def input_net(self, inst, name):
        for pin, direction, net in self.pins[inst]:
            if pin == name:
                return net
        return None


def read_names(path):
    names = set()
    ended = None
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if ended is not None:
                fail("%s line %d: text after the end line" % (path, number))
            if fields[0] == "instance" and len(fields) == 3:
                names.add(fields[1].replace("\\", ""))
            elif fields[0] == "end" and len(fields) == 2:
                ended = int(fields[1])
            else:
                fail("%s line %d: unrecognised line" % (path, number))
    if ended is None or ended != len(names):
        fail("%s is truncated" % path)
    return names


# Activity

ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    """Toggle rate per second and duty of every pin, by instance.pin or port name."""
    activity = {}
    tail = []
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            match = pattern.fullmatch(line)
            if match and not tail:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail("%s line %d: activity that is not a number" % (path, number))
                if rate < 0 or not 0 <= duty <= 1:
                    fail("%s line %d: activity out of range" % (path, number))
                activity[match.group(1).replace("\\", "")] = (rate, duty)
            elif line:
                tail.append(line)
                if tail != ACTIVITY_TAIL[:len(tail)]:
                    fail("%s line %d: unrecognised line" % (path, number))
    if tail != ACTIVITY_TAIL:
        fail("%s ends early, so it is truncated" % path)
    return activity


def pin_activity(activity, inst, pin):
    key = "%s.%s" % (inst, pin)
    if key not in activity:
        fail("activity file has no entry for %s" % key)
    return activity[key]


# Liberty

def liberty_block(text, start, what):
    """Text of the brace-balanced group that begins at the first '{' from start."""
    open_at = text.find("{", start)
    if open_at < 0:
        fail("Liberty: no group for %s" % what)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("Liberty: group of %s is not closed" % what)


def liberty_pin_power(path, cell, pin, slew):
    """(when, rise energy, fall energy) in pJ of the internal_power groups of one input pin."""
    with open_text(path) as file:
        text = file.read()
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not match:
        fail("%s has no cell %s" % (path, cell))
    body = liberty_block(text, match.end(), cell)
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), body)
    if not match:
        fail("%s: cell %s has no pin %s" % (path, cell, pin))
    pin_body = liberty_block(body, match.end(), cell + "/" + pin)
    groups = []
    for match in re.finditer(r"internal_power\s*\(\s*\)", pin_body):
        group = liberty_block(pin_body, match.end(), cell + "/" + pin + " internal_power")
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        energies = []
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r"\s*\(", group)
            if not found:
                fail("%s: %s/%s internal_power has no %s" % (path, cell, pin, edge))
            table_text = liberty_block(group, found.end(), edge)
            values = [float(value) for value in
                      re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?",
                                 re.search(r"values\s*\(([^)]*)\)", table_text).group(1))]
            index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table_text)
            if index is None:
                if len(values) != 1:
                    fail("%s: %s/%s %s has a table without an index" % (path, cell, pin, edge))
                energies.append(values[0])
                continue
            points = [float(value) for value in index.group(1).split(",")]
            if len(points) != len(values):
                fail("%s: %s/%s %s is not a one-dimensional table" % (path, cell, pin, edge))
            for i in range(len(points) - 1):
                if points[i] <= slew <= points[i + 1]:
                    ratio = (slew - points[i]) / (points[i + 1] - points[i])
                    energies.append(values[i] + ratio * (values[i + 1] - values[i]))
                    break
            else:
                fail("%s: slew %.3f ns is outside the table of %s/%s" % (path, slew, cell, pin))
        groups.append((when.group(1) if when else "", energies[0], energies[1]))
    if not groups:
        fail("%s: %s/%s has no internal power" % (path, cell, pin))
    return groups


def when_probability(expression, duty):
    """Probability of a Liberty 'when' term with every pin independent, as the sign-off's STA takes it."""
    expression = expression.replace("(", " ").replace(")", " ").replace("*", "&")
    probability = 1.0
    for term in [term.strip() for term in expression.split("&")]:
        if not term:
            continue
        negated = term.startswith("!")
        pin = term.lstrip("!").strip()
        if pin not in duty:
            fail("'when' term %s names an unknown pin" % term)
        probability *= (1.0 - duty[pin]) if negated else duty[pin]
    return probability


# Unit of the flattened registers

def rtl_output_nets(rtl_dir):
    """Top-level net -> instance of the unit whose output port drives it."""
    directions = {}
    for file_name in os.listdir(rtl_dir):
        if not file_name.endswith(".sv"):
            continue
        with open_text(os.path.join(rtl_dir, file_name)) as file:
            module = None
            for line in file:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    directions[module] = {}
                match = re.match(r"\s*(input|output)\s+logic\b.*?(\w+)\s*,?\s*(//.*)?$", line)
                if match and module:
                    directions[module][match.group(2)] = match.group(1)
    nets = {}
    module = None
    instance = None
    with open_text(os.path.join(rtl_dir, "mooring_qp.sv")) as file:
        for line in file:
            match = re.match(r"\s*(qp_\w+)\b", line)
            if match:
                module = match.group(1)
                if module not in directions:
                    fail("rtl: no module %s" % module)
                instance = None
            match = re.search(r"\b(u_\w+)\s*\($", line.rstrip())
            if match and module:
                instance = match.group(1)
            match = re.match(r"\s*\.(\w+)\s*\(\s*(\w+)", line)
            if match and module and instance:
                port, net = match.groups()
                if directions[module].get(port) == "output":
                    nets[net] = instance
    if not nets:
        fail("rtl: no unit outputs found in mooring_qp.sv")
    return nets


def register_unit(name, rtl_nets):
    match = re.match(r"(u_\w+)\.", name)
    if match:
        return match.group(1), "name"
    base = re.match(r"[A-Za-z_]\w*", name).group(0)
    if base not in rtl_nets:
        fail("register %s has no unit in its name and its net %s is driven by no unit in the RTL" % (name, base))
    return rtl_nets[base], "rtl"


def register_group(names):
    """First register of a list with its bit indices and flop suffix removed, for the tables."""
    if not names:
        return "(gates only)"
    return re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", sorted(names)[0]))


# Macro counts of the workload run

def read_simulation(path):
    counts = {}
    pins = {}
    cycles = None
    passed = False
    with open_text(path) as file:
        lines = [line.rstrip("\n") for line in file]
    if "POWER end" not in lines:
        fail("%s has no POWER end line, so it is truncated" % path)
    ended = False
    for number, line in enumerate(lines, 1):
        if line.startswith("POWER ") and ended:
            fail("%s line %d: a POWER line after the end line" % (path, number))
        if line == "POWER end":
            ended = True
        elif line == "BENCH PASS":
            passed = True
        match = re.fullmatch(r"POWER cycles (\d+) misaligned (\d+)", line)
        if match:
            cycles = int(match.group(1))
            if int(match.group(2)):
                fail("%s: %s matrix reads without a beat one clock earlier" % (path, match.group(2)))
        match = re.fullmatch(r"POWER macro (\d) reads (\d+)( used (\d+))? writes (\d+) idle_read (\d+) "
                             r"idle_write (\d+) idle (\d+) enabled_idle (\d+)", line)
        if match:
            index = int(match.group(1))
            counts[index] = {"reads": int(match.group(2)),
                             "used": int(match.group(4)) if match.group(4) else None,
                             "writes": int(match.group(5)), "idle_read": int(match.group(6)),
                             "idle_write": int(match.group(7)), "idle": int(match.group(8)),
                             "enabled_idle": int(match.group(9))}
        elif re.fullmatch(r"POWER macro (\d) men_wen_ren( [01]{3} \d+){8}", line):
            fields = line.split()
            pins[int(fields[2])] = {tuple(int(bit) for bit in fields[position]): int(fields[position + 1])
                                    for position in range(4, 20, 2)}
        elif line.startswith("POWER ") and not line.startswith("POWER cycles") and line != "POWER end":
            fail("%s line %d: unrecognised line %r" % (path, number, line))
    if not passed:
        fail("%s: the workload run did not pass" % path)
    if cycles is None or sorted(counts) != list(range(7)) or sorted(pins) != list(range(7)):
        fail("%s: the macro counts are missing" % path)
    for index, count in counts.items():
        state = pins[index]
        if len(state) != 8 or sum(state.values()) != cycles:
            fail("%s: macro %d's pin states add up to %d clocks of %d" % (path, index, sum(state.values()), cycles))
        kinds = {"reads": state[1, 0, 1], "writes": state[1, 1, 0] + state[1, 1, 1],
                 "idle_read": state[0, 0, 1] + state[0, 1, 1], "idle_write": state[0, 1, 0] + state[0, 1, 1],
                 "idle": state[0, 0, 0], "enabled_idle": state[1, 0, 0]}
        for kind, number in kinds.items():
            if count[kind] != number:
                fail("%s: macro %d has %d %s but %d in its pin states" % (path, index, count[kind], kind, number))
        count["pins"] = state
    return cycles, counts


def read_run_log(path):
    with open_text(path) as file:
        text = file.read()
    match = re.search(r"^SIGNOFF clock clk ([0-9.]+) (\d+)$", text, re.M)
    cycles = re.search(r"^note: (\d+) cycles,", text, re.M)
    if not match or not cycles:
        fail("%s has no clock line or cycle count" % path)
    return float(match.group(1)), int(cycles.group(1))


def read_power_libs(path):
    with open_text(path) as file:
        text = file.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail("%s has no library list" % path)
    return re.findall(r'"([^"]+)"', match.group(1))


# Report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--instances")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage-names", required=True, nargs="+")
    parser.add_argument("--simulation", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_report(os.path.join(args.signoff, "report.json"))
    instances = read_instances(args.instances or os.path.join(args.signoff, "power", "instances.tsv"))
    netlist = Netlist(args.netlist)
    if set(netlist.master) != set(instances):
        missing = sorted(set(netlist.master) ^ set(instances))
        fail("the database and instances.tsv differ in %d instances (%s ...)" % (len(missing), missing[0]))
    for name, row in instances.items():
        if netlist.master[name] != row[0]:
            fail("%s is %s in the database and %s in instances.tsv" % (name, netlist.master[name], row[0]))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    rtl_nets = rtl_output_nets(args.rtl)
    period_ns, signoff_cycles = read_run_log(os.path.join(args.signoff, "activity", "run.log"))
    libs = read_power_libs(os.path.join(args.signoff, "power", "power.tcl"))
    cell_lib = [lib for lib in libs if os.path.basename(lib).startswith("sg13g2_stdcell_")]
    if len(cell_lib) != 1:
        fail("power.tcl does not name one standard cell library")
    stage_names = []
    for path in args.stage_names:
        stage_names.append((os.path.basename(path).split(".")[0], read_names(path)))
    sim_cycles, counts = read_simulation(args.simulation)

    total = sum(row[4] for row in instances.values())
    kind_of = {name: classify(name, row[0]) for name, row in instances.items()}
    power = {name: row[4] for name, row in instances.items()}
    out = []

    # 1. Split by kind
    rows = []
    for label, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
                       ("pad", "pad_power_mw")):
        rows.append((label, "%.3f" % figures[key], share(figures[key], figures["power_mw"])))
    rows.append(("total", "%.3f" % figures["power_mw"], "100.0"))
    out.append(table(["group", "mW", "%"], rows, "Power by kind"))
    out.append("Internal %.3f mW, switching %.3f mW, leakage %.3f mW. Window %.1f us.\n\n"
               % (figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"],
                  figures["workload_ns"] / 1e3))
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3:
        fail("instances.tsv adds up to %.4f mW, the report says %.4f mW" % (total * 1e3, figures["power_mw"]))

    # Clock network from the clk port
    clock_group = {}
    gate_sinks = collections.defaultdict(list)
    gate_children = collections.defaultdict(list)
    gate_parent = {}
    flop_clock = {}
    macro_clock = set()
    axil_gate = "u_clock_reset.u_axil_clock_gate.u_cell"
    clk_net = netlist.ports.get("clk", (None, None))[1]
    if clk_net is None:
        fail("the database has no clk port")
    clock_repair = []
    stack = [(clk_net, None)]
    while stack:
        net, gate = stack.pop()
        for inst, pin in netlist.loads[net]:
            kind = kind_of.get(inst, (None,))[0]
            if kind == "clock buffer" and pin == "A":
                if gate is None:
                    clock_group[inst] = "above the gates"
                elif gate == axil_gate:
                    clock_group[inst] = "axil_clk tree"
                else:
                    clock_group[inst] = "below the gates"
                stack += [(output, gate) for output in netlist.outputs(inst)]
            elif kind == "clock gate" and pin == "CLK":
                gate_parent[inst] = gate
                if gate is not None:
                    gate_children[gate].append(inst)
                stack += [(output, inst) for output in netlist.outputs(inst)]
            elif kind in ("flop", "spare") and pin == "CLK":
                flop_clock[inst] = gate
                if gate is not None:
                    gate_sinks[gate].append(inst)
            elif kind == "macro" and pin == "A_CLK":
                macro_clock.add(inst)
            elif kind == "antenna":
                continue
            elif kind == "repair" and pin == "A":
                # repair_design may buffer a long trunk net after the tree is built. Such a buffer is counted
                # as a clock buffer of its place in the tree.
                clock_repair.append(inst)
                kind_of[inst] = ("clock buffer", kind_of[inst][1])
                clock_group[inst] = "above the gates" if gate is None else (
                    "axil_clk tree" if gate == axil_gate else "below the gates")
                stack += [(output, gate) for output in netlist.outputs(inst)]
            else:
                fail("unexpected load %s/%s on clock net %s" % (inst, pin, net))
    for name, kind in kind_of.items():
        if kind[0] == "clock buffer" and name not in clock_group:
            fail("clock buffer %s is not on the clk tree" % name)
        if kind[0] == "clock gate" and name not in gate_parent:
            fail("clock gate %s is not on the clk tree" % name)
        if (kind[0] == "flop" or kind == ("spare", "flop")) and name not in flop_clock:
            fail("flop %s has no clock from clk" % name)

    # Units of registers and endpoints
    unit_of = {}
    naming = collections.Counter()
    for name, kind in kind_of.items():
        if kind[0] == "flop":
            unit_of[name], how = register_unit(name, rtl_nets)
            naming[how] += 1
        elif kind[0] == "macro":
            unit_of[name] = name.split(".")[0]
        elif kind[0] == "spare":
            unit_of[name] = "spares"

    def gate_units(gate):
        units = set(unit_of[sink] for sink in gate_sinks[gate])
        for child in gate_children[gate]:
            units |= gate_units(child)
        return units

    gate_unit_sets = {gate: gate_units(gate) for gate in gate_parent}
    all_units = UNITS + ["spares"]
    bit = {unit: 1 << index for index, unit in enumerate(all_units)}
    classes = ["data", "scan data", "scan enable", "reset", "clock enable", "macro", "output port", "spare"]
    class_bit = {label: 1 << index for index, label in enumerate(classes)}
    port_unit = {}
    for port, (direction, net) in netlist.ports.items():
        if direction != "OUTPUT":
            continue
        base = re.match(r"\w+", port).group(0)
        if base == "scan_out":
            port_unit[port] = "scan-out ports"
        elif base in rtl_nets:
            port_unit[port] = rtl_nets[base]
        else:
            fail("output port %s is driven by no unit in the RTL" % port)

    def endpoint(inst, pin):
        """(unit mask, class mask) of a load pin that ends a cone, or None to walk on."""
        if inst is None:
            return bit[port_unit[pin]], class_bit["scan data" if pin.startswith("scan_out") else "output port"]
        kind = kind_of[inst]
        if kind[0] == "flop":
            label = {"D": "data", "SCD": "scan data", "SCE": "scan enable", "RESET_B": "reset"}.get(pin)
            if label is None:
                fail("cone reaches flop pin %s/%s" % (inst, pin))
            return bit[unit_of[inst]], class_bit[label]
        if kind[0] == "spare":
            return bit["spares"], class_bit["spare"]
        if kind[0] == "macro":
            return bit[unit_of[inst]], class_bit["macro"]
        if kind[0] == "clock gate":
            label = {"GATE": "clock enable", "SCE": "scan enable"}.get(pin)
            if label is None:
                fail("cone reaches clock gate pin %s/%s" % (inst, pin))
            mask = 0
            for unit in gate_unit_sets[inst]:
                mask |= bit[unit]
            return mask, class_bit[label]
        if kind[0] == "antenna":
            return 0, 0
        if kind[0] in ("logic", "repair", "tie"):
            return None
        fail("cone reaches %s %s/%s" % (kind[0], inst, pin))

    cone = {}
    walked = [name for name, kind in kind_of.items() if kind[0] in ("logic", "repair", "tie")]
    for start in walked:
        if start in cone:
            continue
        stack = [(start, False)]
        while stack:
            inst, done = stack.pop()
            if inst in cone:
                continue
            loads = [load for net in netlist.outputs(inst) for load in netlist.loads[net]]
            if not done:
                stack.append((inst, True))
                for load_inst, pin in loads:
                    if endpoint(load_inst, pin) is None and load_inst not in cone:
                        stack.append((load_inst, False))
                continue
            units = 0
            ends = 0
            for load_inst, pin in loads:
                found = endpoint(load_inst, pin)
                if found is None:
                    if load_inst not in cone:
                        fail("combinational loop through %s" % load_inst)
                    found = cone[load_inst]
                units |= found[0]
                ends |= found[1]
            cone[inst] = (units, ends)

    # 2. Cell kinds
    clock_names = {"above the gates": "clock buffers above the gates (clk tree)",
                   "axil_clk tree": "clock buffers of the axil_clk tree (below its gate)",
                   "below the gates": "clock buffers below the register gates"}
    cell_rows = collections.OrderedDict()
    for label in ["flops", "spare flops", "clock gates"] + list(clock_names.values()) + \
            ["hold delay cells", "placement repair", "route repair", "rebuffer and slew",
             "logic", "spare logic", "tie cells", "antenna and filler", "macros"]:
        cell_rows[label] = [0, 0.0]
    for name, kind in kind_of.items():
        if kind[0] == "flop":
            label = "flops"
        elif kind[0] == "spare":
            label = {"flop": "spare flops", "tie": "tie cells", "logic": "spare logic"}[kind[1]]
        elif kind[0] == "clock gate":
            label = "clock gates"
        elif kind[0] == "clock buffer":
            label = clock_names[clock_group[name]]
        elif kind[0] == "repair":
            label = REPAIR_CLASS[kind[1]]
        elif kind[0] == "logic":
            label = "logic"
        elif kind[0] == "tie":
            label = "tie cells"
        elif kind[0] in ("antenna", "filler"):
            label = "antenna and filler"
        else:
            label = "macros"
        cell_rows[label][0] += 1
        cell_rows[label][1] += power[name]
    rows = [(label, count, mw(watts), share(watts, total)) for label, (count, watts) in cell_rows.items()]
    rows.append(("total", len(instances), mw(total), "100.0"))
    out.append(table(["cell kind", "cells", "mW", "%"], rows, "Power by cell kind"))
    repair_rows = collections.OrderedDict()
    for name, kind in kind_of.items():
        if kind[0] == "repair":
            entry = repair_rows.setdefault(kind[1], [0, 0.0])
            entry[0] += 1
            entry[1] += power[name]
    rows = [(label, REPAIR_CLASS[label], count, mw(watts)) for label, (count, watts) in
            sorted(repair_rows.items(), key=lambda item: -item[1][1])]
    out.append(table(["name", "kind", "cells", "mW"], rows, "Repair and hold cells by name"))
    repair_units = collections.OrderedDict()
    for name, kind in kind_of.items():
        if kind[0] != "repair":
            continue
        units = [unit for unit in UNITS + ["spares"] if cone[name][0] & bit[unit]] or ["no endpoint"]
        for unit in units:
            entry = repair_units.setdefault(unit, collections.Counter())
            entry[REPAIR_CLASS[kind[1]]] += power[name] / len(units)
    repair_labels = ["placement repair", "route repair", "hold delay cells", "rebuffer and slew"]
    rows = [(unit,) + tuple(mw(entry[label]) for label in repair_labels) + (mw(sum(entry.values())),)
            for unit, entry in sorted(repair_units.items(), key=lambda item: -sum(item[1].values()))
            if sum(entry.values()) > 0]
    out.append(table(["unit"] + [label + " mW" for label in repair_labels] + ["total mW"], rows,
                     "Repair and hold cells by unit (cone rule)"))

    # 3. Units
    unit_rows = collections.OrderedDict(
        (unit, {"registers": 0, "register_w": 0.0, "cone": 0.0, "macro_w": 0.0, "other_w": 0.0})
        for unit in all_units + ["clock tree", "no endpoint", "antenna and filler"])
    for name, kind in kind_of.items():
        watts = power[name]
        if kind[0] == "flop":
            unit_rows[unit_of[name]]["registers"] += 1
            unit_rows[unit_of[name]]["register_w"] += watts
        elif kind[0] == "macro":
            unit_rows[unit_of[name]]["macro_w"] += watts
        elif kind[0] == "spare":
            unit_rows["spares"]["other_w"] += watts
        elif kind[0] in ("clock gate", "clock buffer"):
            unit_rows["clock tree"]["other_w"] += watts
        elif kind[0] in ("antenna", "filler"):
            unit_rows["antenna and filler"]["other_w"] += watts
        else:
            units = [unit for unit in all_units if cone[name][0] & bit[unit]]
            if not units:
                unit_rows["no endpoint"]["cone"] += watts
            for unit in units:
                unit_rows[unit]["cone"] += watts / len(units)
    rows = []
    for unit, entry in unit_rows.items():
        whole = entry["register_w"] + entry["cone"] + entry["macro_w"] + entry["other_w"]
        rows.append((unit, entry["registers"] or "", mw(entry["register_w"]) if entry["registers"] else "",
                     mw(entry["cone"]) if entry["cone"] else "", mw(entry["macro_w"]) if entry["macro_w"] else "",
                     mw(entry["other_w"]) if entry["other_w"] else "", mw(whole), share(whole, total)))
    rows.append(("total", sum(entry["registers"] for entry in unit_rows.values()), "", "", "", "", mw(total),
                 "100.0"))
    out.append(table(["unit", "registers", "registers mW", "cone mW", "macros mW", "other mW", "total mW", "%"],
                     rows, "Power by unit"))
    shared_cells = sum(1 for name in walked if bin(cone[name][0]).count("1") > 1)
    lost_cells = [name for name in walked if not cone[name][0]]
    out.append("Registers take the unit in their names (%d) or, for %d flattened names, the unit whose output "
               "port drives the net that the register is named after in the top level. Every other logic, "
               "repair, hold and tie cell is walked forward through logic to register D, SCD, SCE and "
               "RESET_B pins, clock gate enables, macro inputs and output ports, and its power is shared "
               "equally among the units reached (%d of %d cells reach more than one, %d reach none). A clock "
               "gate's enable counts for the units of its sinks.\n\n"
               % (naming["name"], naming["rtl"], shared_cells, len(walked), len(lost_cells)))

    # 4. Clock tree
    duty = {}

    def flop_clock_pin_w(name):
        master = instances[name][0]
        if master not in flop_groups:
            flop_groups[master] = liberty_pin_power(cell_lib[0], master, "CLK", FLOP_SLEW_NS)
        rate = pin_activity(activity, name, "CLK")[0]
        for pin in ("D", "SCD", "SCE", "RESET_B", "Q"):
            duty[pin] = pin_activity(activity, name, pin)[1]
        energy = sum(when_probability(when, duty) * (rise + fall) for when, rise, fall in flop_groups[master])
        return energy * 1e-12 * rate / 2.0

    flop_groups = {}
    clock_rows = collections.OrderedDict()
    for label in ["clock buffers above the gates", "clock gates on the clk tree",
                  "axil_clk tree buffers", "clock gates below the axil_clk gate",
                  "clock buffers below the register gates", "flop clock pins, ungated (estimate)",
                  "flop clock pins, gated (estimate)"]:
        clock_rows[label] = [0, 0.0]
    for name, group in clock_group.items():
        label = {"above the gates": "clock buffers above the gates", "axil_clk tree": "axil_clk tree buffers",
                 "below the gates": "clock buffers below the register gates"}[group]
        clock_rows[label][0] += 1
        clock_rows[label][1] += power[name]
    for gate, parent in gate_parent.items():
        label = "clock gates on the clk tree" if parent is None else "clock gates below the axil_clk gate"
        clock_rows[label][0] += 1
        clock_rows[label][1] += power[gate]
    clock_pin_w = {}
    for name, gate in flop_clock.items():
        clock_pin_w[name] = flop_clock_pin_w(name)
        label = "flop clock pins, ungated (estimate)" if gate is None else "flop clock pins, gated (estimate)"
        clock_rows[label][0] += 1
        clock_rows[label][1] += clock_pin_w[name]
    network_w = sum(entry[1] for label, entry in clock_rows.items() if "flop" not in label)
    rows = [(label, count, mw(watts), share(watts, total)) for label, (count, watts) in clock_rows.items()]
    rows.append(("clock network (buffers and gates)", sum(entry[0] for label, entry in clock_rows.items()
                                                          if "flop" not in label), mw(network_w),
                 share(network_w, total)))
    all_flops_w = sum(power[name] for name in flop_clock)
    out.append(table(["part", "cells", "mW", "%"], rows, "Clock tree"))
    levels = collections.OrderedDict()
    for name, group in sorted(clock_group.items()):
        if group == "below the gates":
            continue
        label = re.sub(r"_\d+", "_N", name)
        entry = levels.setdefault(label, [0, 0.0, set()])
        entry[0] += 1
        entry[1] += power[name]
        entry[2].add(instances[name][0].replace("sg13g2_", ""))
    rows = [(label, ",".join(sorted(entry[2])), entry[0], mw(entry[1])) for label, entry in
            sorted(levels.items(), key=lambda item: -item[1][1])]
    out.append(table(["names", "masters", "cells", "mW"], rows, "Clock buffers above the register gates"))
    out.append("The command's clock group is %.3f mW. The flops' clock pins are estimated from the Liberty "
               "CLK-pin energies at %.2f ns slew and the activity file's pin duties, taken independent as "
               "the sign-off's analysis takes them: %.3f mW of the flops' %.3f mW (%.0f %%).\n\n"
               % (figures["clock_power_mw"], FLOP_SLEW_NS, sum(clock_pin_w.values()) * 1e3, all_flops_w * 1e3,
                  100.0 * sum(clock_pin_w.values()) / all_flops_w))

    # 5. Clock gates
    gate_rows = []
    for gate in gate_parent:
        rate, gate_duty = pin_activity(activity, gate, "GATE")
        sinks = gate_sinks[gate]
        below = [inst for net in netlist.outputs(gate) for inst, pin in netlist.loads[net]
                 if clock_group.get(inst) in ("below the gates", "axil_clk tree")]
        sink_w = sum(power[sink] for sink in sinks)
        units = sorted(set(unit_of[sink] for sink in sinks))
        gate_rows.append({"gate": gate, "duty": gate_duty, "sinks": len(sinks), "units": units,
                          "gate_w": power[gate] + sum(power[inst] for inst in below),
                          "sink_w": sink_w, "children": len(gate_children[gate]),
                          "enable": netlist.input_net(gate, "GATE")})
    bins = [(0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 0.9), (0.9, 1.0001)]
    rows = []
    for low, high in bins:
        chosen = [row for row in gate_rows if low <= row["duty"] < high]
        rows.append(("%.2f to %.2f" % (low, min(high, 1.0)), len(chosen), sum(row["sinks"] for row in chosen),
                     mw(sum(row["gate_w"] for row in chosen)), mw(sum(row["sink_w"] for row in chosen))))
    rows.append(("all", len(gate_rows), sum(row["sinks"] for row in gate_rows),
                 mw(sum(row["gate_w"] for row in gate_rows)), mw(sum(row["sink_w"] for row in gate_rows))))
    out.append(table(["enable duty", "gates", "sinks", "gate and its buffer mW", "sink flops mW"], rows,
                     "Clock gates by enable duty"))
    sink_counts = collections.Counter(row["sinks"] for row in gate_rows)
    rows = [(sinks, count) for sinks, count in sorted(sink_counts.items())]
    out.append(table(["sinks", "gates"], rows, "Clock gates by sink count"))
    unit_gates = collections.OrderedDict()
    for row in gate_rows:
        unit = ",".join(row["units"]) or "(none)"
        entry = unit_gates.setdefault(unit, [0, 0, 0.0, 0, 0.0])
        entry[0] += 1
        entry[1] += row["sinks"]
        entry[2] += row["duty"]
        entry[3] += 1 if row["duty"] > 0.9 else 0
        entry[4] += row["duty"] * row["sinks"]
    rows = [(unit, entry[0], entry[1], "%.2f" % (entry[2] / entry[0]), "%.2f" % (entry[4] / entry[1]), entry[3])
            for unit, entry in sorted(unit_gates.items(), key=lambda item: -item[1][0])]
    out.append(table(["unit of the sinks", "gates", "sinks", "mean duty", "duty by sinks", "duty > 0.9"], rows,
                     "Clock gates by unit"))
    rows = []
    for row in sorted(gate_rows, key=lambda row: -row["duty"] * row["sinks"])[:15]:
        rows.append((row["gate"], register_group(gate_sinks[row["gate"]]), "%.3f" % row["duty"], row["sinks"],
                     ",".join(row["units"]),
                     "%.2f" % (row["duty"] * row["sinks"]), "yes" if row["duty"] > 0.9 else ""))
    out.append(table(["gate", "sinks (first)", "duty", "sinks", "unit", "duty x sinks", "duty > 0.9"], rows,
                     "Gates with the highest duty x sinks"))
    high = [row for row in gate_rows if row["duty"] > 0.9]
    out.append("%d gates have an enable duty above 0.9, with %d sinks; their flops draw %.3f mW and the gates "
               "with their buffers %.3f mW.\n\n" % (len(high), sum(row["sinks"] for row in high),
                                                   sum(row["sink_w"] for row in high) * 1e3,
                                                   sum(row["gate_w"] for row in high) * 1e3))
    rows = [(row["gate"], register_group(gate_sinks[row["gate"]]), "%.3f" % row["duty"], row["sinks"],
             mw(row["sink_w"])) for row in sorted(high, key=lambda row: -row["duty"])]
    if rows:
        out.append(table(["gate", "sinks (first)", "duty", "sinks", "sink flops mW"], rows,
                         "Gates with an enable duty above 0.9"))
    by_enable = collections.OrderedDict()
    for row in gate_rows:
        entry = by_enable.setdefault(row["enable"], [0, 0, row["duty"], set()])
        entry[0] += 1
        entry[1] += row["sinks"]
        entry[3].update(row["units"])
    rows = [(net, entry[0], entry[1], "%.3f" % entry[2], ",".join(sorted(entry[3])),
             register_group([sink for row in gate_rows if row["enable"] == net for sink in gate_sinks[row["gate"]]]))
            for net, entry in sorted(by_enable.items(), key=lambda item: -item[1][1] * item[1][2])[:10]]
    out.append(table(["enable net", "gates", "sinks", "duty", "unit", "sinks (first)"], rows,
                     "Enables shared by gate copies, highest duty x sinks (%d enables)" % len(by_enable)))

    # 6. Repair and hold cells by stage
    first_stage = {}
    for name, kind in kind_of.items():
        if kind[0] != "repair":
            continue
        for stage, names in stage_names:
            if name in names:
                first_stage[name] = stage
                break
        else:
            fail("%s is in no stage database" % name)
    stage_order = [stage for stage, names in stage_names]
    cells = collections.OrderedDict()
    for name, stage in first_stage.items():
        key = (kind_of[name][1], stage)
        entry = cells.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += power[name]
    rows = [(REPAIR_CLASS[kind], kind, stage, count, mw(watts)) for (kind, stage), (count, watts) in
            sorted(cells.items(), key=lambda item: (list(REPAIR_CLASS).index(item[0][0]),
                                                    stage_order.index(item[0][1])))]
    repair_total = [sum(entry[0] for entry in cells.values()), sum(entry[1] for entry in cells.values())]
    rows.append(("total", "", "", repair_total[0], mw(repair_total[1])))
    out.append(table(["kind", "name", "first stage", "cells", "mW"], rows,
                     "Repair and hold cells by the stage that inserted them"))
    hold_rows = collections.OrderedDict()
    for name, kind in kind_of.items():
        if kind != ("repair", "hold"):
            continue
        ends = cone[name][1]
        if ends == class_bit["scan data"]:
            label = "scan paths only (SCD pins, scan_out ports)"
        elif ends == class_bit["macro"]:
            label = "macro inputs only"
        elif ends & class_bit["scan data"]:
            label = "scan data and other endpoints"
        elif ends == class_bit["data"]:
            label = "flop D pins only"
        else:
            label = "other or mixed endpoints"
        entry = hold_rows.setdefault((label, first_stage[name]), [0, 0.0])
        entry[0] += 1
        entry[1] += power[name]
    rows = [(label, stage, count, mw(watts)) for (label, stage), (count, watts) in
            sorted(hold_rows.items(), key=lambda item: (item[0][0], stage_order.index(item[0][1])))]
    out.append(table(["hold cells ending on", "first stage", "cells", "mW"], rows, "Hold cells by endpoint"))

    # 7. Macros
    window_s = sim_cycles * period_ns * 1e-9
    rows = []
    counts_rows = []
    totals = [0.0, 0.0, 0.0, 0.0]
    parts = collections.OrderedDict((label, 0.0) for label in ("reads", "unused reads (part of the reads)", "writes",
                                                               "idle clocks with A_REN high",
                                                               "idle clocks with A_WEN high"))
    for index, name in enumerate(MACROS):
        master = instances[name][0]
        lib = os.path.join(args.signoff, "power", "macro0.lib" if "512x64" in master else "macro1.lib")
        groups = liberty_pin_power(lib, master, "A_CLK", 0.1)
        energy = {}
        for when, rise, fall in groups:
            state = tuple(sorted(term.strip() for term in when.split("&")))
            energy[state] = rise + fall
        read_state = tuple(sorted(("A_MEN", "A_REN", "!A_WEN")))
        write_state = tuple(sorted(("!A_REN", "A_MEN", "A_WEN")))
        idle_read_state = tuple(sorted(("!A_MEN", "!A_WEN", "A_REN")))
        idle_write_state = tuple(sorted(("!A_MEN", "!A_REN", "A_WEN")))
        for state in (read_state, write_state, idle_read_state, idle_write_state):
            if state not in energy:
                fail("%s: %s/A_CLK has no state %s" % (lib, master, " & ".join(state)))
        count = counts[index]
        physical_j = (count["reads"] * energy[read_state] + count["writes"] * energy[write_state]
                      + count["idle_read"] * energy[idle_read_state]
                      + count["idle_write"] * energy[idle_write_state]) * 1e-12
        physical_w = physical_j / window_s
        pins = {pin.replace("A_", ""): pin_activity(activity, name, pin)[1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        clock_rate = pin_activity(activity, name, "A_CLK")[0]
        sta_w = sum(when_probability(when.replace("A_", ""), pins) * rise * 1e-12 * clock_rate / 2.0
                    + when_probability(when.replace("A_", ""), pins) * fall * 1e-12 * clock_rate / 2.0
                    for when, rise, fall in groups)
        command_w = instances[name][4]
        corrected = command_w - sta_w + physical_w
        totals[0] += command_w
        totals[1] += sta_w
        totals[2] += physical_w
        totals[3] += corrected
        used = count["used"]
        if used is not None:
            parts["unused reads (part of the reads)"] += (count["reads"] - used) * energy[read_state] * 1e-12
        parts["reads"] += count["reads"] * energy[read_state] * 1e-12
        parts["writes"] += count["writes"] * energy[write_state] * 1e-12
        parts["idle clocks with A_REN high"] += count["idle_read"] * energy[idle_read_state] * 1e-12
        parts["idle clocks with A_WEN high"] += count["idle_write"] * energy[idle_write_state] * 1e-12
        counts_rows.append((MACRO_LABELS[index], count["reads"], used if used is not None else "",
                            count["reads"] - used if used is not None else "", count["writes"],
                            count["idle_read"], count["idle_write"]))
        rows.append((MACRO_LABELS[index], mw(command_w), mw(sta_w), mw(physical_w),
                     "%+.3f" % ((physical_w - sta_w) * 1e3), mw(corrected)))
    out.append(table(["macro", "enabled reads", "used", "unused", "writes", "idle, A_REN high",
                      "idle, A_WEN high"], counts_rows,
                     "Macro accesses over the workload (%d clocks)" % sim_cycles))
    rows.append(("all", mw(totals[0]), mw(totals[1]), mw(totals[2]), "%+.3f" % ((totals[2] - totals[1]) * 1e3),
                 mw(totals[3])))
    out.append(table(["macro", "command mW", "clock pin, independent mW", "clock pin, from counts mW",
                      "difference mW", "command with counts mW"], rows, "Macro power"))
    rows = [(label, "%.1f" % (joules * 1e9), mw(joules / window_s)) for label, joules in parts.items()]
    out.append(table(["macro clock edges", "nJ", "mW"], rows, "Macro energy from the counts (all seven)"))
    out.append("Window: %d clocks of %.3f ns (%.1f us) in the simulation, %d in the sign-off run. The command's "
               "macro group is %.3f mW.\n\n" % (sim_cycles, period_ns, window_s * 1e6, signoff_cycles,
                                                 figures["macro_power_mw"]))
    if sim_cycles != signoff_cycles:
        out.append("The simulated window differs from the sign-off run's by %d clocks.\n\n"
                   % (sim_cycles - signoff_cycles))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power_report.rst"), "w") as file:
        file.write("\n".join(out))
    print("power-report: PASS %d instances, %.3f mW, tables in %s"
          % (len(instances), total * 1e3, os.path.join(args.out, "power_report.rst")))


if __name__ == "__main__":
    main()
