Run 13: both revisions signed off in one make, and release 1.0
==============================================================

A fresh clone of commit f9e6876, placed beside the repository so that the
locked limits were there to compare, with an empty build folder, ran
``make signoff SIGNOFF_RECORD=--record``. Nothing in the clone was changed
during the run. In that one make, at 7 threads for the flow and 8 for each
sign-off run:

================================================ ===========
step                                             minutes
================================================ ===========
revision A, synthesis to the final database      134
revision A, hand-off views and their check       10
revision B, ``make eco`` (two repair passes)     67
revision B, hand-off views, design file          9
both sign-off runs, side by side                 47
the project's own checks of both                 5
================================================ ===========

The flow took longer than run 10's 81 minutes on a different machine; the
databases are the same (the figures below equal run 10's and run 12's).

The command's verdicts::

   SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record step wrote the same figures that runs/signoff.csv already held for
both revisions, so the file did not change. The project's own checks then
passed in the same make, each beside its bad case, which failed as it
should::

   scan-flush: PASS 8 chains, 5210 flops, 1336 shift cycles at 40 ns
   scan-flush-fails: PASS the check failed on tests/cases/scan_flush_bad.tcl and named all 8 faults
   reset-x: PASS 17 control outputs known for 200 cycles after reset
   reset-x-fails: PASS the check failed on tests/cases/reset_x_bad.sed with m_axis_tvalid unknown
   check_targets: PASS (utilization, aspect, keepout, orientation, north, pins, layers, chains, chain_ends, settings)
   eco-count: PASS 184 cells changed (168 added, 0 removed, 16 resized, 0 moved), within the limit of 300
   eco-count-fails: PASS the check failed on 310 changed cells and on an empty, missing or unreadable database
   eco-flop: PASS u_mac_engine.saturation_flag$_DFF_PN0_ on ungated leaf clknet_leaf_70_clknet_band_2 (3 of 8 sinks), flop 286 of chain 5, wired to its neighbours
   eco-flop-fails: PASS the check failed on both bad cases and named all 8 faults
   scan-flush: PASS 8 chains, 5211 flops, 1336 shift cycles at 40 ns   (revision B)
   reset-x: PASS 17 control outputs known for 200 cycles after reset     (revision B)

The ECO count differs between the two tools: the project's count takes every
new instance but fill and taps, 168, which are 148 logic cells and 20
antenna diodes (sg13g2_antennanp, read from the database); the command's
frozen check gives 148 added. Both are under the specification's 300.

Then ``signoff run --release`` ran on both configurations in the same clone
(``make release``'s two commands, each with its own output folder; revision
A's while revision B was being built, revision B's once its sign-off run
had passed, beside the own checks)::

   SIGNOFF PASS mooring_qp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mooring_qp_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs' mutant draws passed (93.3 % killed, 95.0 % of control
mutants, on each) with two
survivors each, the same two on both revisions: bit 4 of upper_a & upper_b
stuck at 0 in upper_ones, and u_clock_reset.u_core_copy.stage1 stuck at 1.
Both are in the list of survivors in the verification document. The release
run of revision A took 16 minutes, revision B's 15 (DRC, LVS and the
mutants the longest).

Figures of the sign-off runs (setup at the slow corner in functional mode,
hold at the fast corner in shift mode, the worst over both modes and all
corners):

=================================== ================ ================
figure                              revision A       revision B
=================================== ================ ================
setup slack                         +0.0175 ns       +0.0114 ns
hold slack                          +0.0129 ns       +0.0130 ns
power (workload)                    38.03 mW         38.00 mW
static IR drop, worst rail (VSS)    0.025 %          0.025 %
synthesized cells                   37,667           38,473
placed cells                        47,790           47,958
cell area (um2)                     749,627          751,260
wire length                         3.359 m          3.389 m
DRC markers                         0                0
LVS                                 clean            clean
coverage, lines                     99.7 %           99.7 %
coverage, branches                  98.9 %           98.9 %
mutants killed                      93.3 %           93.3 %
cells added (frozen check)          n/a              148
cells removed, resized, moved       n/a              0, 16, 0
frozen items changed                n/a              0 of 6
=================================== ================ ================

Revision A's worst setup path runs in vector lane 3 from kind_delay to
held_sum; revision B's from u_mac_engine.product_sum[0][8] to
broadcast[0][137]. Both hold figures are on the s_axil_wstrb[1] input.

Release 1.0 is commit f9e6876: the commit that this make and both release
runs were made from. The commits after it change records and documents only.
