Run 23: the AXI4-Lite reset change on the next base
====================================================

A transfer that a master sees taken through its interconnect delay was never
answered when rst_n fell a few ns before the axil_clk edge that ends a READY
pulse: the core reset cleared the READY flops and core_available in the middle
of the cycle, through axil_port_reset_n. The fix (commit 23b768f) takes every
asynchronous clear out of qp_axil_if but irq's. Its flops reset on the
synchronous copy of axil_rst_n and see the core reset only at axil_clk edges,
and a flop held to the next axil_clk edge catches a rst_n pulse that no clk
edge sees. The new bench run reset_edge fails on the old RTL at its first step
and passes on the new one, and every frozen trace still matches.

This run builds revision A of the next base again from that RTL with
``make final`` in the repository's build (at 11652dd's scripts; the RTL is
23b768f's), writes its hand-off views, runs the sign-off command with every
group and the project's own checks, and makes revision B on it with
``make eco``. Revision B1 was not made.

Course of the flow
------------------

Global route first stopped in the incremental route after the hold repair:

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route had no overflow (14 extra iterations). The incremental routes
of the repairs now allow congestion, and a full route of the repaired design
at the end of the stage must clear it (commit ae6c38c):

    [INFO FLW-0093] global route overflow 0 after the repairs

=================== ========= ====================== ============================
stage               minutes   nets routed again      slow setup after (ns)
=================== ========= ====================== ============================
synthesis to CTS       10                            
global route            7                            overflow 0
detailed route         50                            -1.428 (extracted)
route repair 1         23     1,554                  -0.958
route repair 2         18     289                    -0.219
route repair 3         14     41                     -0.196
route repair 4         13     9                      -1.215
shift-mode hold         7     18                     -1.223
last sizing             8     11                     +0.060
final and GDS           2                            +0.060, hold +0.047
=================== ========= ====================== ============================

Every negative figure after the first pass is a recovery check on the core
reset tree, which repair_timing does not repair. The fourth pass's
repair_design put two size-1 fanout buffers into that tree, behind a chain of
size-1 placement buffers and two hold delay cells at its root:

    mac_load_init$_DFF_PN0_ (recovery check against rising-edge clock clk)   -1.22   slack (VIOLATED)
    ... fanout17257/X (sg13g2_buf_1) 0.97 ns, fanout17267/X (sg13g2_buf_1) 1.46 ns, 1.62 ns slew at RESET_B

The new last sizing stage (14_recovery, commits 0e58a52 and 3ddc5f2) sizes up
every buffer and inverter on a recovery path under 0.1 ns, and a size-1 driver
near its capacitance limit, on the last extraction, and routes the touched nets
again:

    [INFO FLW-0390] recovery round 1: 8 paths under 0.100 ns, worst -1.223 ns, 8 cells sized up
    [INFO FLW-0391] recovery repair: 8 cells sized up, 0 paths still under 0.1 ns (worst none)
    [INFO FLW-0392] 1 size-1 drivers over 0.27 pF sized up

The capacitance step came after the first sign-off run, which failed the
electrical check on fanout17268/X (313.6 fF against 300 fF), another of the
fourth pass's buffers.

The root of the reset tree carries 1.44 ns of hold delay cells because the
interface takes core_reset_n as data (core_reset_clk_n's D and the READY and
request logic), and those hold paths share the tree's first net. The sizing
mends the recovery paths. Taking those data loads from core_held instead would
remove the delay cells, and is left for the next run of the base.

runs/23_layout.png is the final database (KLayout view of the final stage,
Metal2 to Metal5, copied from build/flow/final_layout.png).

Sign-off of revision A
----------------------

``make handoff-views`` and ``make signoff-run SIGNOFF_RECORD=--record`` gave

    SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first run on the final database before the capacitance step failed
gatesim (the bench judged RVALID at cycle 4 from random starts, before the
interface's synchronous reset had acted, fixed in the bench at 3ddc5f2),
electrical (above) and record. runs/signoff.csv now holds this run's figures.

=============================== ============ ============ ============
figure                          release 1.2  run 22       run 23
=============================== ============ ============ ============
setup, slow, sign-off (ns)      +0.1296      +0.1316      +0.0307
hold, sign-off (ns)             +0.0302      +0.0433      +0.0512
clock-pin slew (ps)             129          131          140
port skew (ns)                  0.388        0.387        0.376
static IR drop (worst rail)     0.025%       0.053%       0.031%
cell area (um2)                 780,729      775,427      780,426
command's power (mW)            39.006       30.067       30.410
without the macros (goal 23.9)  24.109       22.929       23.270
=============================== ============ ============ ============

The worst setup path is u_vector_unit.kind_delay[0][3] to lane 3's
held_sum[15] (a vector lane add). The setup margin is below run 22's, and the
power without the macros is 0.34 mW above it (clock 9.215, sequential 7.792,
combinational 6.264 mW), with a synthesis that ABC maps anew on any change.

``make own-checks`` passed: hand-off read-back (every view; the netlist with
each corner's SPEF and each mode's SDC reads setup +0.060 ns and hold
+0.047 ns), scan flush (8 chains, 5,342 flops), reset simulation, target
check (54.05% at the first floorplan), spare check (128 groups, worst reach
97.7 um), counted macros (15.617 mW, bound 15.7 mW, so the block draws
38.887 mW) and revision B1's read-out, each with its bad cases failing as
they must. The read-out first stopped on the new netlist: the IRQ_ENABLE write
select was 1 in 11 of 65,536 vectors (it now also needs core_reset_axil_n),
and the read select is the AND of two nets that each have a buffered copy
(four candidates). With 131,072 vectors and the pair of last copies kept
(0dea0f1), ``make a-readout`` picks spare_south_04 for all three parts with a
worst setup margin of 0.345 ns at read_data[2].

Revision B
----------

Run 22's revision B read STATUS bit 15 as 1 from the first reads. The flag
was set by lane 3's primal event with stage1_value = new_slack = 0: eco_nets.py
had taken _10603_ for lane 3's low primal select, which equals the model's
select on uniform random register values, where two operands are never equal,
but is also true for equal operands. The lane selects must now match on
uniform values and on correlated corner values both (equal and opposite
operands, sums at the limits, edge values). The flag's RESET_B and scan enable
go on copies in their buffer trees with room (run 22 had 9 loads on b_valid's
reset net), and the flag's event gates were rebuilt for the cost event that
missed setup (commit 11652dd). These were found on a scratch build of run 22's
revision A, where a gate-level run of eco_place's netlist then passed all
twelve revision B runs.

``make eco`` on this run's revision A added 148 cells in eco_place (157 in the
final database with the repair's), put the flag on clknet_leaf_69 (5 of 8
sinks, 32.8 um away) and into chain 5, and routed 258 nets again with no
router violation. ``make eco-handoff-views eco-design`` and
``make eco-signoff-run`` then gave

    SIGNOFF FAIL mooring_qp_eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.75504 ns (at least 0), u_vector_unit.g_lane[1].u_lane.product[6]$_DFF_P_/Q to u_mac_engine.saturation_flag$_DFF_PN0_/D; 1 of 12061 endpoints miss

gatesim (24 of 24), equivalence, rtl, bench, frozen and electrical now pass.
The record check fails because runs/signoff.csv holds release 1.2's revision B
figures. The one failing path is lane 1's cost event into the flag. Its lane
term leaves an a21oi_1 with eight loads at 8.88 ns, and the flag's tap, the
event gates, the NOR4 and the NAND4 add 1.55 ns against 9.70 ns required, so
gate sizing cannot close it. The flag's RESET_B copy is 416 um from the leaf
driver.

Revision B's own checks, run one by one with ``make -k`` since the hand-off
read-back stops on the negative setup: eco-count passes (165 cells changed:
157 added, 0 removed, 8 resized, 0 moved), eco-flop passes (6 of 8 sinks,
flop 306 of chain 5), scan flush (8 chains, 5,343 flops), reset simulation,
counted macros (15.584 mW) and the bad cases of eco-flop, eco-nets and
b1-needs pass. eco-count-fails first stopped without a verdict, because its
planted script destroyed the first tie cells it found, which on the new base
are the spare groups' (ODB-0362); it skips dont_touch cells now and fails as
it must (121684f). The spare check was not run on revision B.

Not run or open
---------------

- Revision B1 is not made. On the new base the frame-error term that it cuts
  has a single load, so the branch that b1_connect would remove is its whole
  wire, which revision B routes on Metal4 and Metal5 (FLW-0326, shown on an
  earlier revision B of the same base).
- No fresh-clone ``make signoff`` and no ``--release`` run of the new base.
