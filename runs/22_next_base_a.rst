Run 22: revision A closed on the next base
==========================================

This run builds revision A of the next base from commit 057a9c2 (the RTL
of e834bc3) to its final database with ``make final`` in the repository's
build, writes its hand-off views, runs the sign-off command on it with every
group, and runs the project's own checks of the final database. It is the
first closure of the base at the power goal. Revisions B and B1 were not made
on it in this run.

What changed against the trial of run 21:

- The stream-in write data (host_data, 64 flops) loads only on a payload
  beat, and each stage of the sequencer's word pipeline loads its fields only
  with the previous stage's valid bit (66 flops). Both were estimated on the
  trial's power run first (``make power-enable-estimate``).
- The power recovery sizing moved from the clock tree stage into the first
  route repair pass, on that pass's extraction, and keeps 0.545 ns at the
  slow corner. Revision B1's read-out cones are left out with cycle B and the
  vector lanes, and every functional repair pass holds read_data[2] at
  0.595 ns and irq_request and IRQ_ENABLE bits 0 and 1 at 0.545 ns.
- The counted macro check (``make macro-count``) and revision B1's read-out
  tools by function (``make a-readout``, ``make b1-needs``, the spare group
  choice) are new, and the own checks run them.

Course of the flow
------------------

Synthesis gave 37,813 cells (size check's count). ABC maps the flat design
anew on any change, so the logic differs from the trial's throughout. The
first floorplan fills 54.04% of the fixed core, and the target check passes.
The flow took 2 h 36 min from synthesis to GDS at seven threads.

=================== ========= ====================== ============================
stage               minutes   nets routed again      slow setup after (ns)
=================== ========= ====================== ============================
clock tree              4                            
global route            8                            +0.443 (overflow 0)
detailed route         45                            -0.969 (extracted)
route repair 1         31     1,300                  +0.058
route repair 2         26     147                    +0.173
route repair 3         18     16                     +0.173
route repair 4          4     0 (router not run)     +0.173
shift-mode hold        17     86                     +0.173
final and GDS           3                            +0.173, hold +0.031 (shift)
=================== ========= ====================== ============================

Release 1.2's four passes took 26, 18, 15 and 9 minutes and all four routed
nets again (runs/19). Here three did. The first pass is longer because the
sizing resized 638 of 788 candidate cells (101 restored for slew or
capacitance), and their 1,300 nets were routed again:

    [INFO FLW-0080] power recovery: 638 of 788 cells with over 0.545 ns resized down, 101 restored for slew or capacitance
    [INFO FLW-0095] 1300 nets to route again

The read-out endpoints' hold worked as intended. read_data[2] came out of
detailed routing at 0.498 ns, under its need, and left the first pass at
0.673 ns:

    [INFO FLW-0338] read-out endpoint read_data[2]$_SDFFE_PN0P_/D: 0.498 ns, held at 0.595 ns (clock uncertainty 0.261 ns)

runs/22_layout.png is the final database (KLayout view of the final stage,
Metal2 to Metal5, copied from build/flow/final_layout.png).

Sign-off
--------

``make handoff-views`` and ``make signoff-run SIGNOFF_RECORD=--record`` (31
minutes at eight threads) gave

    SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record step's figures were not kept in runs/signoff.csv, which holds
release 1.2's until the release run of the new base. ``make own-checks`` (5
minutes) passed: hand-off read-back (every view, hold +0.031 ns at the fast
corner in shift mode), scan flush (8 chains, 5,340 flops), reset simulation,
target check, spare check, counted macros, revision B1's read-out and the
spare group choice, each with its bad cases failing as they must.

=============================== ============ ============ ============
figure                          release 1.2  trial        run 22
=============================== ============ ============ ============
setup, slow, sign-off (ns)      +0.1296      +0.1331      +0.1316
hold, sign-off (ns)             +0.0302      +0.0442      +0.0433
clock-pin slew (ps)             129          136          131
port skew (ns)                  0.388        0.399        0.387
static IR drop (worst rail)     0.025%       not run      0.053%
cells in the final database     50,431       50,519       50,157
cell area (um2)                 780,729      783,993      775,427
=============================== ============ ============ ============

Power
-----

The command's power group and ``make power-report`` on its per-instance file:

=============================== ============ ============ ============
mW                              release 1.2  trial        run 22
=============================== ============ ============ ============
clock                           9.044        8.729        9.122
sequential                      8.434        8.298        7.690
combinational                   6.631        6.652        6.117
macro (command's rule)          14.897       7.145        7.138
command's total                 39.006       30.824       30.067
without the macros (goal 23.9)  24.109       23.679       22.929
macros counted (bound 15.7)     16.826       15.621       15.614
block (without macros + count)  40.934       39.300       38.543
=============================== ============ ============ ============

The block draws 2.39 mW (5.8%) less than release 1.2 and 0.76 mW less than
the trial. The clock group rose by 0.39 mW over the trial: the gates' copies
grew from 895 to 952 with the new enables (the word pipeline alone has 18
gates), and the trunk has one more buf_16 (wire14944), which the clock tree
stage's repair_design added. The flops fell by 0.61 mW and the logic by
0.53 mW.

============================ ========= ========= ==========
enable                       estimate  measured  gates
============================ ========= ========= ==========
stream-in write data          0.166    0.176      8
sequencer word pipeline       0.207    0.220     18
============================ ========= ========= ==========

The measured saving (``make power-enable-measure``) compares the flops on the
trial's run with the gated flops, their gates and the buffers below them on
this run. The clock tree above the gates is left out of both figures.

Slack share and read-out
------------------------

``make slack-share`` on the final database (slow corner, the flow's
extraction):

============== ============ ============ ============
share          release 1.2  trial        run 22
============== ============ ============ ============
>= 0.391 ns    96.9%        99.3%        98.9%
>= 0.545 ns    92.9%        97.8%        95.0%
u_regs 0.545   57.9%        97.4%        68.4%
============== ============ ============ ============

The sizing on extracted parasitics takes more paths to 0.545 ns than the
trial's did on the placement estimate, and the register read mux's routed
paths sit below 0.545 ns on eight of u_regs's 38 endpoints. Both shares stay
above release 1.2's.

Revision B1's read-out on the final database (func, slow): IRQ_ENABLE bits 0
and 1 at 1.745 and 1.783 ns, irq_request 5.441 ns, read_data[2] 1.311 ns. The
spare group choice picks spare_g_01 for all three parts, with a worst margin
of 0.716 ns at read_data[2]. The stream ports' clock-gate enables
(``make port-enables``): s_axis_tvalid 11 gates at 0.535 ns,
m_axis_tready 12 gates at 1.851 ns.

Revision B on the new base
--------------------------

``make eco`` first stopped in eco_nets.py: "the A21OI of read_data[15] does
not take the inverted read value on A1". The structural check of STATUS bit
15's read-back had passed on release 1.2 only because cfg_rho[15] happened to
be 0 in the hold samples. The read-back point is now found by function
(commit fbe4aae), and release 1.2's eco_nets.tcl comes out the same. With it,
``make eco`` in the repository's build made revision B in 62 minutes:

    eco-count: PASS 161 cells changed (159 added, 0 removed, 2 resized, 0 moved), within the limit of 300
    eco-flop: PASS u_mac_engine.saturation_flag$_DFF_PN0_ on ungated leaf clknet_leaf_added_5 (5 of 8 sinks), flop 286 of chain 5, wired to its neighbours

The flow's final timing reads setup -0.101 ns at the slow corner and hold
+0.032 ns. ``make eco-handoff-views eco-design`` and ``make eco-signoff-run``
then failed revision B on these checks:

    FAIL  electrical   16 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place12263/X 9 (at most 8)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.12911 ns (at least 0), u_vector_unit.g_lane[2].u_lane.product[1]$_DFF_P_/Q to u_mac_engine.saturation_flag$_DFF_PN0_/D
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload: ... read of 0x04 gave 000790c2, expected 000710c2
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 5212 registers' next states differ from the synthesised netlist: read_data[15]
    FAIL  rtl          4 of 6 items passed
            fail registers: 1680 of 5249 registers' next states differ from the RTL: mac_bank, ...

The run's verdict:

    SIGNOFF FAIL mooring_qp_eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, slack, electrical, goals; not applicable: rebuilt, levels, faults, record

The power, IR and goals checks fail because the workload itself fails on the
final netlist. STATUS reads return bit 15 set where revision B's model expects 0 from the
first reads on, so the ECO's netlist is wrong in the saturation flag or its
read-back. The equivalence check paired every register but the flag, whose
name differs, so the flag's own next state was not compared. The cause was
not found in this run. The fanout of 9 is the flag's RESET_B on b_valid's
reset net, and the setup miss is the lane-2 cost event into the flag (an
a21oi_1 with seven loads). The rtl check's 1,680 registers were not read
further.

Not run or open
---------------

- Revision B fails sign-off on the new base (above), and revision B1, which
  starts from it, is not made.
- No fresh-clone ``make signoff`` and no ``--release`` run on the new base.
- On the new base the reset net of IRQ_ENABLE bits 0 and 1 had eight loads
  at the time of the spare choice, so revision B1's new flop needs a spare
  buffer or another copy of that net. This is not committed yet.
