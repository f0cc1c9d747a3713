Run 26: the next base with revisions A, B and B1 made and signed off
=====================================================================

Run 25 left revision A of the next base signed off, but its spare check
failed, and revisions B and B1 were not made on it. This run builds revision
A again from the port skew stage's last stage onward, makes revision B by the
ECO and revision B1 by the metal-only change on it, and runs the sign-off
command and the project's own checks on all three. Every figure below is from
the repository's build (flow at 7 threads, sign-off at 8).

Revision A: spare flops behind the port skew chains
---------------------------------------------------

Run 25's spare check failed its leaf rule: 15_port_skew had put two clock
buffers ahead of the port registers of 17 leaves, and 7 spare flops stayed on
those leaves, which then drove a buffer. Commit d5d7944 moves a leaf's spare
flops behind its chain with the port registers (flow/port_skew.tcl), so the
leaf they sit on still drives flops only. ``make final`` ran again from
15_port_skew:

- 188 registers on port paths, mean clock arrival 2.400 ns at the slow
  corner, -0.589 to +0.457 ns about it; 17 leaves delayed, 7 spare flops
  moved with them (spare_vector_04, 05, 06, 23 and 24, spare_south_04 and
  spare_g_01);
- 204 cells added, 390 nets routed again, 0 router violations, 0 antenna
  nets; 51,631 cells, 787,564 um2;
- flow final: setup +0.046 ns, hold +0.042 ns.

``make signoff-run SIGNOFF_RECORD=--record`` gave

    SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.0194 ns (u_mac_engine.product_carry[0][15] to
broadcast[1][41]), hold +0.0044 ns (lane 1's product[10] to weighted[10],
from band 1 to band 2, at the fast corner), 30.027 mW and 22.887 mW without
the macros. ``make own-checks`` passed: hand-off read-back, scan flush (8
chains, 5,342 flops), reset simulation, target check, spare check (128 spare
flops on 93 ungated leaves of 1 to 8 sinks), macro count (15.616 mW) and
revision B1's read-out on revision A (0.316 ns of margin), each bad case
failing as it must.

Revision B
----------

Run 25's make eco had stalled in its route at 63 to 64 shorts with the supply
grid on Metal5 over u_mem_m3. The new wires stay in the ECO's own stages:

- The flag's RESET_B. The ECO took the core reset copy whose driver lay
  nearest the flag among those with room for two diodes: net15333, driven
  398.6 um away on the far side of u_mem_m3's row. It now takes the copy with
  the nearest pin and room for one load and one diode: net12030, with a pin
  62.2 um from the flag (7 loads with the flag).
- The global route of the new nets. A plain global route of the routed
  database counts no wire of revision A, and after five rounds it left
  overflow on lane 1's event net and the reset net, led straight over the
  SRAM, where the detailed router found only the macro grid. A probe of the
  same route with 60 rounds ended with no overflow in 14, both nets led round
  u_mem_m3's east end. The ECO's route now takes 60 rounds and stops on any
  overflow left, and Metal4 and Metal5 over each SRAM (5 um in from each edge)
  carry routing obstructions while the new nets are routed, removed before
  the database is saved. Revision A has no signal wire there.
- With those two changes the first pass routed 257 nets with 0 violations
  from the third iteration; the second pass added the flag path buffers and
  routed 267 nets with 0 violations. The final extraction then read -0.319 ns
  at the flag from lane 1's product[5] through the cost select, whose three
  size-1 wire buffers (wire14785, 14784, 14783) drive 650, 428 and 688 um
  (2.6 ns). A third pass (eco_repair2) put a size-8 buffer on each of those
  nets and on _58144_'s output; its final read setup +0.183 ns.
- The first sign-off of that revision B failed electrical on revision A's
  place12630/X, a size-2 buffer whose net runs from band 1 across the u_mem_m2
  row to lane 1: 602.7 fF against 600 fF (the flow read 0.5975 pF, 0.589 pF on
  revision A). A last stage (flow/eco_drive.tcl) sizes up in place every
  driver of revision A within 5% of its limit; it took place12630 to
  sg13g2_buf_4 and routed its 2 nets with 0 violations (one antenna diode
  round).

make eco: 182 cells added in the three passes, 1 resized by the last stage;
flow final setup +0.183 ns, hold +0.040 ns; 51,815 cells, 789,509 um2.

``make eco-signoff-run SIGNOFF_RECORD=--record`` on that final database gave

    SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.1401 ns (s_axis_tvalid to s_axis_tready), hold +0.0049 ns
(revision A's lane 1 path), port skew 0.492 ns at the slow corner (at most
0.5), 30.053 mW (22.909 mW without the macros) and 0 changes on every frozen
item. ``make eco-own-checks`` passed: hand-off read-back, the ECO count (191
cells changed: 184 added, 7 resized, 0 removed, 0 moved; limit 300), the
flag's leaf and chain (clknet_leaf_66_clknet_band_2, 3 of 8 sinks; flop 364
of chain 5), scan flush (5,343 flops), reset simulation, spare check, macro
count (15.583 mW) and the bad cases of the ECO count, the flag check, the net
finder and revision B1's choice and needs.

Revision B1
-----------

``make b1`` on revision B's final database first chose register and read-back
in spare_vector_05, interrupt and read select in spare_south_04 and the flag
buffer in spare_south_06 (0.319 ns of predicted margin at the address 2 tap).
Its held route moved 355 nets aside and ended after 48 iterations with one
violation besides the branch pins' abutments: a Metal2 spacing between VDD and
u_axil_if.write_address[2], a moved net, at (811.1, 64.4) um, between the
MUX2 of spare_south_04 and the address decode that drives its selects, so the
route check failed. The read select is now pinned to spare_south_05's MUX2,
east of the decode (commit 7e67b52). The choice then took register and
read-back in spare_g_00 and interrupt in spare_south_04, with 0.082 ns of
predicted margin at read_data[2]; the held route moved 461 nets aside, routed
490 nets, and left only the 6 abutments of its 5 branch pins, which the route
check accepts. Through every used spare the flow reads at least 0.812 ns of
setup slack at the slow corner and 0.340 ns of hold at the fast corner. B1
final: setup +0.183 ns, hold +0.040 ns.

The choice's bad case had been refused with the pinned-group message, which
b1-choose-fails does not look for; it now clears the pin, so that the search
of every group refuses it as before (commit 917fd2a).

``make b1-signoff-run SIGNOFF_RECORD=--record`` gave

    SIGNOFF PASS mooring_qp_b1: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.1364 ns (s_axis_tvalid to s_axis_tready), hold +0.0049 ns,
30.025 mW (22.897 mW without the macros), and 0 changes on the base layers,
clock tree, pins, pin order, outline, ports and every layer from Metal4 up.
``make b1-own-checks`` passed: hand-off read-back, scan flush, reset
simulation, spare check with the used list (11 used spares hold their listed
connections) and its two bad cases, and macro count (15.564 mW). The mask
list against revision B: Metal1, Via1, Metal2, Via2 and Metal3 (GDS layers 8,
19, 10, 29 and 30), every cell placement unchanged (113,452).

Revision B1's read-out on revision A (``make a-readout``, with the read select
pinned) finds register and read-back in spare_g_00, interrupt in
spare_south_04, with 0.119 ns of predicted margin; its bad cases fail as they
must.

Figures
-------

=============================== ============ ============ ============
figure (sign-off command)       revision A   revision B   revision B1
=============================== ============ ============ ============
setup, slow (ns)                +0.0194      +0.1401      +0.1364
hold, worst (ns)                +0.0044      +0.0049      +0.0049
cell area (um2)                 787,564      789,509      789,509
power (mW)                      30.027       30.053       30.025
without the macros (goal 23.9)  22.887       22.909       22.897
macros counted (bound 15.7 mW)  15.616       15.583       15.564
=============================== ============ ============ ============

Release bars
------------

``make release`` on the same build (``signoff run --release``, three runs in
turn, 04:19 UTC end) gave

    SIGNOFF PASS mooring_qp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mooring_qp_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mooring_qp_b1: 31 passed; not applicable: rebuilt, levels, faults

The command notes that the kit's extra rules were not run (a release of over
10,000 cells) and that density was not checked. No fresh-clone
``make signoff`` was run.

Open
----

- Hold is thin on all three (+0.0044 to +0.0049 ns) on lane 1's product[10]
  to weighted[10], a path from band 1 to band 2 whose wire runs round
  u_mem_m2; the lane placement across that macro is the cause.
- The core reset tree's root carries three hold delay cells (2 ns) after
  u_clock_reset.core_sync.
- The predicted margin of revision B1's choice (0.082 ns) is far below what
  the flow reads after the change (0.812 ns through the spares): the cost
  model is conservative, and it decided the groups.
