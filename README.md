# Mooring-QP

Mooring-QP is the ADMM QP solver core of a motion-control SoC. It solves the
box-constrained tracking QP of a linear time-varying MPC controller for four
servo axes (16 stages, 12 states, 4 inputs, Q3.12 fixed point with 40-bit
accumulation) once every 250 us, with an eight-lane MAC engine, a four-lane
vector unit and seven SRAM macros, in IHP SG13G2 at 115 MHz. Problem frames
arrive on a 64-bit AXI4-Stream, the input trajectory leaves on another, and a
32-bit AXI4-Lite port holds the configuration and status.

![routed layout of revision A with spare cells](runs/layout.png)

The picture is revision A's routed database in release 1.1 (KLayout view of
the final stage, Metal2 to Metal5, copied from build/flow/final_layout.png).
The fresh-clone build of commit 2516c93 (runs/17) made the same file byte for
byte. The small groups east of R and along every band are the spare cells.

## Releases

**Release 1.1 is commit 2516c93**, signed off on both revisions (runs/17).
It adds 128 groups of spare cells to the base, so that a later fix can be
made in metal alone (specification, Spare cells), and nothing else of the
design changes; the RTL is release 1.0's. Revision B is made again by
`make eco` on the new base. In a fresh clone with an empty build folder, one
`make signoff SIGNOFF_RECORD=--record` (4 hours 53 minutes) gave

    SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with the project's own checks of both passing (hand-off read-back, scan
flush, reset simulation, target check, spare check, and for revision B the
ECO count and the new flop's leaf and chain), and `signoff run --release`
passed on both (30 and 31 checks). The record step wrote the figures that
runs/signoff.csv already held, so the file is unchanged.

**Release 1.0 is commit f9e6876**, signed off on both revisions in the same
way (runs/13). It has no spare cells. Its hand-off views read shift-mode hold
at the fast corner at -0.008 ns through their own parasitics, which took
Via3 as a short (runs/14); release 1.1's views read +0.015 ns.

**Netlist freeze** is at the base that the scripts of commit b795284 build
(unchanged to 2516c93): the release 1.0 design with 128 spare groups, the
flow's extraction with Via3's resistance (runs/14), and four route repair
passes (runs/15). From there revision A's netlist and scripts change only for
a reason from a report, a review or a failing test. Release 1.0's frozen RTL
(commit 436c585, with the carry-select change of runs/03) is unchanged.

**Open and known weaknesses:**
- Revision A's worst path, s_axis_tvalid to the stream-in tready flop
  (+0.13 ns at sign-off), is long because the flop sits in the vector band,
  some 400 um south of its port across the M2 row, beside its next-state
  logic among the sequencer's cells. The repair passes only cover it; moving
  the flop and its logic to the port changes the whole placement and was not
  tried (runs/15, runs/17).
- The release runs' mutant draws leave three survivors on each revision, all
  in the verification document's list of survivors that no port can show.
- The DRC of the sign-off command treats the kit's SRAM layouts as black
  boxes and does not check density, as its notes say.

### Targets against measured results

Release 1.1, from the sign-off runs of runs/17. Setup is at the slow corner
(1.08 V, 125 C) in functional mode, hold the worst over both modes and all
corners (both at the fast corner in shift mode), both on the sign-off
command's own extraction.

| target (specification) | bound | revision A | revision B | run | status |
|---|---|---|---|---|---|
| core clock 115 MHz, setup with 5% OCV | slack >= 0 | +0.1296 ns (s_axis_tvalid to s_axis_tready); +0.106 ns in the flow | +0.1166 ns (vector lane 0 feed_weighted to lane 2 held_sum); +0.160 ns in the flow | 17 | closed |
| hold at every corner, both modes | slack >= 0 | +0.0302 ns (shift, fast, s_axil_wdata[12] input); func +0.052 ns; views read back +0.015 ns | +0.0311 ns (the same input); func +0.053 ns; views read back +0.015 ns | 17 | closed |
| AXI4-Lite clock 57.5 MHz from clk, scan shift 25 MHz | in the SDC | sdc, constrained, exceptions pass | the same | 17 | closed |
| uncertainty 3% setup, 50 ps hold; port budgets | as specified | sdc check passes; port skew 0.388 ns (at most 0.5) | the same; 0.391 ns | 17 | closed |
| slew and capacitance | kit limits | electrical passes, 19 of 19 items | the same | 17 | closed |
| clock-pin slew at typical | 150 ps | clocks passes, 13 of 13 items (129 ps) | the same (129 ps) | 17 | closed |
| modes func and shift, full scan, clock gating | 8 chains | 5,338 scan flops in 8 chains (128 spares among them), scan flush passes on the final netlist | 5,339 (the flag in chain 5), scan flush passes | 17 | closed |
| spare cells for metal-only changes | specification, Spare cells | 128 groups of 19 cells, spare check passes on the final database | the same groups, untouched by the ECO | 17 | closed |
| rectangle 1.25:1 at 54% starting utilization | 54%; die area at most 2,898,500 um2 (goal) | 1902.72 x 1523.34 um, 2,898,489 um2, 53.96% | same outline | 17 | closed |
| 160 x 160 um keep-out at the northwest corner | clear | check-targets passes | frozen outline, placement and pins | 17 | closed |
| pin edges (west, east, south, none north) | as specified | check-targets passes | pins and pin order frozen, 0 changes | 17 | closed |
| signals Metal1-Metal5, grid Metal5 and TopMetal1 | as specified | routing and check-targets pass | routing passes | 17 | closed |
| static IR drop per rail | 2.5% | 0.0248% (VSS), 0.0245% (VDD) at 39.01 mW | 0.025% (VSS), 0.0247% (VDD) at 38.97 mW | 17 | closed |
| iteration cycles | 1,400 | 1,091 | 1,091 | bench workload | closed |
| forward stage cycles | 37 | 32 | 32 | bench workload | closed |
| solve cycles, 16 iterations | 22,425 | 17,737 | 17,737 | bench workload | closed |
| update cycles | 28,750 | 19,833 | 19,833 | bench workload | closed |
| cell count (estimate about 31,000, ceiling 62,000) | 62,000 | 37,651 synthesized (the size check's count, buffers and ties aside), 50,431 in the final database | 38,457 synthesized, 50,602 in the final database | 17 | closed (the planned size is corrected in the specification) |
| ECO size | at most 300 cells added, removed, resized or moved | n/a | 149 added, 0 removed, 4 resized, 0 moved (frozen check); 175 changed in the project's count, which also takes the repair's 22 diodes | 17 | closed |
| ECO frozen items | SRAM placement, clock tree, pins, pin order, outline, ports | n/a | 0 changes each | 17 | closed |
| ECO flop | existing ungated leaf within fanout 8, existing chain | n/a | leaf clknet_leaf_added_4 (5 of 8 sinks), flop 285 of chain 5 | 17 | closed |
| loop cycle B reserve for the rounding change | retired in the specification | retired | revision B's sign-off slack is the measure | 15, 16 | retired |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 17 | closed (the kit's SRAM layouts are black boxes, as the command notes) |
| bench, traces, coverage, mutants, gatesim, equivalence | pass | pass; 99.7% lines, 98.9% branches, 93.3% of mutants killed | pass against its own frozen traces; 99.7% lines, 98.9% branches, 93.3% of mutants killed | 17 | closed |

Release 1.0's figures, beside release 1.1's, are in runs/17 (Before and
after): setup +0.0175 and +0.0114 ns, hold +0.0129 and +0.0130 ns, 47,790
and 47,958 cells, 38.03 and 38.00 mW on revisions A and B.

**Release 1.0's netlist freeze** was at the database that the scripts of
commit 4d93eea build. The die outline above is the one that 54% starting
utilization gives for the frozen RTL with the carry-select change of runs/03;
the RTL as first frozen gave 1900.80 x 1519.56 um (2.888 mm2). The spare cells
come after the floorplan, so release 1.1 keeps that outline.

## Revision B

Revision B is made by `make eco` on revision A's final database, adding
gates on existing nets (the RTL and test changes are the patches in eco/),
and has its own sign-off configuration, signoff/mooring_qp_eco.toml, with the
same locked limits and a [frozen] table. The ECO places the rounding taps
and the saturation flag's logic beside the nets they read, puts the flag on
an existing ungated clock leaf and splices it into the nearest chain, routes
incrementally, repairs in both modes at both corners, and sizes up gates of
revision A on the worst cycle B paths where the larger cell fits at the same
origin, so that no cell of revision A moves (runs/11, runs/12).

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
and the sign-off command at 8. Run 17 took 4 hours 53 minutes for the whole
`make signoff`: 177 minutes to revision A's GDS (detailed routing 48, the
four route repair passes 98), 5 for its views, 58 for the ECO, 5 for revision
B's views, 40 for the two sign-off runs side by side and 8 for the reports
and own checks. `make release` takes about 17 minutes a configuration (runs/17).

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator (`make cases`, `make trace` regenerate the inputs and the frozen traces) |
| `make flow-ci` | synthesis, scan, floorplan, power grid, global placement, target check |
| `make final` | the rest of the flow to the final database, netlist and GDS |
| `make handoff` | abstract, timing models, SPEF, SDC, netlist, GDS and pin order, each read back; `make handoff-views` builds them without the check |
| `make scan-flush`, `make reset-x` | the scan shift simulation and the four-state reset simulation |
| `make spare-check`, `make spare-check-fails` | the spare cells by cell kind, and the check on its four bad inputs |
| `make clock-report`, `make slack-share` | reports: register clock arrival by band, and the share of endpoints with the slack a metal-only fix needs (eco-clock-report, eco-slack-share for revision B) |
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
