Run 24: revisions B and B1 on the next base
===========================================

Run 23 built revision A of the next base with the AXI4-Lite reset change and
signed it off. Its revision B missed setup by 0.755 ns into the saturation
flag, and revision B1 was not made. This run makes both again on run 23's
revision A, which is not rebuilt: its final database, hand-off views and
sign-off figures are run 23's, in the repository's build. Every step below ran
in that build, at 7 threads for the flow and 8 for the sign-off command.

Revision B: where the flag's 0.755 ns went
------------------------------------------

Run 23's failing path, read again on its revision B (flow extraction, slow
corner):

    u_vector_unit.g_lane[1].u_lane.product[6]$_DFF_P_/Q        2.50
    _58451_/X (sg13g2_xor2_1)        0.08 pF   0.93 ns          3.43
    wire16566/X (sg13g2_buf_2)       0.12 pF   0.67 ns          4.10
    wire16565/X (sg13g2_buf_1)       0.13 pF   0.85 ns          4.95
    wire16564/X (sg13g2_buf_1)       0.13 pF   0.92 ns          5.87
    ... lane 1's cost select (_58537_, a21oi_1, 8 loads)        8.88
    eco_flag_d/Y, the flag's D                                  10.44 against 9.70

The net from _58451_ at (215, 454) um to its two loads at (215, 764) um is
310 um long, but macro u_mem_m2 (x 15 to 800 um, y 518 to 709 um) lies between
them. Revision A's global route took it round the macro's east end, and the
route stage's repair_design put three wire buffers along that route, at
(670, 416), (913, 662) and (686, 945) um: 1.64 mm and 3.4 ns. Lane 1's logic
is placed on both sides of the macro. The next worst paths came from long
nets behind size-1 drivers too: lane 0's product[2] flop drove 0.16 pF in
1.05 ns, place10633 (buf_1) 0.14 pF in 0.78 ns.

Sizing alone does not close it. A trial on run 23's revision B that sized up
every cell of revision A on the flag's paths, whatever its room, reached
-0.42 ns, and most of those larger cells do not fit where the cells stand.

The change: long nets on the flag's paths
-----------------------------------------

Both passes of the ECO's repair (eco_route and eco_repair) now buffer the
flag's long nets before the repair of the new cells (flow/eco_route.tcl,
buffer_flag_paths). The worst 20 paths from each of the 910 registers of the
flag's fan-in are read; each stage under 0.15 ns of slack whose driver is a
size-1 or size-2 cell, takes 0.35 ns or more, and drives pins spread over
150 um or more (half perimeter) gets one sg13g2_buf_8 beside its driver,
which takes all the net's loads. The ECO's own repair now keeps a setup margin
of 0.15 ns; it may change only the new cells.

The way there, each a full ``make eco`` from eco_place:

=== ============================================================== ===============
try what changed                                                   flag, flow final
=== ============================================================== ===============
1   the worst 400 paths into the flag alone; the second pass        (stopped)
    stopped on a name that the first pass had taken (ODB-0440)
2   the second pass numbers on from the first; 2,000 paths          -0.053 ns
3   setup margin 0.15 ns for the repair of the new cells            -0.053 ns
    (the same result: lane 1's event gates, an o21ai_1 with no
    larger size, were never among the paths read)
4   the new cells' nets taken too (a run with no other change       -0.053 ns
    made the same database, since the paths read were the same)
5   paths from each register of the fan-in, read one search at a    +0.112 ns
    time (OpenSTA frees a search's paths at the next query; the
    first try crashed on that)
6   each register's own clock-to-output stage counted, and cells    +0.143 ns
    named with brackets found through the timer's pin (odb names
    escape them); lane 0's product flops were skipped before
=== ============================================================== ===============

Try 6 is what the committed scripts make. The first pass added 8 buffers and
the second 18; the ECO added 194 cells in all (eco_route added 163), routed
301 nets again, with no router violation and no antenna net. The flag's own
path reads +0.485 ns in the flow's final extraction.

runs/24_layout_b.png is revision B's final database in the flow's KLayout
view (copied from build/eco/flow/final_layout.png).

Revision B's sign-off
---------------------

``make eco-handoff-views eco-design`` and
``make eco-signoff-run SIGNOFF_RECORD=--record`` gave

    SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.1051 ns (u_vector_unit.g_lane[0].u_lane.feed_weighted to lane 2's
held_sum[16]), hold +0.0516 ns (functional mode, fast corner), 30.435 mW in
the command's figure, 23.291 mW without the macros. runs/signoff.csv holds
these figures now.

The project's own checks of revision B (``make -k eco-own-checks``, then
``make eco-macro-count`` once the sign-off report existed): the hand-off
read-back passes (setup +0.144 ns, hold +0.047 ns on the views); eco-count
passes with 202 cells changed (194 added, 0 removed, 8 resized, 0 moved;
limit 300); eco-flop passes (the flag on clknet_leaf_69_clknet_band_2, 6 of 8
sinks, flop 306 of chain 5); scan flush (8 chains, 5,343 flops), reset
simulation and the spare check (128 groups, untouched) pass; counted macros
15.584 mW (at most 15.7 mW); the bad cases of eco-count, eco-flop and eco-nets
fail as they must. b1-needs-fails, also part of them, stopped in its bad case
of a tap at the fanout limit (see below); with the case mended, ``make
b1-needs-fails`` passed on its own: both choice bad cases and the needs bad
case fail with the faults they plant.

The hand-off read-back first failed with run 23's figures (-0.738 ns): the
views that are copies of the final stage's files were made only when missing,
since revisions B and B1 run the hand-off rules with their own final files
marked old. They are now copied whenever their content differs
(flow/handoff.mk).

Revision B1: made, misses setup
-------------------------------

``make b1`` on this revision B stopped five times, each at a new obstacle of
the new base, and the sixth run made revision B1's final database and GDS.
Each attempt is a full ``make b1`` from the choice of groups, except where
only the hold and route steps' inputs changed.

1. b1_connect stopped with FLW-0373: no single net is the IRQ_ENABLE read
   select on this netlist; synthesis split the decode, and the select is the
   AND of net12247 and net11619. The choice and the read-out already took
   two nets; the connection took one. With two, the read-back part now also
   takes its group's MUX2 (S and A1 on the two nets, A0 left on its
   tie-low), whose output feeds the read gate's A2, and the register part,
   whose MUX2 is the load mux, must then take another group (b1_rule.tcl,
   b1_choose.tcl, b1_connect.tcl).
2. b1_connect stopped with FLW-0326: the CTRL.warm read-back point's net,
   _09759_, has one load, so the change would remove its whole wire, which
   revision B routes on Metal4 and Metal5. The finder now prefers read-back
   points whose net lies on Metal1 to Metal3 (b1_cuttable in b1_find.tcl):
   _57794_/B1 on _09763_. The frame error term, _29108_, was already on
   Metal2 and Metal3 and lost its branch cleanly.
3. The route check failed with 6 violations: shorts at
   spare_g_01_nand2_1/Y under clknet_gate_111 and spare_vector_05_inv_1/Y
   under _08755_, each a held Metal2 wire across the spare's output pin, and
   shorts and spacing at the branch pins. flow/b1_access.py now lists the
   spare pins that a held net's Metal2 crosses (175 of 5,120 on this
   revision B: clock nets, and nets wired above Metal3), and the choice takes
   no group for a part whose spares have one.
4. With register spare_south_05, interrupt and read-back spare_south_04 and
   the flag buffer in spare_south_06 (worst estimated margin 0.034 ns at
   read_data[2]), the route check failed with 6 violations, now at the
   branch pins of three tapped nets and between moved and held nets. With
   48 router iterations instead of 16 the count was the same (6), so the
   setting stays at 16. b1_hold.py now also moves aside the Metal1 to Metal3
   nets within 2 um of a branch pin: 1 violation left, a short between a
   moved net (_08361_) and the held _09262_, whose Metal2 crosses a pin of
   _08361_.
5. b1_hold.py now keeps a net held when moving it would leave one of its
   pins under another held net's Metal2. The route check failed with one
   violation: a short on Metal3 at (812.5, 76.0) um between the idle tap
   _08338_, which is routed whole from (630, 420) um down to
   spare_south_04_nand2_1, and the held net15112, whose Metal3 runs along
   y = 76 um from x = 792 to 820 um, 16 um from the spare.
6. Nets on Metal1 to Metal3 within 20 um of a used spare are moved aside,
   where it was 1 um (329 nets moved, 357 routed, 16 iterations). The route
   check passed (4 violations, all at branch pins against their own nets),
   and the splice, final stage and GDS followed. This is what the scripts of
   commit ff8964a make; attempts 4 and 5 ran with 48 router iterations.

Revision B1's flow timing misses setup by 0.827 ns at read_data[2]:

    read_address[0] ... place11273/X (buf_1)                     5.37
    _57793_/Y (a21oi_1, the CTRL.warm read term)   0.11 pF 1.25 ns  6.62
    spare_south_04_inv_1/Y                                       6.90
    spare_south_04_a21oi/Y                         0.08 pF 0.92 ns  7.81
    ... read mux to read_data[2]/D                               10.79 against 9.97

The read-back point that can be cut (_57794_/B1) lies 264.6 um from
spare_south_04, whose spares are free of blocked pins, and the choice's cost
model (0.391 ns for a path through a spare at 100 um, 0.105 ns per 100 um of
tap) read the path as 0.034 ns inside its need. A size-1 gate driving those
wires takes 1.25 and 0.92 ns. Every other used spare's path has 1.3 ns or
more of setup slack (build/b1/flow/b1_paths.txt).

``make b1-handoff-views b1-design`` and
``make b1-signoff-run SIGNOFF_RECORD=--record`` on it: the sign-off command
fails slack,

    fail setup/func/slow_1p08V_125C: -0.86619 ns (at least 0), read_address[0]$_DFF_P_/Q to read_data[2]$_SDFFE_PN0P_/D; 1 of 12062 endpoints miss, by 0.8662 ns in all

and lock, design, size, structure, bench, crossings, placement, grid,
parasitics, electrical, corners, antenna, coverage, exceptions, constrained,
clocks, equiv, sdc, frozen, macros, power, routing, gatesim, ir, mutants, rtl,
lvs and drc pass:

    SIGNOFF FAIL mooring_qp_b1 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The run was recorded, so runs/signoff.csv holds this failing run's figures
for mooring_qp_b1. Revision B1's own checks, run one by one since
``make b1-own-checks`` stops at the hand-off read-back (setup -0.827 ns on the
views): scan flush (8 chains, 5,343 flops) and reset simulation pass; the
spare check fails with one fault,

    spare-check: FAIL used: 1 fault: spare_south_04_mux2/A0 is still on the tie spare_south_04_tielo_0

since the change leaves the read-back MUX2's A0 on its tie-low by design (the
MUX2 is the AND of the two select nets), and the check holds every input of
a used spare to be off its tie; and b1-spare-check-fails fails, because its
bad cases name release 1.2's spare_south_03, which this revision B1 does not
use, so the planted fault is not reported. The mask list against revision B
differs in GDS layers 8, 19, 10, 29 and 30 only (Metal1, Via1, Metal2, Via2,
Metal3). The counted macros were not run.

The choice's bad case of a tap at the fanout limit (tests/cases/b1_fanout_bad.tcl)
pinned every part to one group; with a read select of two nets the register
and read-back parts cannot share a group, and the group nearest the done
flop has a blocked read-back pin. It now pins the interrupt and read-back
parts to the nearest group free for both, and leaves the register part free.

Not run
-------

- Revision A was not built again; its figures are run 23's.
- Revision B1's counted macros, and its sign-off with the read_data[2] path
  mended.
- No fresh-clone ``make signoff`` and no ``--release`` run.
