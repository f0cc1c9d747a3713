# Mooring-QP

Mooring-QP is the ADMM QP solver core of a motion-control SoC. It solves the
box-constrained tracking QP of a linear time-varying MPC controller for four
servo axes (16 stages, 12 states, 4 inputs, Q3.12 fixed point with 40-bit
accumulation) once every 250 us, with an eight-lane MAC engine, a four-lane
vector unit and seven SRAM macros, in IHP SG13G2 at 115 MHz. Problem frames
arrive on a 64-bit AXI4-Stream, the input trajectory leaves on another, and a
32-bit AXI4-Lite port holds the configuration and status.

![routed layout of revision A](runs/layout.png)

The picture is revision A's routed database (KLayout view of the final
stage, Metal2 to Metal5), which the scripts of commit 4d93eea build.

Revision A is **signed off**: `make signoff SIGNOFF_RECORD=--record` in a
fresh clone of commit 4d93eea, placed beside the repository so that the
locked limits were compared, with an empty build folder and nothing changed
during the run, gave SIGNOFF PASS with 29 checks passed (every check, both
modes, slow, typical and fast corners, on extracted parasitics) and five not
applicable (frozen, rebuilt, levels, faults, and record, which that run
wrote). The project's own checks passed in the same run. Its record is
runs/10 and its figures are in runs/signoff.csv; the table below is that
run's.

**Netlist freeze.** Revision A's netlist is frozen at the database that the
scripts of commit 4d93eea build (`make final`). From here revision A's RTL,
netlist and scripts change only for a reason from a report, a review or a
failing test, and revision B, the functional ECO, starts from that database.

| target (specification) | bound | measured | run | status |
|---|---|---|---|---|
| core clock 115 MHz, setup at slow 1.08 V 125 C with 5% OCV | slack >= 0 | +0.0175 ns in sign-off (worst: vector lane 3, kind_delay to held_sum); +0.030 ns in the flow | 10 | closed |
| hold at the fast corner, both modes | slack >= 0 | +0.0129 ns in sign-off (shift mode, s_axil_wstrb[1] input); func +0.055 ns | 10 | closed |
| AXI4-Lite clock 57.5 MHz from clk, scan shift 25 MHz | in the SDC | sdc, constrained, exceptions pass | 10 | closed |
| uncertainty 3% setup, 50 ps hold; port budgets | as specified | sdc check passes | 10 | closed |
| slew and capacitance | kit limits | electrical passes, 19 of 19 items | 10 | closed |
| clock-pin slew at typical | 150 ps | clocks passes, 13 of 13 items | 10 | closed |
| modes func and shift, full scan, clock gating | 8 chains | 5,210 scan flops in 8 chains, scan flush passes on the final netlist; clock gating on 901 gates after the split by location | 10 | closed |
| rectangle 1.25:1 at 54% starting utilization | 54%; die area at most 2,898,500 um2 (goal) | 1902.72 x 1523.34 um, 2,898,489 um2, 53.96% | 10 | closed |
| 160 x 160 um keep-out at the northwest corner | clear | check-targets passes | 10 | closed |
| pin edges (west, east, south, none north) | as specified | check-targets passes | 10 | closed |
| signals Metal1-Metal5, grid Metal5 and TopMetal1 | as specified | routing and check-targets pass | 10 | closed |
| static IR drop per rail | 2.5% | 0.025% (VSS), 0.024% (VDD) at 38.0 mW | 10 | closed |
| iteration cycles | 1,400 | 1,091 | bench workload | closed |
| forward stage cycles | 37 | 32 | bench workload | closed |
| solve cycles, 16 iterations | 22,425 | 17,737 | bench workload | closed |
| update cycles | 28,750 | 19,833 | bench workload | closed |
| cell count (estimate about 31,000, ceiling 62,000) | 62,000 | 37,651 synthesized (the size check's count, buffers and ties aside), 47,790 in the final database | 10 | closed (size passes; the planned size is corrected in the specification) |
| loop cycle B reserve for the rounding change | covers revision B's need | +0.069 ns in the flow, +0.041 ns in sign-off, against revision B's need of 0.054 ns; revision B closes at +0.011 ns by sizing in place | 09, 10, 12 | open (loop_reserve in signoff/pending) |
| DRC and LVS | clean | 0 markers (862 rules; the kit's SRAM layouts are black boxes and density was not checked, as the command notes), LVS clean, 0 opens and shorts | 10 | closed |
| bench, coverage, mutants, gatesim, equivalence | pass | pass; coverage 99.7% lines, 98.9% branches | CI, 10 | closed |

signoff/pending holds revision A's one open item, loop_reserve, which revision B's sign-off depends on. The RTL was frozen at
commit 436c585. One change has been made since, for the reason in runs/03:
the carry-select add in cycle B of the MAC loop (commit 3b76194). The die
outline above is the one that 54% starting utilization gives for that RTL;
the frozen RTL gave 1900.80 x 1519.56 um (2.888 mm2).

## Revision B

Revision B is the one functional ECO of the specification: MAC results are
rounded to nearest even instead of truncated, and STATUS bit 15 becomes a
sticky saturation flag. It is made by `make eco` on revision A's final
database, adding gates on existing nets (the RTL and test changes are the
patches in eco/), and has its own sign-off configuration,
signoff/mooring_qp_eco.toml, with the same locked limits and a [frozen] table.

Revision B is **not yet signed off at one commit**. Its last build (runs/12)
passed every check of its sign-off run (setup +0.011 ns, hold +0.013 ns, DRC
and LVS clean, equivalence, frozen, 148 cells added and 16 resized in place,
none moved) except the pending row of its old slack miss, which matched no
failure any more and has been removed. A `make signoff` in a fresh clone gave
SIGNOFF PASS on revision A and the same single stale-row failure on revision
B. Open:

- `make signoff` from a clean checkout at the commit without that row, with
  the project's own checks of both revisions (they did not run, because that
  make stopped on the failure)
- `signoff run --release` on revision B (revision A passed it with 30
  checks), and the release commit
- loop_reserve: revision A keeps 0.041 ns of cycle B at sign-off, not the
  plan's 0.4 ns; revision B wins the difference back by sizing in place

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
run on the placed database, and the project's own checks, and prints a count
of the steps that passed and failed. `make signoff` rebuilds revision A from a
clean checkout to GDS, makes revision B by the ECO on revision A's final
database, writes the hand-off views of both, runs the sign-off command on
both configurations and the project's own checks on both; `make signoff
SIGNOFF_RECORD=--record` also writes the runs' figures into runs/signoff.csv.
`make release` then runs the release bars on both. The flow runs at 7 threads
and the sign-off command at 8. Run 10 took 81 minutes to GDS and 30 for the
whole sign-off of revision A.

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator (`make cases`, `make trace` regenerate the inputs and the frozen traces) |
| `make flow-ci` | synthesis, scan, floorplan, power grid, global placement, target check |
| `make final` | the rest of the flow to the final database, netlist and GDS |
| `make handoff` | abstract, timing models, SPEF, SDC, netlist, GDS and pin order, each read back |
| `make scan-flush`, `make reset-x` | the scan shift simulation and the four-state reset simulation |
| `make eco` | revision B: the patched RTL's synthesis (the equivalence reference), and the ECO on revision A's final database to its own final database, netlist and GDS in build/eco/flow |
| `make eco-handoff` | revision B's hand-off views |
| `make eco-sim`, `make eco-signoff-function` | revision B's bench in Verilator, and its bench, coverage and mutants in the sign-off command |
| `make eco-own-checks` | the ECO's cell count, the new flop's leaf and chain, and revision B's scan flush and reset simulation, each with its bad cases |
| `make signoff` | everything, then `signoff run` on signoff/mooring_qp.toml and signoff/mooring_qp_eco.toml |
| `make release` | `signoff run --release` on both configurations |

Tools the project needs: the `signoff` command (the project's sign-off, configured in
signoff/mooring_qp.toml and, for revision B, signoff/mooring_qp_eco.toml), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK under
`$PDK_ROOT` with the flow platform under `$FLOW_HOME`.
