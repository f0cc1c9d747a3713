Run 17: both revisions signed off in one make, and release 1.1
==============================================================

A fresh clone of commit 2516c93, placed beside the repository so that the
locked limits were there to compare, with an empty build folder, ran
``make signoff SIGNOFF_RECORD=--record``. Nothing in the clone was changed
during the run. At 7 threads for the flow and 8 for each sign-off run, the
one make took 4 hours 53 minutes (10:01 to 14:55 by the build's file times):

================================================ =========== ==========
step                                             run 17      run 13
                                                 minutes     minutes
================================================ =========== ==========
revision A, synthesis to the final database      177         134
revision A, hand-off views                       5           10 (with
                                                             the check)
revision B, ``make eco``                         58          67
revision B, hand-off views, design file          5           9
both sign-off runs, side by side                 40          47
reports and the project's own checks of both     8           5
whole make                                       293         273
================================================ =========== ==========

Of revision A's 177 minutes (log file times), global routing took 11,
detailed routing 48 and the four route repair passes 98 with their
extraction and timing reports (9_route_repair 38, 10_repair_eco 26,
11_repair_final 21, 12_repair_last 13).

The databases equal those of the repository's build (runs/16): the timing
reports of every stage from global route to the final database, the final
netlist and DEF of revision A, revision B's netlist, both hand-off checks,
revision A's clock report, both slack-share reports and the layout picture
are byte for byte the same files.

Sign-off
--------

The command's verdicts::

   SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=37667 ... cell_area_um2=7.8073e+05 wire_length_um=3.46e+06 power_mw=39.006 period_ns=8.695 setup_slack_ns=0.1296 hold_slack_ns=0.030238 timed_endpoints=25707 exceptions=6 excepted_endpoints=24
   SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=38473 ... cell_area_um2=7.8234e+05 wire_length_um=3.4893e+06 power_mw=38.975 period_ns=8.695 setup_slack_ns=0.11656 hold_slack_ns=0.031091 timed_endpoints=25712 exceptions=6 excepted_endpoints=24

   slack pass 0.1296 ns (at least 0), s_axis_tvalid to s_axis_tready$_DFF_PN0_/D                      (A)
   slack pass 0.11656 ns (at least 0), u_vector_unit.g_lane[0].u_lane.feed_weighted$_DFF_PN0_/Q
              to u_vector_unit.g_lane[2].u_lane.held_sum[22]$_DFF_P_/D                               (B)
   frozen: clock_tree 0 changes, placement 0, pins 0, pin_order 0, outline 0, ports 0               (B)
   frozen figures: cells_added=149 cells_removed=0 cells_resized=4 cells_moved=0 nets_rerouted=469  (B)
   ir pass 0.024833 % (at most 2.5), 0.298 mV at wire14455 (862.037, 718.502)                      (A, VSS)
   ir pass 0.025 % (at most 2.5), 0.3 mV at wire14455 (862.037, 718.502)                           (B, VSS)
   clocks pass 129.36 ps (at most 150), read_data[3]$_SDFFE_PN0P_/CLK                              (A and B)
   routing pass 0 violations, 0 shorts, 0 of 49063 signal nets open                                (A; B 49212)
   drc pass 3 of 3 items (2277 s, A; 2297 s, B)

The record step wrote the same figures that runs/signoff.csv already held for
both revisions from runs/16, so the file did not change (``git status`` in
the clone was clean after the make).

The project's own checks
------------------------

In the same make, each beside its bad case, which failed as it should::

   handoff: PASS netlist_shift_fast_1p32V_m40C: ... hold WNS 0.015 ns TNS 0.000 ns        (A; every mode and corner passes)
   handoff: PASS netlist_shift_fast_1p32V_m40C: ... hold WNS 0.015 ns TNS 0.000 ns        (B)
   scan-flush: PASS 8 chains, 5338 flops, 1368 shift cycles at 40 ns
   scan-flush-fails: PASS the check failed on tests/cases/scan_flush_bad.tcl and named all 8 faults
   reset-x: PASS 17 control outputs known for 200 cycles after reset
   reset-x-fails: PASS the check failed on tests/cases/reset_x_bad.sed with m_axis_tvalid unknown
   check_targets: PASS chains: lengths 668 667 667 667 668 667 667 667 (128 of 128 spare flops chained), 0 scan flops outside a chain, 0 plain flops,
   spare-check: PASS 128 groups complete at the final stage, gates, ties, flops, leaves and reach as planned   (A and B)
   eco-count: PASS 175 cells changed (171 added, 0 removed, 4 resized, 0 moved), within the limit of 300
   eco-count-fails: PASS the check failed on 310 changed cells and on an empty, missing or unreadable database
   eco-flop: PASS u_mac_engine.saturation_flag$_DFF_PN0_ on ungated leaf clknet_leaf_added_4 (5 of 8 sinks), flop 285 of chain 5, wired to its neighbours
   eco-flop-fails: PASS the check failed on both bad cases and named all 8 faults
   scan-flush: PASS 8 chains, 5339 flops, 1368 shift cycles at 40 ns     (B)
   reset-x: PASS 17 control outputs known for 200 cycles after reset      (B)

The project's count of revision B's change (175) takes every new instance but
fill and taps, so it also counts the 22 antenna diodes of the ECO's repair
(171 added less the command's 149; the netlists hold 312 sg13g2_antennanp against revision A's 290); both are under the specification's
300. Neither count takes a spare cell.

Reports
-------

Revision A's clock arrival and both slack-share reports are the figures of
runs/16, which the specification gives. Revision B's clock arrival
(``make eco-clock-report``, not made in runs/16) differs from revision A's
by the ECO's flag on the MAC band's leaf: 2,160 MAC registers, block mean
1.904 ns at the slow corner and 0.776 ns at the fast corner (revision A
1.898 and 0.774 ns), earliest and latest within 0.013 ns of revision A's in
every band.

Release bars
------------

``signoff run --release`` then ran on both configurations in the same clone
(``make release``'s two commands, each with its own output folder; revision
A's while revision B was being made, from 13:16 to 13:33; revision B's once
the two sign-off runs had passed, beside the reports and own checks, from
14:50 to 15:06)::

   SIGNOFF PASS mooring_qp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mooring_qp_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed, 19 of 19 items, against the committed
runs/signoff.csv. Each release run's mutant draws left three survivors, two in the
draw over all logic and one in the control draw, the same three on both
revisions::

   survivor 2 (all): rtl/qp_mac_engine.sv:289: bit 4 of 'upper_a[11:0] & upper_b[11:0]' stuck at 0 ... in the logic of u_mac_engine.upper_ones
   survivor 14 (all): rtl/qp_sync.sv:14: u_clock_reset.u_core_copy.stage1 stuck at 1
   survivor 91 (control): rtl/qp_sequencer.sv:440: u_sequencer.issue_next[28] stuck at 1 (Yosys's $pmux, pin Y, bit 1 of 2)

Bit 28 of the packed issue_t is bit 1 of its read field, the fault that the
verification document already lists as bit 1 of issue_next.read stuck at 1,
which feeds only matrix_read[1]. The other two are in the same list. Run 13
names the first two; its control draw also left one mutant (95.0 %), which
its record does not name. The draws here: 28 of 30 caught (93.3 %) and 19 of
20 control mutants (95 %) on each revision.

Before and after
----------------

Sign-off figures of release 1.0 (run 13, fresh clone of f9e6876) and release
1.1 (this run, fresh clone of 2516c93). Setup is at the slow corner in
functional mode and hold the worst over both modes and all corners, both on
the command's extraction.

=============================== ============ ============ ============ ============
figure                          A, 1.0       A, 1.1       B, 1.0       B, 1.1
=============================== ============ ============ ============ ============
setup WNS                       +0.0175 ns   +0.1296 ns   +0.0114 ns   +0.1166 ns
hold WNS                        +0.0129 ns   +0.0302 ns   +0.0130 ns   +0.0311 ns
cells placed                    47,790       50,431       47,958       50,602
cell area                       749,627 um2  780,729 um2  751,260 um2  782,342 um2
utilization of the core         58.30 %      59.41 %      58.36 %      59.47 %
spare groups (cells)            0            128 (2,432)  0            128 (2,432)
scan flops in the chains        5,210        5,338        5,211        5,339
power, workload, typical        38.03 mW     39.01 mW     38.00 mW     38.97 mW
static IR drop, worst rail      0.025 %      0.0248 %     0.025 %      0.025 %
wire length                     3.359 m      3.460 m      3.389 m      3.489 m
ECO cells added, resized        n/a          n/a          148, 16      149, 4
run time                        134 min      177 min      67 min       58 min
=============================== ============ ============ ============ ============

Run time is revision A's flow to GDS and revision B's ``make eco``; the whole
make took 273 minutes in run 13 and 293 here. Utilization is the command's:
cells and macros over the core area.

Of revision A's 2,641 more cells, 2,432 are the spares; the other 209 (clock
tree and repair buffers, diodes) were not broken down by kind. Cell area rose
by 31,102 um2 (4.1 %). Of the 0.97 mW more power, the command's split gives
0.63 mW sequential (the 128 spare flops are clocked) and 0.32 mW in the clock
tree; combinational power changed by 0.02 mW, since the spare gates' inputs
are tied. Wire length rose by 0.10 m on every signal layer (Metal2 +12 mm,
Metal3 +23, Metal4 +28, Metal5 +38); it was not split by net.

The higher setup slack of release 1.1 comes from its route repair: the
second pass now works to a 0.15 ns margin, and a third and a fourth pass
repair on the previous pass's extraction (runs/15). With release 1.0's two
passes, the base with spares read -0.084 ns on the tready path (runs/15).

Known weakness
--------------

Revision A's worst path is still s_axis_tvalid to the stream-in tready flop
(+0.13 ns). The flop stands at (22.1, 457.4) um in the vector band. Read from
the final database: its D comes from a nor3 (_45434_) at (233.3, 453.6) um
among the sequencer's logic, and its Q drives the port's output buffer and a
nand2 at y = 880 to 892 um, beside the s_axis ports on the west edge. The
path from s_axis_tvalid therefore runs some 400 um south across the M2 row
and back. The repair passes size and buffer it; placing the flop and its next
state logic beside the port, before global placement, would remove the
detour but changes the whole placement, and was not tried.
