# Mooring-QP

Mooring-QP is the ADMM QP solver core of a motion-control SoC. It solves the
box-constrained tracking QP of a linear time-varying MPC controller for four
servo axes (16 stages, 12 states, 4 inputs, Q3.12 fixed point with 40-bit
accumulation) once every 250 us, with an eight-lane MAC engine, a four-lane
vector unit and seven SRAM macros, in IHP SG13G2 at 115 MHz. Problem frames
arrive on a 64-bit AXI4-Stream, the input trajectory leaves on another, and a
32-bit AXI4-Lite port holds the configuration and status.

![routed layout of run 06](runs/layout.png)

The picture is the routed database of run 06 (KLayout view of the final
stage, Metal2 to Metal5).

The design is **not signed off**. The last whole sign-off run (run 05, on the
database that the RTL and flow of commit db0ed3f build) passed 26 checks,
DRC and LVS among them, and left setup, slew and capacitance, and clock-pin
slew open. Its figures are in runs/signoff.csv. Run 06 fixed the clock-pin
slew and most of the slew misses. Run 07 moved the MAC reduction tree back
into the MAC band, but its route repair lost setup on congested reroutes and
its second repair did not converge, so the current scripts have no final
database yet and have not been through the whole sign-off. The table gives
each figure with the run that made it (records in runs/).

| target (specification) | bound | measured | run | status |
|---|---|---|---|---|
| core clock 115 MHz, setup at slow 1.08 V 125 C with 5% OCV | slack >= 0 | -0.594 ns (17 endpoints) in sign-off; -0.185 ns in the flow after the second repair (06); -1.081 ns after the route repair (07) | 05, 06, 07 | open |
| hold at the fast corner, both modes | slack >= 0 | -0.9 ps in shift mode (one output) in sign-off (05); hold passes in both modes on the route-repaired database of 07 | 05, 07 | open |
| AXI4-Lite clock 57.5 MHz from clk, scan shift 25 MHz | in the SDC | sdc, constrained, exceptions pass | 05 | closed |
| uncertainty 3% setup, 50 ps hold; port budgets | as specified | sdc check passes | 05 | closed |
| slew and capacitance | kit limits | 33 slew and 43 capacitance misses (05); 3 and 3 after the first repair of 06; 32 and 9 after the route repair of 07 | 05, 06, 07 | open |
| clock-pin slew at typical | 150 ps | 258 ps (05); the clocks check passes on the route-repaired databases of 06 and 07 | 05, 06, 07 | passes, not yet in a whole run |
| modes func and shift, full scan, clock gating | 8 chains | 5,210 scan flops in 8 chains, scan flush passes; clock gating on 834 split gates | 05, 07 | closed |
| rectangle 1.25:1 at 54% starting utilization | 54% | 1902.72 x 1523.34 um (2.898 mm2), 53.96% | 06, 07 | closed |
| 160 x 160 um keep-out at the northwest corner | clear | check-targets passes | 07 | closed |
| pin edges (west, east, south, none north) | as specified | check-targets passes | 07 | closed |
| signals Metal1-Metal5, grid Metal5 and TopMetal1 | as specified | routing and check-targets pass | 05 | closed |
| static IR drop per rail | 2.5% | 0.032% (39.1 mW) | 05 | closed |
| iteration cycles | 1,400 | 1,091 | bench workload | closed |
| forward stage cycles | 37 | 32 | bench workload | closed |
| solve cycles, 16 iterations | 22,425 | 17,737 | bench workload | closed |
| update cycles | 28,750 | 19,833 | bench workload | closed |
| cell count (estimate about 31,000, ceiling 62,000) | 62,000 | 37,653 synthesized, 46,930 at global route | 06, 07 | size passes |
| loop cycle B reserve for the rounding change (plan) | 0.4 ns | +0.061 ns after the second repair of 06 | 06 | open |
| DRC and LVS | clean | 0 markers, LVS clean | 05 | closed |
| bench, coverage, mutants, gatesim, equivalence | pass | pass; coverage 99.7% lines, 98.9% branches | CI, 05 | closed |

The open items stand in signoff/pending with their figures. The RTL was
frozen at commit 436c585. One change has been made since, for the reason in
runs/03: the carry-select add in cycle B of the MAC loop (commit 3b76194).
The die outline above is the one that 54% starting utilization gives for
that RTL; the frozen RTL gave 1900.80 x 1519.56 um (2.888 mm2).

## Documents

- doc/spec.rst: the specification (method, arithmetic, memories, schedule,
  clocks, budgets, floorplan)
- doc/interface.rst: ports, frames, registers, races and resets
- doc/integration.rst: the hand-off views and what the chip top needs
- doc/design_review.rst: the plan's review findings and the test of each
- doc/verification.rst: the testbench runs, coverage, mutants and the
  project's own checks
- runs/: one row a flow run, and a record of each run that decided something

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the bench, coverage and mutants, the flow
through global placement with its target check, the sign-off command's early
run on the placed database, and the project's own checks. `make signoff`
rebuilds every result from a clean checkout to GDS, writes the hand-off views
and runs the whole sign-off and the project's own checks. It takes about
three hours on 8 threads.

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator (`make cases`, `make trace` regenerate the inputs and the frozen traces) |
| `make flow-ci` | synthesis, scan, floorplan, power grid, global placement, target check |
| `make final` | the rest of the flow to the final database, netlist and GDS |
| `make handoff` | abstract, timing models, SPEF, SDC, netlist, GDS and pin order, each read back |
| `make scan-flush`, `make reset-x` | the scan shift simulation and the four-state reset simulation |
| `make signoff` | everything, then `signoff run signoff/mooring_qp.toml` |

Tools the project needs: the `signoff` command (the project's sign-off, configured in
signoff/mooring_qp.toml), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK under
`$PDK_ROOT` with the flow platform under `$FLOW_HOME`.
