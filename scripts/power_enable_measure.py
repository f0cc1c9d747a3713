#!/usr/bin/env python3
"""Measured saving of the stream-in write data and word pipeline enables: the flops' power on a power run made
before them against the gated flops, their clock gates and the buffers between, on a run made after."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_enable_estimate import ENABLES, FLOP, read_instances  # noqa: E402
from power_report import fail, open_text, table  # noqa: E402


def read_netlist(path):
    """Connections by instance, and the driving instance of every net."""
    text = open_text(path).read()
    pins, driver = {}, {}
    for cell, name, body in re.findall(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        name = name.replace("\\", "")
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        pins[name] = (cell, connections)
        for pin in ("X", "Y", "GCLK"):
            if pin in connections:
                driver[connections[pin]] = (name, cell)
    if not pins:
        fail("%s holds no cell" % path)
    return pins, driver


def clock_gate(net, pins, driver):
    """The clock gate above a clock pin's net and the buffers between."""
    buffers = []
    while net in driver:
        name, cell = driver[net]
        if cell.startswith("sg13g2_slgcp"):
            return name, buffers
        if not cell.startswith("sg13g2_buf"):
            break
        buffers.append(name)
        net = pins[name][1]["A"]
    return None, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="per-instance power file of a run without the enables")
    parser.add_argument("--after", required=True, help="per-instance power file of a run with them")
    parser.add_argument("--netlist", required=True, help="the final netlist of the run with them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_instances(args.before)
    after = read_instances(args.after)
    pins, driver = read_netlist(args.netlist)
    rows = []
    for name, pattern, _, free in ENABLES:
        old = [inst for inst, row in before.items() if re.match(pattern, inst) and row[0] == FLOP and
               not (free and re.search(free, inst))]
        new = [inst for inst, row in after.items() if re.match(pattern, inst) and row[0] == FLOP and
               not (free and re.search(free, inst))]
        gates, buffers, gated = set(), set(), []
        for inst in new:
            if inst not in pins:
                fail("%s is not in %s" % (inst, args.netlist))
            gate, path = clock_gate(pins[inst][1]["CLK"], pins, driver)
            if gate:
                gates.add(gate)
                buffers.update(path)
                gated.append(inst)
        if not old or not gated:
            fail("%s: no flop matches %s before or no gated flop after" % (name, pattern))
        old_w = sum(before[inst][3] for inst in old)
        flops_w = sum(after[inst][3] for inst in new)
        gates_w = sum(after[gate][3] for gate in gates)
        buffers_w = sum(after[buffer][3] for buffer in buffers)
        rows.append([name, "%d" % len(old), "%.3f" % (old_w * 1e3), "%d of %d" % (len(gated), len(new)), "%.3f" % (flops_w * 1e3),
                     "%d" % len(gates), "%.3f" % (gates_w * 1e3), "%.3f" % (buffers_w * 1e3),
                     "%.3f" % ((old_w - flops_w - gates_w - buffers_w) * 1e3)])
    text = table(["enable", "flops before", "mW", "flops after, gated", "mW", "gates", "mW", "buffers mW", "saving mW"],
                 rows, "Enables measured: %s against %s" % (args.after, args.before))
    text += "\nNot counted: the clock tree above the gates.\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
