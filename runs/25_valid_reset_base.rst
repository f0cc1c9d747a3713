Run 25: the next base again, with BVALID and RVALID cleared at once on axil_rst_n
===================================================================================

BVALID and RVALID reset only on the synchronous copy of axil_rst_n, so they
cleared at the third axil_clk edge after the fall. A response that waited for
its READY stayed valid through a two-cycle reset, and one formed for an access
in flight rose during the reset, so a master reset with the port took a beat
after the release that it never asked for. Commit 3168218 clears both flops
on the synchronizer that asserts as soon as axil_rst_n falls. The new bench
run reset_valid fails on the old RTL ("BVALID or RVALID is 1 while axil_rst_n
is asserted", cycle 38), and reset_axil fails there too under the tightened
monitors (cycle 2446). Both pass on the new RTL, and every frozen trace still
matches.

This run builds revision A of the next base again from that RTL with
``make final`` in the repository's build (7 threads), writes its hand-off
views and runs the sign-off command on it. Every figure below is from that
build.

Course of the flow
------------------

=================== ============ ==================================
stage               ended        slow setup after (ns), flow
=================== ============ ==================================
synthesis to CTS    18:59        -0.147 at the tree
global route        19:09        +0.197
detailed route      19:53        -0.469 (extracted)
route repair 1      20:13        -1.051
route repair 2      20:30        -0.104
route repair 3      20:41        -0.155
route repair 4      20:49        +0.046
shift-mode hold,    20:53        +0.046, hold +0.042
last sizing, final
=================== ============ ==================================

The first pass's negative figures are the power recovery sizing of the MAC
loop (u_mac_engine.product_carry[0][13] to broadcast[1][41] at -1.05 ns),
which the later passes repair. The third pass left s_axis_tvalid to
u_regs.solving at -0.155 ns, behind a route repair buffer that drove 0.38 pF;
the fourth pass repaired it.

Sign-off of the first final database
------------------------------------

``make handoff-views`` and ``make signoff-run`` gave

    SIGNOFF FAIL mooring_qp (not signed off): 27 passed; failed: slack, clocks

    fail hold/func/fast_1p32V_m40C: -0.022376 ns (at least 0), u_vector_unit.g_lane[2].u_lane.product[4]$_DFF_P_/Q to u_vector_unit.g_lane[2].u_lane.weighted[4]$_DFF_P_/D; 1 of 12039 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.56778 ns (at most 0.5), solve_start$_DFF_PN0_/CLK at 1.705, mean 2.273; 14 of 186 port registers over

Equivalence, gate-level simulation (24 items, the twelve runs from random
starts among them), DRC, LVS, IR drop and power passed. The command read setup
+0.0194 ns and 29.884 mW (22.745 mW without the macros).

The hold path launches in band 1 and captures in band 2, whose tap wire the
command's extraction reads later than the flow's: the flow had +0.050 ns on
it, with a hold margin of 0.03 ns. The port skew comes from the tree. On the
flow's extraction the 174 registers on port paths fall into three groups, at
about 1.85, 2.35 and 2.85 ns: band 1's control registers (solve_start, the
register flags, the stream-out counters, the reset synchronizers) 0.53 to 0.60
ns before the mean, and the stream-in registers behind their clock gates up to
0.45 ns after it.

The last stage: port skew and hold
----------------------------------

15_port_skew (flow/port_skew.tcl, commit d21afdf and after) runs on the
routed database after the last sizing. It takes the registers at both ends of
the worst path of every endpoint that begins or ends at a port, test_mode and
scan_en aside, and gives each leaf whose such registers come more than 0.3 ns
before their mean two sg13g2_buf_2 in series ahead of them. Hold is then
repaired with 0.1 ns, slew and capacitance with the route repair's margin,
setup to zero, and the touched nets are routed again.

Its first versions failed as follows, each fixed in the next:

- The first searched every path from each input, and test_mode and scan_en,
  which the flow's functional SDC leaves free, made 2,615 and then 5,245
  registers of port paths.
- With the worst path of each endpoint and scan ports left out, 174 registers
  and 16 leaves: the hold repair's 185 buffers passed the command's slack
  check, but it failed electrical (slew 3.08 ns at _58242_/B against 2.507,
  capacitance 462.8 fF at lane 1's product[19] flop) and still failed port skew
  (u_sequencer.p_request[17], the end of chain 0 on scan_out[0], 0.548 ns
  early). A hold buffer on a net across macro u_mem_m2 had the whole net
  routed again round the macro.
- Legalising the hold buffers before repair_design did not show those nets:
  the flow's own final report still listed 36 slew violations.

The stage now counts the scan chain outputs (188 registers, 17 leaves) and
holds every net with a half-perimeter over 150 um while hold is repaired, so
that the buffers go on the short nets of the same paths.

That version (commit 6412a0b) delayed 17 leaves (25 registers) and added 168
hold buffers, routed 386 nets again with no violation, and left the flow's
final reports at setup +0.045 ns and hold +0.042 ns, with no slew or
capacitance violation.

Sign-off of revision A
----------------------

``make handoff-views`` and ``make signoff-run SIGNOFF_RECORD=--record`` on
that final database gave

    SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and runs/signoff.csv now holds this run's figures.

=============================== ============ ============ ===================
figure                          run 23       run 25 first run 25 with 15_port_skew
=============================== ============ ============ ===================
setup, slow, sign-off (ns)      +0.0307      +0.0194      +0.0193
hold, sign-off (ns)             +0.0512      -0.0224      +0.0044
port skew, slow (ns)            0.376        0.568        within 0.5 (passes)
cell area (um2)                 780,426      784,371      787,504
command's power (mW)            30.410       29.884       30.010
without the macros (goal 23.9)  23.270       22.745       22.870
=============================== ============ ============ ===================

The worst hold path is lane 1's product[10] to weighted[10], from band 1 to
band 2, whose hold buffer would have gone on a held long net. The margin is
thin, and keeping each lane in one band is the cure.

The project's own checks on it: the hand-off read-back (every view, each
netlist read with each corner's SPEF and each mode's SDC: setup +0.046 ns,
hold +0.042 ns), scan flush (8 chains, 5,342 flops), reset simulation and
target check pass, each with its bad case failing as it must. The spare
check fails on its leaf rule:

    spare-check: FAIL leaf: 7 faults: spare_south_04_flop/CLK on clknet_leaf_24_clknet_band_0 which drives 1 buffers, ...

The port skew stage put its buffers on leaves that also clock spare flops,
and the spare plan keeps spare flops on leaves that drive flops only. The
counted macros read 15.616 mW (bound 15.7 mW), so the block draws 38.49 mW.
Revision B1's read-out on this revision A (make a-readout, with the cost
model of commit 2a36ea8) chooses register spare_vector_05, interrupt
spare_south_04, read-back spare_vector_05 and read select spare_south_04,
with a worst setup margin of 0.326 ns. make macro-count-fails and
make a-readout-fails fail their bad cases as they must.

Revision B
----------

``make eco`` on this revision A placed its 148 cells, but its route of the
257 touched nets stayed at 63 to 64 violations for many iterations and was
stopped. They are Metal5 shorts with the supply straps over u_mem_m3, on
net15333, the copy of b_valid's reset from which the flag takes RESET_B, whose
driver lies 398.6 um away across that macro row, and on eco_drive_lane1_net.
Revisions B and B1 are not made on run 25's revision A.

runs/25_layout.png is the final database (KLayout view of the final stage,
Metal2 to Metal5, copied from build/flow/final_layout.png).
