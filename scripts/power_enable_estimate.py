#!/usr/bin/env python3
"""Saving of a register enable, estimated on a sign-off power run before the enable is made."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_report import fail, open_text, read_activity, table  # noqa: E402

# Enables of the next base: the flops that the enable gates, the net whose probability is the enable's
# duty, and the flops left on the free clock
ENABLES = [
    ("stream-in write data", r"^host_data\[\d+\]", "host_write$_DFF_PN0_.D", None),
    ("sequencer word pipeline", r"^u_sequencer\.word_pipe\[\d+\]", "u_sequencer.word_pipe[139]$_DFF_PN0_.Q",
     r"\[\d*9\]"),
]
GATE_SINKS = 8
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"


def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "cell", "internal_w", "switching_w"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: unparsed line" % (path, number))
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off power run's folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))

    # A flop's clock-pin share of its internal power is that of the quietest flop of its kind on the free
    # clock, whose data pins hardly toggle.
    clock_rate = activity["clk"][0]
    quiet = [internal for inst, (cell, internal, _, _) in instances.items()
             if cell == FLOP and activity.get(inst + ".CLK", (0, 0))[0] > 0.99 * clock_rate]
    if not quiet:
        fail("no %s in the power run" % FLOP)
    clock_w = min(quiet)
    gates = [total for cell, _, _, total in instances.values() if cell == GATE]
    if not gates:
        fail("no %s in the power run" % GATE)
    gate_w = sum(gates) / len(gates)

    rows = []
    for name, pattern, duty_net, free in ENABLES:
        flops = [inst for inst, row in instances.items() if re.match(pattern, inst) and row[0] == FLOP and
                 not (free and re.search(free, inst))]
        if not flops:
            fail("%s: no flop matches %s" % (name, pattern))
        if duty_net not in activity:
            fail("%s: no activity for %s" % (name, duty_net))
        duty = activity[duty_net][1]
        internal_w = sum(instances[inst][1] for inst in flops)
        saved_w = len(flops) * clock_w * (1.0 - duty)
        copies = math.ceil(len(flops) / GATE_SINKS)
        cost_w = copies * gate_w
        rows.append([name, str(len(flops)), "%.4f" % duty, "%.3f" % (internal_w * 1e3), "%.3f" % (saved_w * 1e3),
                     str(copies), "%.3f" % (cost_w * 1e3), "%.3f" % ((saved_w - cost_w) * 1e3)])

    text = table(["enable", "flops", "duty", "flops now mW", "clock pins saved mW", "gates", "gates mW",
                  "saving mW"], rows,
                 "Enable estimates on %s: clock-pin share %.2f uW a flop, %.2f uW a clock gate"
                 % (args.signoff, clock_w * 1e6, gate_w * 1e6))
    # The leaf nets' own saving is left out, and neither register drives a macro pin: the write data reach
    # the macros through the matrix memory's and the vector unit's write registers, which load only on a
    # write.
    text += "\nNot counted: the clock leaf nets' switching (a further saving).\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
