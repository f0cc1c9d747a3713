# Mooring-QP

Mooring-QP is the ADMM QP solver core of a motion-control SoC. It solves the
box-constrained tracking QP of a linear time-varying MPC controller for four
servo axes (16 stages, 12 states, 4 inputs, Q3.12 fixed point with 40-bit
accumulation) once every 250 us, with an eight-lane MAC engine, a four-lane
vector unit and seven SRAM macros, in IHP SG13G2 at 115 MHz. Problem frames
arrive on a 64-bit AXI4-Stream, the input trajectory leaves on another, and a
32-bit AXI4-Lite port holds the configuration and status.

![routed layout of revision A with spare cells](runs/layout.png)

The picture is revision A's routed database in releases 1.1 and 1.2
(KLayout view of the final stage, Metal2 to Metal5, copied from
build/flow/final_layout.png). The fresh-clone builds of commits 2516c93
(runs/17) and 4401e59 (runs/19) made the same file byte for byte. The small
groups east of R and along every band are the spare cells.

## Targets against measured results

The table is release 1.2's; main is the next base, in progress (below).
Release 1.2 (revisions A, B and B1) from the sign-off runs of runs/19, one
`make signoff` in a fresh clone of commit 4401e59; revisions A and B gave
release 1.1's figures (runs/17) in every digit printed. Setup is at the slow corner
(1.08 V, 125 C) in functional mode, hold the worst over both modes and all
corners (both at the fast corner in shift mode), both on the sign-off
command's own extraction.

| target (specification) | bound | revision A | revision B | revision B1 | run | status |
|---|---|---|---|---|---|---|
| core clock 115 MHz, setup with 5% OCV | slack >= 0 | +0.1296 ns (s_axis_tvalid to s_axis_tready); +0.106 ns in the flow | +0.1166 ns (vector lane 0 feed_weighted to lane 2 held_sum); +0.160 ns in the flow | +0.1166 ns (the same path); +0.160 ns in the flow | 19 | closed |
| hold at every corner, both modes | slack >= 0 | +0.0302 ns (shift, fast, s_axil_wdata[12] input); func +0.052 ns; views read back +0.015 ns | +0.0311 ns (the same input); func +0.053 ns; views read back +0.015 ns | +0.0296 ns (the same input); func +0.053 ns; views read back +0.013 ns | 19 | closed |
| AXI4-Lite clock 57.5 MHz from clk, scan shift 25 MHz | in the SDC | sdc, constrained, exceptions pass | the same | the same | 19 | closed |
| uncertainty 3% setup, 50 ps hold; port budgets | as specified | sdc check passes; port skew 0.388 ns (at most 0.5) | the same; 0.391 ns | the same; 0.391 ns | 19 | closed |
| slew and capacitance | kit limits | electrical passes, 19 of 19 items | the same | the same | 19 | closed |
| clock-pin slew at typical | 150 ps | clocks passes, 13 of 13 items (129 ps) | the same (129 ps) | the same (129 ps) | 19 | closed |
| modes func and shift, full scan, clock gating | 8 chains | 5,338 scan flops in 8 chains (128 spares among them), scan flush passes on the final netlist | 5,339 (the flag in chain 5), scan flush passes | 5,339 (IRQ_ENABLE.sat is a spare flop, in its chain as before), scan flush passes | 19 | closed |
| spare cells for metal-only changes | specification, Spare cells | 128 groups of 19 cells, spare check passes on the final database | the same groups, untouched by the ECO | 10 spares of two groups used; spare check holds them to their listed connections and the rest to the plan | 19 | closed |
| rectangle 1.25:1 at 54% starting utilization | 54%; die area at most 2,898,500 um2 (goal) | 1902.72 x 1523.34 um, 2,898,489 um2, 53.96% | same outline | same outline | 19 | closed |
| 160 x 160 um keep-out at the northwest corner | clear | check-targets passes | frozen outline, placement and pins | frozen outline and base layers | 19 | closed |
| pin edges (west, east, south, none north) | as specified | check-targets passes | pins and pin order frozen, 0 changes | pins and pin order frozen, 0 changes | 19 | closed |
| signals Metal1-Metal5, grid Metal5 and TopMetal1 | as specified | routing and check-targets pass | routing passes | routing passes; new wiring on Metal1 to Metal3 only | 19 | closed |
| static IR drop per rail | 2.5% | 0.0248% (VSS), 0.0245% (VDD) at 39.01 mW | 0.025% (VSS), 0.0247% (VDD) at 38.97 mW | 0.0251% (VSS), 0.0247% (VDD) at 38.94 mW | 19 | closed |
| iteration period, cycles (from SOLVE_CYCLES of the 16- and 2-iteration solves) | 1,400 | 1,096 | 1,096 | 1,096 | bench workload; 19 | closed |
| forward stage cycles | 37 | 32 | 32 | 32 | bench workload; 19 | closed |
| solve cycles, 16 iterations (SOLVE_CYCLES) | 22,425 | 17,710 | 17,710 | 17,710 | bench workload; 19 | closed |
| update cycles | 28,750 | 19,833 | 19,833 | 19,833 | bench workload; 19 | closed |
| cell count (estimate about 31,000, ceiling 62,000) | 62,000 | 37,651 synthesized (the size check's count, buffers and ties aside), 50,431 in the final database | 38,457 synthesized, 50,602 in the final database | 37,587 synthesized, 50,602 in the final database (revision B's cells) | 19 | closed (the planned size is corrected in the specification) |
| ECO size | at most 300 cells added, removed, resized or moved | n/a | 149 added, 0 removed, 4 resized, 0 moved (frozen check); 175 changed in the project's count, which also takes the repair's 22 diodes | 0 added, 0 removed, 0 resized, 0 moved (metal-only); 10 spares reconnected, 51 nets rerouted | 19 | closed |
| ECO frozen items | SRAM placement, clock tree, pins, pin order, outline, ports | n/a | 0 changes each | base layers, clock tree, pins, pin order, outline, ports, and Metal4 to TopMetal2: 0 changes each | 19 | closed |
| ECO flop | existing ungated leaf within fanout 8, existing chain | n/a | leaf clknet_leaf_added_4 (5 of 8 sinks), flop 285 of chain 5 | n/a (the spare flop keeps its leaf and chain place) | 19 | closed |
| loop cycle B reserve for the rounding change | retired in the specification | retired | revision B's sign-off slack is the measure | retired | 15, 16 | retired |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 19 | closed (the kit's SRAM layouts are black boxes, as the command notes) |
| bench, traces, coverage, mutants, gatesim, equivalence | pass | pass; 99.7% lines, 98.9% branches, 93.3% of mutants killed | pass against its own frozen traces; 99.7% lines, 98.9% branches, 93.3% of mutants killed | pass, output stream equal to revision B's traces; 99.7% lines, 98.9% branches, 93.3% of mutants killed | 19 | closed |

Release 1.0's figures, beside release 1.1's, are in runs/17 (Before and
after): setup +0.0175 and +0.0114 ns, hold +0.0129 and +0.0130 ns, 47,790
and 47,958 cells, 38.03 and 38.00 mW on revisions A and B.

**Release 1.0's netlist freeze** was at the database that the scripts of
commit 4d93eea build. The die outline above is the one that 54% starting
utilization gives for the frozen RTL with the carry-select change of runs/03;
the RTL as first frozen gave 1900.80 x 1519.56 um (2.888 mm2). The spare cells
come after the floorplan, so release 1.1 keeps that outline.

## Main: the next base, in progress

Release 1.2 (commit 4401e59) is the signed-off release, and the table above
gives its figures. Main is the next base of revisions A, B and B1, which
recovers power with every other target held (specification, Power), with two
changes to the AXI4-Lite interface's resets and an antenna diode beside every
SRAM input and every cell input that an SRAM output drives (specification,
Floorplan). It is not a release.

Revision A with the diodes is signed off in the repository's own build, from
the scripts of commit 081ad71 (runs/28, runs/signoff.csv); the final stage
run again with the scripts of commit 4df9656 wrote the same DEF and netlist
byte for byte. Revisions B and B1 are not yet made on it (open items below); the B and B1 columns are run
26's, on the base before the diodes (scripts of commit 7e67b52), and carry
the two SRAM antenna faults named after the table.

| figure (sign-off command) | revision A (run 28) | revision B (run 26) | revision B1 (run 26) |
|---|---|---|---|
| result | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| setup, slow corner | +0.0428 ns (MAC product_sum[0][13] to broadcast[1][20]) | +0.1401 ns (s_axis_tvalid to s_axis_tready) | +0.1364 ns (the same path) |
| hold, worst corner and mode | +0.0309 ns (shift, fast: spare_r_06_flop to MAC product_carry[1][12]) | +0.0049 ns (lane 1 product[10] to weighted[10]) | +0.0049 ns (the same path) |
| power (workload, typical) | 30.111 mW, 22.966 mW without the macros | 30.053 mW, 22.909 mW | 30.025 mW, 22.897 mW |
| cell area | 802,400 um2 (54,141 cells) | 789,509 um2 | 789,509 um2 |
| frozen items | n/a | 0 changes each | 0 changes each, Metal4 and up included |

Measured on the GDS with the metal and gates inside the SRAMs, and with a
driver or diode counted only from the metal that joins it, each of run 26's
three revisions had two SRAM address inputs over the cumulative antenna limit
of 200 on Metal4 (u_matrix_mem.u_mem_m1 A_ADDR[7] at 227, u_mem_r A_ADDR[4]
at 222), which neither check_antennas nor the sign-off command shows. Since
commits e68acd8 and f460890 the flow puts a diode of its own beside each of
those 2,430 pins, and `make antenna-strict` measures on the GDS. On run 28's
revision A it finds no marker at any SRAM pin and four standard-cell gates
over 200, none over 220 (below).

On run 28's revision A, `make own-checks` passes every check but the
strict antenna one, each bad case failing as it must (runs/28).

The project's own checks on run 26: `make own-checks`, `make eco-own-checks` and `make
b1-own-checks` pass on the three final databases, each bad case failing as it
must: hand-off read-back, scan flush (5,342 flops; 5,343 with the flag),
four-state reset simulation, target check, spare check (for revision B1 with
its 11 used spares), macro count (15.616, 15.583 and 15.564 mW against
15.7 mW), revision B's ECO count (191 cells changed of 300) and the flag's
leaf and chain. Revision B1's mask list, a report, names Metal1, Via1,
Metal2, Via2 and Metal3 only.

Main has reached:

- Each final stage writes again as one tree any net that the extractor would
  take in parts (commit 726946e; runs/28). The extractor orders each net's
  routing before it extracts, and on net9531 of revision A that order was
  two trees, so the sign-off command's parasitics check failed on a net
  whose wiring is whole. flow/wire_order.py rewrites such nets from the same
  shapes and checks the final DEF and SPEF; `make wire-order-fails` runs its
  bad cases.
- Stage 16_leaf_fanout moves a spare flop off any clock leaf that an SRAM
  clock pin's diode takes over the fanout limit of 8 (commit 081ad71): on
  revision A, spare_mac_11_flop left clknet_leaf_72_clknet_band_2 (nine
  loads with u_mem_m3's clock diode) for a leaf 121.7 um away.
- The AXI4-Lite interface sees rst_n only at axil_clk edges, so the core reset
  never changes its outputs in the middle of an axil_clk cycle (commit
  23b768f): READY is 0 from the first axil_clk edge after rst_n falls, every
  access not yet answered then is answered SLVERR with read data 0 by the
  interface itself, and a rst_n pulse that no clk edge sees is still caught.
  The bench run reset_edge, a master that sees the port 6 ns late, fails on
  the RTL before it and passes on it.
- BVALID and RVALID clear as soon as axil_rst_n falls and stay 0 through the
  reset, also at power-up, and an access in flight or an answer not yet taken
  is abandoned (commit 3168218; interface, Resets). The bench monitors check
  both at 0 throughout every axil_rst_n again, and the new run reset_valid
  (a two-cycle axil_rst_n with an answer waiting and with an access in
  flight) fails on the RTL before it and passes on it. Revisions B and B1
  keep their twelve runs without it, since they leave the interface as it is.
- The flow's last stage, 15_port_skew, runs on the routed database after the
  last sizing: leaves whose registers on port paths come more than 0.3 ns
  before those registers' mean get two clock buffers ahead of them, with the
  leaf's spare flops, and hold is repaired with 0.1 ns with every net over
  150 um held (commits 6412a0b, d5d7944).
- Revision B's ECO takes the flag's reset from the reset copy with the nearest
  pin, routes the new nets with 60 rounds of global route and no overflow
  left, with Metal4 and Metal5 obstructed over the SRAMs, repairs in three
  passes, and ends with a stage that sizes up in place any driver of revision
  A that the new wires bring within 5% of its capacitance limit (commits
  35b049f, 25b6e6f).
- Revision B1 pins its read select to spare_south_05's MUX2, since the
  choice's spare_south_04 left a Metal2 spacing violation in the held route
  (commit 7e67b52). It uses eleven spares of spare_g_00, spare_south_04,
  spare_south_05 and spare_south_06 (specification, Revision B1).
- `make ci` passed 14 of 14 through `.ci/run` in a clean clone of f5221f0
  with an empty HOME, in 16 minutes 45 seconds (beside revision B's ECO at
  7 threads), the strict antenna check's and the wire order's bad cases
  among the steps.

Open on main:

- Revision A's strict antenna check (`make antenna-strict`, run 28) fails on
  four standard-cell gates at 200.1 to 203.5 against the technology LEF's
  200, each on a net that check_antennas passes: _49376_/B1 on
  p_read_data[12] (200.6, Metal4), the hold delay cells hold14373 (203.5,
  Metal4) and hold14553 (201.2, Metal3) in the south band, and hold15106 on
  the input s_axis_tdata[25] (200.1, Metal5). The measure lets a ratio up to
  220 stand; no diode has been added beside them. No SRAM pin has a marker.
- Revisions B and B1 are not yet made on run 28's revision A. Revision B's
  ECO needed two changes for the new base (commits 5f60433 and f268eff):
  setup repair without pin swaps, and the timing repair inside an
  incremental global route. With them it reached its final database, which
  misses setup by 0.1963 ns at the sign-off command (vector lane 2's
  product[5] to the saturation flag, through revision A's hold delay cell
  hold15195 and to a flag clocked 0.63 ns early by the reserved leaf) and
  leaves net9531 open: the ECO's router lost the branch to two pins of the
  net that revision A's final stage had written as one tree. The ECO now
  writes such nets back as plain paths before it routes; it has not been
  run with that change, and the flag path is not yet mended (runs/28). Its
  strict antenna check found no SRAM pin over the limit and the same four
  gates as revision A's. Until B and B1 are signed off on the new base, run
  26's B and B1 above are the latest, and they carry the two SRAM antenna
  faults.
- Revision B's ECO route writes its incremental global routes' congestion
  reports under garbled names into the working folder; they are deleted by
  hand and never committed. The cause is not looked into.
- Release 1.2's GDS was made without the SRAM diodes and has not been
  measured by the strict antenna check.

- `make release` on the same build passed on all three configurations
  (SIGNOFF PASS mooring_qp: 30 passed; mooring_qp_eco: 31 passed;
  mooring_qp_b1: 31 passed). Its runs leave out the kit's extra rules, as
  the command notes for a release of over 10,000 cells, and check no
  density. No fresh-clone `make signoff` of the three revisions has been
  run on main, and release 1.3 is not named.
- Hold at sign-off was thin on all three revisions of run 26 (+0.0044,
  +0.0049 and +0.0049 ns) on lane 1's product[10] to weighted[10], a path
  from band 1 to band 2; run 28's revision A holds +0.0309 ns, its worst on a
  shift path at the fast corner, and B and B1 are not yet measured on it.
  Revision A places vector lane logic on both sides of SRAM u_mem_m2, so some
  lane nets run round the macro, and the command's extraction reads the
  cross-band wire later than the flow's. Keeping each lane in one band is
  left for the next run of the base.
- The root of the core reset tree carries hold delay cells (three
  sg13g2_dlygate4sd3_1 after u_clock_reset.core_sync, 2 ns), because the
  interface takes core_reset_n as data. Taking it from core_held instead is
  left for the next run of the base.
- Revision B's three repair passes reroute all of the ECO's nets each time,
  and the global route of a routed database counts no wire of revision A, so
  the ECO's route relies on the obstructions over the SRAMs and on the
  channels round them having room.
- flow/eco_drive.tcl repeats eco_route.tcl's SRAM obstructions and antenna
  loop (the duplicates tool reports the pair). Moving them to one file
  changes the inputs of every ECO stage, so it waits for the next run of the
  ECO.
- Revision B1's choice predicted 0.082 ns of margin at read_data[2] for the
  pinned read select, where the flow reads 0.812 ns or more through every
  used spare after the change: the cost model is conservative, and with
  less of it another choice could have been ranked first.
- The sign-off command takes an SRAM's enable pins as independent, so its
  macro figure is not the macros' power. The block's power is the command's
  figure without the macros plus the count (make macro-count), and the
  command's total is given beside it.

## Releases: what is closed and what is open

**Release 1.2 is commit 4401e59**, signed off on revisions A, B and B1
(runs/19). It adds revision B1, which lets STATUS.sat raise the interrupt
through IRQ_ENABLE bit 2. Revision B1 is a metal-only change on revision B's
spare cells: ten spares of two groups, no cell added, removed, resized or
moved, and new wiring on Metal1 to Metal3 only. Its mask list against
revision B is Metal1, Via1, Metal2, Via2 and Metal3 (GDS layers 8, 19, 10, 29
and 30); every other layer and every cell placement is revision B's.
Revisions A and B are release 1.1's, unchanged. In a fresh clone with an empty
build folder, one `make signoff SIGNOFF_RECORD=--record` (3 hours 43
minutes) gave

    SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mooring_qp_b1: 30 passed; not applicable: rebuilt, levels, faults, record

with the project's own checks of all three passing and their bad cases
failing as they must (hand-off read-back, scan flush, reset simulation,
target check, spare check, for revision B the ECO count and the new flop's
leaf and chain, for revision B1 the spare check with its used list), and
`signoff run --release` passed on all three (30, 31 and 31 checks). Revision
B1's frozen check shows 0 changes on revision B's base layers, clock tree,
pins, pin order, outline, ports and every layer from Metal4 up, with 51 nets
rerouted. The record steps wrote the figures that runs/signoff.csv already
held, so the file is unchanged. Later commits add only the run record, its
row in runs/runs.csv and this text.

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
- Revision B1's branches: each of the four tapped nets that reach Metal4 is
  joined by a pin cut out of its own wire in the held copy, so the router
  reports six abutments of those pins with their own nets, which a check of
  ours accepts by name. The merged layout passes the sign-off routing, DRC and
  LVS checks.
- Revision A's worst path, s_axis_tvalid to the stream-in tready flop
  (+0.13 ns at sign-off), is long because the flop sits in the vector band,
  some 400 um south of its port across the M2 row, beside its next-state
  logic among the sequencer's cells. The repair passes only cover it. Main
  places the flop and its next-state cells by the ports, and the path reads
  +0.702 ns there after detailed routing (runs/21).
- The release runs' mutant draws leave three survivors on each revision, all
  in the verification document's list of survivors that no port can show.
- The DRC of the sign-off command treats the kit's SRAM layouts as black
  boxes and does not check density, as its notes say. Its release runs also
  leave out the kit's extra rules at this size; the three sign-off runs of
  the same make ran them and passed (runs/19).

## Revision B

Revision B is made by `make eco` on revision A's final database, adding
gates on existing nets (the RTL and test changes are the patches in eco/),
and has its own sign-off configuration, signoff/mooring_qp_eco.toml, with the
same locked limits and a [frozen] table. The ECO places the rounding taps
and the saturation flag's logic beside the nets they read, puts the flag on
an existing ungated clock leaf and splices it into the nearest chain, takes
its reset and scan enable from the copy in their buffer trees with the
nearest pin, routes the new nets with the SRAMs obstructed on Metal4 and
Metal5 and no global route overflow allowed, repairs in both modes at both
corners, and sizes up gates of revision A on the worst cycle B paths where
the larger cell fits at the same origin, so that no cell of revision A moves
(runs/11, runs/12, runs/26). Each of its three repair passes puts a size-8
buffer beside each slow size-1 or size-2 driver of a long net on the
saturation flag's paths, new or of revision A, which takes the net's loads
(runs/24, runs/26). A last stage sizes up in place any driver of revision A
that the new wires bring within 5% of its capacitance limit (runs/26).

## Revision B1

Revision B1 is made by `make b1` on revision B's final database, in metal
only (specification, Revision B1). It reads the slack of the paths it will
touch first (`make b1-readout`), chooses the spare groups by that read-out
(`make b1-choose`, with the read select pinned in flow/settings/b1.tcl),
connects the spares to nets it finds by function (on main, eleven spares of
spare_g_00, spare_south_04, spare_south_05 and spare_south_06; release 1.2
used ten of spare_south_03 and spare_south_06), holds every other net as
special wiring, routes the touched nets on Metal1 to Metal3, branches the
tapped nets that reach Metal4 off their own wires so that their Metal4 and
Metal5 stay, and splices the routed wiring into revision B's DEF. Its
sign-off configuration, signoff/mooring_qp_b1.toml, has the same locked
limits and a [frozen] table that keeps revision B's base layers, clock tree,
pins and outline and every layer from Metal4 up (runs/18, runs/26). Software
finds the new bit by writing IRQ_ENABLE bit 2 and reading it back; revisions
A and B read it as 0 (interface, Saturation interrupt).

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

It runs the sign-off command on the bench, coverage and mutants of all three
revisions, the proof that the upper-adder mutant survivor cannot be reached
(`make adder-reach` and its bad cases), the flow
through global placement with its target check, the sign-off command's early
run on the placed database, and the project's own checks (the strict
antenna check and the wire order on their bad cases among them), and prints a count
of the steps that passed and failed. The steps run in three lanes side by
side: revision A's bench; the flow with the checks on its placed database;
revisions B and B1 with the adder reach. In a clean clone of commit f5221f0
with an empty HOME, through `.ci/run`, it passed 14 of 14 steps in 16.75
minutes (9 minutes for the 12 steps of commit 2d66903 on an earlier machine; 23 minutes with the steps in turn at commit 60d1ab4). `make signoff`
rebuilds revision A from a clean checkout to GDS, makes revision B by the ECO
on revision A's final database and revision B1 by the metal-only change on
revision B's, writes the hand-off views of all three, runs the sign-off
command on the three configurations and the project's own checks on each,
with revision A's sign-off beside revision B's ECO, revision B's beside
revision B1's change and revision B1's beside the other two revisions' own
checks; `make signoff SIGNOFF_RECORD=--record` also writes the runs' figures
into runs/signoff.csv. `make release` then runs the release bars on all
three. The flow runs at 7 threads
and the sign-off command at 8. Run 19 took 3 hours 43 minutes for the whole
`make signoff`: 119 minutes to revision A's GDS, then 42 for revision A's
views and sign-off run beside revision B's ECO and views, 30 for revision B's
sign-off run beside revision B1's change and views, 26 for revision B1's
sign-off run beside the own checks of A and B, and 6 for the reports and
revision B1's own checks. `signoff run --release` took 10 to 11 minutes a
configuration there (runs/19); `make release` runs the three in turn.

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
| `make b1` | revision B1: the slack read-out, the spares' connections, the held route, the splice and the final database, netlist and GDS in build/b1/flow |
| `make b1-handoff`, `make b1-own-checks` | revision B1's hand-off views, and its scan flush, reset simulation, spare check with its two bad cases and the mask list |
| `make b1-sim`, `make b1-signoff-function` | revision B1's bench in Verilator, and its bench, coverage and mutants in the sign-off command |
| `make adder-reach`, `make adder-reach-fails` | the SAT proof that revision B's upper-adder survivor changes no sum, and the proof on a reachable mutation and with a time-out |
| `make power-report`, `make power-report-fails` | a sign-off run's power by kind, cell kind, unit, clock tree, clock gate, repair stage and macro access (POWER_SIGNOFF_DIR, POWER_FLOW_DIR), and the report on a bad per-instance file |
| `make power-macro-estimate` | the macros' accesses on release 1.2's RTL and on the current one, counted and by the sign-off analysis's rule |
| `make power-whatif` | what the flow's power measures change on a routed database, read with a sign-off run's activity and parasitics |
| `make power-gate`, `make power-gate-fails` | a database's power on the workload's simulated gate-level activity (GATE_DB, GATE_SPEF), and the analysis on a cut SAIF file |
| `make a-readout`, `make a-readout-fails`, `make port-enables` | revision B1's taps found by function and their read-out on a revision A database, the finder on two planted faults, and the slack of the clock-gate enables that the stream ports drive |
| `make b1-choose`, `make b1-needs` and their `-fails` targets | revision B1's spare groups chosen by the read-out, and the read-out endpoints' needs on revision B's database, which `make b1` runs first |
| `make antenna-strict`, `make eco-antenna-strict`, `make b1-antenna-strict`, `make antenna-strict-fails` | the kit's antenna deck, made strict at run time (a driver or diode counts only from the metal that joins it), on each revision's GDS, and the check on a one-gate bad case |
| `make macro-count`, `make eco-macro-count`, `make b1-macro-count`, `make macro-count-fails` | the macros' counted power of each revision against 15.7 mW, and the check on two bad logs |
| `make power-enable-estimate`, `make power-enable-measure` | the saving of the stream-in write data and word pipeline enables, estimated on a power run before them and measured on one after |
| `make signoff` | everything, then `signoff run` on signoff/mooring_qp.toml, signoff/mooring_qp_eco.toml and signoff/mooring_qp_b1.toml |
| `make release` | `signoff run --release` on the three configurations |

Tools the project needs: the `signoff` command (the project's sign-off, configured in
signoff/mooring_qp.toml and, for revisions B and B1, signoff/mooring_qp_eco.toml and signoff/mooring_qp_b1.toml), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK under
`$PDK_ROOT` with the flow platform under `$FLOW_HOME`.
