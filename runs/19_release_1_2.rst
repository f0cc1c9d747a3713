Run 19: revisions A, B and B1 signed off in one make, and release 1.2
========================================================================== =========== =======

A fresh clone of commit 4401e59, placed beside the repository so that the
locked limits were there to compare, with an empty build folder, ran
``make signoff SIGNOFF_RECORD=--record``. Nothing in the clone was changed
during the run. At 7 threads for the flow and 8 for each sign-off run, the
one make took 3 hours 43 minutes (22:32 to 02:15 by ``time``, 3:43:09 wall
clock, 6.9 GB peak memory of one process). The figures below are from that
clone's build and logs.

Schedule
--------

From the build's file times and the make's log:

================================================================== =========== =======
step                                                               from-to     minutes
================================================================== =========== =======
revision A, synthesis to the final database and GDS                22:32-00:31 119
phase 1: revision A's views and sign-off run                       00:31-01:01 30
phase 1, beside it: revision B's ``make eco``, views, design file  00:31-01:13 42
phase 2: revision B's sign-off run                                 01:13-01:43 30
phase 2, beside it: revision B1's ``make b1`` (01:13-01:23), views 01:13-01:26 13
phase 3: revision B1's sign-off run                                01:43-02:09 26
phase 3, beside it: own checks of revisions A and B                01:43-01:47 4
reports, revision B1's own checks and mask list                    02:09-02:15 6
whole make                                                         22:32-02:15 223
================================================================== =========== =======

Of revision A's 119 minutes, global routing was done at 22:46 and detailed
routing at 23:21; the four route repair passes took 26, 18, 15 and 9 minutes
(to 00:29).

Each phase waits for the longer of its two sides: revision B's ECO in the
first, the sign-off runs of B and B1 in the second and third. The plan's
estimate of about five and a half hours came from run 17's times, on a
machine that took 177 minutes to revision A's GDS against 119 here at the
same thread counts; run 17 made two revisions in 4 hours 53 minutes.

Sign-off
--------

The command's verdicts::

   SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=37667 ... cell_area_um2=7.8073e+05 wire_length_um=3.46e+06 power_mw=39.006 period_ns=8.695 setup_slack_ns=0.1296 hold_slack_ns=0.030238 timed_endpoints=25707 exceptions=6 excepted_endpoints=24 max_delays_ns=8.695
   SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=38473 ... cell_area_um2=7.8234e+05 wire_length_um=3.4893e+06 power_mw=38.975 period_ns=8.695 setup_slack_ns=0.11656 hold_slack_ns=0.031091 timed_endpoints=25712 exceptions=6 excepted_endpoints=24 max_delays_ns=8.695
   SIGNOFF PASS mooring_qp_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... synth_cells=37603 ... cell_area_um2=7.8234e+05 wire_length_um=3.4912e+06 power_mw=38.943 period_ns=8.695 setup_slack_ns=0.11656 hold_slack_ns=0.029573 timed_endpoints=25715 exceptions=6 excepted_endpoints=24 max_delays_ns=8.695

Worst items, from each run's report.json::

   setup  0.1296 ns (at least 0), s_axis_tvalid to s_axis_tready$_DFF_PN0_/D                           (A)
   setup  0.11656 ns, u_vector_unit.g_lane[0].u_lane.feed_weighted$_DFF_PN0_/Q
          to u_vector_unit.g_lane[2].u_lane.held_sum[22]$_DFF_P_/D                                    (B and B1)
   hold   0.030238 ns (A), 0.031091 ns (B), 0.029573 ns (B1), shift mode, fast corner;
          B1's: s_axil_wdata[12] to u_axil_if.write_data[12]$_DFF_P_/D
   frozen B:  clock_tree 0 changes, placement 0, pins 0, pin_order 0, outline 0, ports 0;
              cells_added=149 cells_removed=0 cells_resized=4 cells_moved=0 nets_rerouted=469
   frozen B1: base_layers 0 changes, clock_tree 0, pins 0, pin_order 0, outline 0, ports 0,
              layer/Metal4 0, layer/Via4 0, layer/Metal5 0, layer/TopVia1 0, layer/TopMetal1 0,
              layer/TopVia2 0, layer/TopMetal2 0;
              cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51
   ir     0.024833 % (A, VSS), 0.025 % (B, VSS), 0.025083 % (B1, VSS at _48341_), at most 2.5
   clocks 129.36 ps clock slew (A, B, B1; at most 150); port skew 0.388, 0.391, 0.391 ns (at most 0.5)
   routing 0 violations; 0 of 49063 (A), 49212 (B), 49221 (B1) signal nets open
   drc    3 of 3 items, 0 markers (1600 s A, 1770 s B, 1572 s B1); lvs 11 of 11 items

Each record step wrote the figures that runs/signoff.csv already held (runs/16,
17 and 18), so the file did not change: ``git status`` in the clone was clean
after the make. The figures equal those of runs/17 (A and B) and runs/18
(B1) in every digit printed. The clone's build/flow/final_layout.png is the
committed runs/layout.png byte for byte, and revision B1's slack read-out
(build/b1/flow/b1_readout.txt) gives the figures of runs/18. No other file
of the earlier builds was kept to compare with.

The project's own checks
------------------------

In the same make, each beside its bad case, which failed as it should::

   handoff: PASS netlist_shift_fast_1p32V_m40C: ... hold WNS 0.015 ns TNS 0.000 ns   (A; every mode and corner passes, 0 failed)
   handoff: PASS netlist_shift_fast_1p32V_m40C: ... hold WNS 0.015 ns TNS 0.000 ns   (B; 0 failed)
   handoff: PASS netlist_shift_fast_1p32V_m40C: ... hold WNS 0.013 ns TNS 0.000 ns   (B1; 0 failed)
   scan-flush: PASS 8 chains, 5338 flops, 1368 shift cycles at 40 ns                  (A)
   scan-flush: PASS 8 chains, 5339 flops, 1368 shift cycles at 40 ns                  (B, and B1)
   scan-flush-fails: PASS the check failed on tests/cases/scan_flush_bad.tcl and named all 8 faults
   reset-x: PASS 17 control outputs known for 200 cycles after reset                  (A, B and B1)
   reset-x-fails: PASS the check failed on tests/cases/reset_x_bad.sed with m_axis_tvalid unknown
   check_targets: 0 failed; on tests/cases/check_targets_bad.tcl 7 failed, as it must
   spare-check: PASS 128 groups complete at the final stage, gates, ties, flops, leaves and reach as planned   (A and B)
   spare-check: PASS used: 10 used spares hold the connections that the change listed                       (B1)
   spare-check: PASS gates: 1655 unused spare gates, every input on a tie of its group, every output open     (B1)
   b1-spare-check-fails: PASS the check failed on an unlisted used spare and on a listed spare still tied
   eco-count: PASS 175 cells changed (171 added, 0 removed, 4 resized, 0 moved), within the limit of 300
   eco-count-fails: PASS the check failed on 310 changed cells and on an empty, missing or unreadable database
   eco-flop: PASS u_mac_engine.saturation_flag$_DFF_PN0_ on ungated leaf clknet_leaf_added_4 (5 of 8 sinks), flop 285 of chain 5, wired to its neighbours
   eco-flop-fails: PASS the check failed on both bad cases and named all 8 faults
   b1_route_check: PASS 6 violations, all at branch pins against their own nets
   b1_splice: 52 of 49221 nets spliced, 4 branches

The clock and slack-share reports of revisions A and B were made by the same
make (``make reports``); they were not compared with earlier files.

Mask list
---------

``make b1-mask-list`` in the same make (build/b1/flow/mask_list.txt; layers
with shapes in either file)::

   layer datatype  shapes in base  shapes in change  removed  added
       8        0          169066            169073       17     24
      10        0          602885            603115      334    564
      10        2             121               121        0      0
      10       25             121               121        0      0
      19        0          233656            233663       17     24
      29        0          237082            237192      114    224
      30        0          329189            329427      227    465
      30        2             134               134        0      0
      30       25             134               134        0      0
      49        0           95578             95578        0      0
      50        0           82982             82982        0      0
      66        0          390845            390845        0      0
      67        0           69654             69654        0      0
     125        0           48724             48724        0      0
     126        0           12260             12260        0      0
     126        2              74                74        0      0
     126       25               2                 2        0      0
     189        4               1                 1        0      0
   cell placements: 112229 in base, 112229 in change, 0 removed, 0 added
   layers that differ: 8/0 10/0 19/0 29/0 30/0

Revision B1 needs five new masks: Metal1 (8/0), Via1 (19/0), Metal2 (10/0),
Via2 (29/0) and Metal3 (30/0). Every other layer, the pin and text layers of
Metal2 and Metal3 among them, and every cell placement is revision B's.

Release bars
------------

``signoff run --release`` then ran on the three configurations in the same
clone, the commands of ``make release``, each with its own output folder and
each started as soon as its configuration's sign-off run in the make had
passed (A 01:00 to 01:12, B 01:43 to 01:54, B1 02:09 to 02:19)::

   SIGNOFF PASS mooring_qp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mooring_qp_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mooring_qp_b1: 31 passed; not applicable: rebuilt, levels, faults

Each record check passed, 19 of 19 items, against the runs/signoff.csv that
the make had left unchanged. Each release run's DRC noted "the kit's extra
rules were not run: this is a release of over 10,000 cells"; the three
sign-off runs of the make did run them (the 1,570 to 1,770 s above against
about 600 s here). Each release run's mutant draws left the same three
survivors, all in the verification document's list::

   survivor 2 (all): rtl/qp_mac_engine.sv:289 (298 on B and B1): bit 4 of 'upper_a[11:0] & upper_b[11:0]' stuck at 0 ... u_mac_engine.upper_ones
   survivor 14 (all): rtl/qp_sync.sv:14: u_clock_reset.u_core_copy.stage1 stuck at 1
   survivor 91 (control): rtl/qp_sequencer.sv:440: u_sequencer.issue_next[28] stuck at 1 (Yosys's $pmux, pin Y, bit 1 of 2)

Revision B against B1
---------------------

From the sign-off reports of this make (report.json of mooring_qp_eco and
mooring_qp_b1):

============================== ============== ==============
figure                         revision B     revision B1
============================== ============== ==============
setup slack, slow, func        +0.1166 ns     +0.1166 ns
hold slack, worst (shift fast) +0.0311 ns     +0.0296 ns
hold slack, func, fast         +0.0527 ns     +0.0533 ns
hold, hand-off views read back +0.015 ns      +0.013 ns
cells placed                   50,602         50,602
cells added, removed, resized  149, 0, 4      0, 0, 0
spares used                    0              10 (two groups)
nets rerouted (frozen check)   469            51
signal nets                    49,212         49,221
wire, total                    3.489 m        3.491 m
wire, Metal2                   757,138 um     757,658 um
wire, Metal3                   1,331,111 um   1,332,503 um
wire, Metal4                   494,588 um     494,588 um
wire, Metal5                   906,468 um     906,468 um
vias                           364,657        364,774
power (workload, typical)      38.97 mW       38.94 mW
IR drop, VDD and VSS           0.0247, 0.025% 0.0247, 0.0251%
make time                      42 min (eco,   9 min (b1 to
                               views, design) GDS), 12 with
                                              views
============================== ============== ==============

Metal1 carries no routed wire in either by the command's count (0 um); what
the 24 added and 17 removed Metal1 shapes of the mask list are was not traced
shape by shape. The workload run that the power check uses is 525,317 ns on
revision B1 against 524,673 ns on B, since revision B1's bench runs carry its
own parts after revision B's base end; the 0.03 mW between them was not split
further.

Release 1.2
-----------

With all three sign-off runs passing in one make, the project's own checks
of all three passing with their bad cases failing, and the three release
runs passing, release 1.2 is commit 4401e59: revision A and revision B as in
release 1.1, and revision B1. Later commits add only this record and the
README's text.
