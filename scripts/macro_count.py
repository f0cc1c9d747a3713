#!/usr/bin/env python3
# Counted power of the seven SRAM macros over one revision's workload, held to the specification's bound
import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_report  # noqa: E402
from power_report import (MACRO_LABELS, MACROS, liberty_pin_power, pin_activity, read_activity,  # noqa: E402
                          read_run_log, read_simulation, table, when_probability)

PINS = ("A_MEN", "A_WEN", "A_REN")
STATES = [(enable, write, read) for enable in (0, 1) for write in (0, 1) for read in (0, 1)]

# A_CLK's internal power tables in both macros' Liberty are scalar, so this slew selects nothing; it is the
# value that the power report passes, near the clock pins' 129 ps.
CLOCK_SLEW_NS = 0.1

# The sign-off run simulates the same workload, so the share of clocks on which it enables and writes each
# macro must agree with the counts. Its activity file rounds the duties to six digits.
ACCESS_PINS = ("A_MEN", "A_WEN")
MAX_DUTY_DIFFERENCE = 1e-4


def fail(message):
    sys.exit("macro-count: FAIL " + message)


# The readers shared with the power report fail under this check's name
power_report.fail = fail


def read_macro_instances(path):
    """The seven macros' rows of the command's per-instance file, and the sum of every row in W."""
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    rows = {}
    total = 0.0
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail("%s: unexpected header %r" % (path, header))
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s line %d: %d fields, not 6" % (path, number, len(fields)))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail("%s line %d: a power that is not a number" % (path, number))
            if any(math.isnan(value) for value in values):
                fail("%s line %d: undefined power" % (path, number))
            total += values[3]
            if fields[0] in MACROS:
                if fields[0] in rows:
                    fail("%s line %d: instance %s twice" % (path, number, fields[0]))
                rows[fields[0]] = (fields[1], values[3])
    for name in MACROS:
        if name not in rows:
            fail("%s has no macro %s" % (path, name))
    return rows, total


def read_figures(path):
    """The command's power figures in mW, or None when its report has none."""
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    with open(path) as file:
        try:
            report = json.load(file)
        except ValueError as error:
            fail("%s is not JSON: %s" % (path, error))
    try:
        figures = report["checks"]["power"]["figures"]
        return {name: float(figures[name]["value"]) for name in ("power_mw", "macro_power_mw")}
    except (KeyError, TypeError, ValueError):
        return None


def clock_energy(path, cell):
    """A_CLK energy per clock in pJ for each (A_MEN, A_WEN, A_REN) state, and the Liberty rows as read."""
    groups = liberty_pin_power(path, cell, "A_CLK", CLOCK_SLEW_NS)
    energy = {}
    for when, rise, fall in groups:
        level = {}
        for term in when.replace("(", " ").replace(")", " ").split("&"):
            term = term.strip()
            pin = term.lstrip("!").strip()
            if pin not in PINS or pin in level:
                fail("%s: %s/A_CLK 'when' %r is not a state of %s" % (path, cell, when, ", ".join(PINS)))
            level[pin] = 0 if term.startswith("!") else 1
        if len(level) != 3:
            fail("%s: %s/A_CLK 'when' %r does not name all of %s" % (path, cell, when, ", ".join(PINS)))
        state = tuple(level[pin] for pin in PINS)
        if state in energy:
            fail("%s: %s/A_CLK has two rows for %r" % (path, cell, when))
        energy[state] = rise + fall
    for state in STATES:
        if state not in energy:
            fail("%s: %s/A_CLK has no row for %s" % (path, cell, state_name(state)))
    return energy, groups


def state_name(state):
    return " & ".join(("" if level else "!") + pin for pin, level in zip(PINS, state))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder")
    parser.add_argument("--simulation", required=True, help="workload log of the revision's RTL with the monitor")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty of the macros")
    parser.add_argument("--max-mw", required=True, type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Inputs
    cycles, counts = read_simulation(args.simulation)
    instances, instances_w = read_macro_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    period_ns, signoff_cycles = read_run_log(os.path.join(args.signoff, "activity", "run.log"))
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    if cycles != signoff_cycles:
        fail("the simulation runs %d clocks and the sign-off run's workload %d, so they are not the same workload"
             % (cycles, signoff_cycles))
    if figures and abs(instances_w * 1e3 - figures["power_mw"]) > 1e-3:
        fail("instances.tsv adds up to %.4f mW and the command's power_mw is %.4f mW"
             % (instances_w * 1e3, figures["power_mw"]))
    macros_w = sum(row[1] for row in instances.values())
    if figures and abs(macros_w * 1e3 - figures["macro_power_mw"]) > 1e-3:
        fail("the macros in instances.tsv add up to %.4f mW and the command's macro_power_mw is %.4f mW"
             % (macros_w * 1e3, figures["macro_power_mw"]))
    window_s = cycles * period_ns * 1e-9

    # Clock pin by count and by the command's rule
    energies = {}
    rows = []
    state_rows = []
    totals = [0.0] * 5
    for index, name in enumerate(MACROS):
        master, command_w = instances[name]
        libraries = [path for path in args.liberty if os.path.basename(path).startswith(master + "_")]
        if len(libraries) != 1:
            fail("%s is %s, which is in %d of the Liberty files given" % (name, master, len(libraries)))
        if master not in energies:
            energies[master] = clock_energy(libraries[0], master)
        energy, groups = energies[master]
        states = counts[index]["pins"]
        counted_w = sum(states[state] * energy[state] for state in STATES) * 1e-12 / window_s

        duty = {pin: pin_activity(activity, name, pin)[1] for pin in PINS}
        for pin in ACCESS_PINS:
            counted_duty = sum(number for state, number in states.items() if state[PINS.index(pin)]) / cycles
            if abs(counted_duty - duty[pin]) > MAX_DUTY_DIFFERENCE:
                fail("%s.%s is high on %.5f of the clocks counted and %.5f of the sign-off run's, so the run is not "
                     "of this RTL" % (name, pin, counted_duty, duty[pin]))
        clock_rate = pin_activity(activity, name, "A_CLK")[0]
        rule_w = sum(when_probability(when, duty) * (rise + fall) / 2.0 * 1e-12 * clock_rate
                     for when, rise, fall in groups)
        other_w = command_w - rule_w
        if other_w < 0:
            fail("%s: the command's %.4f mW is below its clock-pin rule's %.4f mW"
                 % (name, command_w * 1e3, rule_w * 1e3))

        values = [counted_w, rule_w, other_w, counted_w + other_w, command_w]
        totals = [total + value for total, value in zip(totals, values)]
        rows.append([MACRO_LABELS[index]] + ["%.3f" % (value * 1e3) for value in values])
        state_rows.append([MACRO_LABELS[index]] + [states[state] for state in STATES])
    rows.append(["all"] + ["%.3f" % (value * 1e3) for value in totals])
    counted_mw = totals[3] * 1e3

    # Report
    out = [table(["macro", "counted clock pin mW", "rule clock pin mW", "other mW", "counted macro mW",
                  "command mW"], rows, "Macro power over the workload")]
    headers = ["macro"] + ["".join(str(level) for level in state) for state in STATES]
    energy_rows = [[master.split("_")[3]] + ["%.4f" % energies[master][0][state] for state in STATES]
                   for master in sorted(energies)]
    out.append(table(headers, state_rows, "Clocks by A_MEN, A_WEN and A_REN"))
    out.append(table(["size"] + headers[1:], energy_rows, "A_CLK energy per clock, pJ"))
    out.append("Workload: %d clocks of %.3f ns (%.1f us) from %s. The command's rule weights each A_CLK row by "
               "the product of the pin duties in its activity file. Both macros' A_CLK tables are scalar, so "
               "the %.2f ns slew at which they are read changes nothing.\n"
               % (cycles, period_ns, window_s * 1e6, args.simulation, CLOCK_SLEW_NS))
    if figures:
        logic_mw = figures["power_mw"] - figures["macro_power_mw"]
        out.append("The command's macro figure is %.3f mW, its power without the macros %.3f mW (power_mw %.3f), "
                   "and the block's power with the counted macros %.3f mW.\n"
                   % (figures["macro_power_mw"], logic_mw, figures["power_mw"], logic_mw + counted_mw))
    else:
        out.append("The command's report has no power figures, so the block's power is not given.\n")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "macro_count.rst"), "w") as file:
        file.write("\n".join(out))
    print("\n".join(out))

    if counted_mw > args.max_mw:
        fail("counted macro power %.3f mW is above %.1f mW" % (counted_mw, args.max_mw))
    print("macro-count: PASS counted macro power %.3f mW, at most %.1f mW" % (counted_mw, args.max_mw))


if __name__ == "__main__":
    main()
