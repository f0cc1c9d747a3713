#!/usr/bin/env python3
"""Clock-pin power of the seven macros from two workload runs' access counts: as counted, and as the
sign-off command's analysis takes it, with each pin's duty independent of the others."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_report import fail, liberty_pin_power, read_simulation, table, when_probability  # noqa: E402

MACROS = ["M0", "M1", "M2", "M3", "P", "D", "R"]


def macro_power(counts, cycles, period_ns, libs):
    """Per macro: counted W and the independent-pin rule's W over cycles clocks of period_ns."""
    window_s = cycles * period_ns * 1e-9
    rate = cycles / window_s
    result = []
    for index, name in enumerate(MACROS):
        groups = libs[0] if index < 4 else libs[1]
        energy = {}
        for when, rise, fall in groups:
            energy[tuple(sorted(term.strip() for term in when.split("&")))] = rise + fall
        count = counts[index]
        states = {("A_MEN", "A_REN", "!A_WEN"): count["reads"],
                  ("!A_REN", "A_MEN", "A_WEN"): count["writes"],
                  ("!A_MEN", "!A_WEN", "A_REN"): count["idle_read"],
                  ("!A_MEN", "!A_REN", "A_WEN"): count["idle_write"],
                  ("!A_MEN", "!A_REN", "!A_WEN"): count["idle"],
                  ("A_MEN", "!A_REN", "!A_WEN"): count["enabled_idle"]}
        counted_j = 0.0
        for state, number in states.items():
            key = tuple(sorted(state))
            if key not in energy:
                fail("A_CLK has no state %s" % " & ".join(state))
            counted_j += number * energy[key] * 1e-12
        duty = {"MEN": (count["reads"] + count["writes"]) / cycles,
                "WEN": (count["writes"] + count["idle_write"]) / cycles,
                "REN": (count["reads"] + count["idle_read"]) / cycles}
        rule_w = sum(when_probability(when.replace("A_", ""), duty) * (rise + fall) * 1e-12 * rate
                     for when, rise, fall in groups)
        result.append((counted_j / window_s, rule_w))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="workload log of the base RTL with the monitor")
    parser.add_argument("--after", required=True, help="workload log of the changed RTL with the monitor")
    parser.add_argument("--lib512", required=True)
    parser.add_argument("--lib256", required=True)
    parser.add_argument("--period", type=float, default=8.696)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libs = (liberty_pin_power(args.lib512, "RM_IHPSG13_1P_512x64_c2_bm_bist", "A_CLK", 0.1),
            liberty_pin_power(args.lib256, "RM_IHPSG13_1P_256x64_c2_bm_bist", "A_CLK", 0.1))
    cycles_before, counts_before = read_simulation(args.before)
    cycles_after, counts_after = read_simulation(args.after)
    if cycles_before != cycles_after:
        fail("the runs take %d and %d clocks; the workload must not change" % (cycles_before, cycles_after))
    before = macro_power(counts_before, cycles_before, args.period, libs)
    after = macro_power(counts_after, cycles_after, args.period, libs)

    rows = []
    totals = [0.0] * 6
    for index, name in enumerate(MACROS):
        values = [before[index][0], after[index][0], after[index][0] - before[index][0],
                  before[index][1], after[index][1], after[index][1] - before[index][1]]
        totals = [total + value for total, value in zip(totals, values)]
        rows.append([name] + ["%.3f" % (1e3 * value) if column % 3 != 2 else "%+.3f" % (1e3 * value)
                              for column, value in enumerate(values)])
    rows.append(["all"] + ["%.3f" % (1e3 * value) if column % 3 != 2 else "%+.3f" % (1e3 * value)
                           for column, value in enumerate(totals)])
    text = table(["macro", "counted before", "counted after", "change", "rule before", "rule after", "change"],
                 rows)
    with open(args.out, "w") as file:
        file.write(text + "\n")
    print(text)
    print("power-macro-estimate: PASS %d clocks, counted change %+.3f mW, independent-pin rule change %+.3f mW"
          % (cycles_after, 1e3 * totals[2], 1e3 * totals[5]))


if __name__ == "__main__":
    main()
