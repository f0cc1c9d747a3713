run,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),GR overflow,router DRC,cells,cell area (um2),record
01,synthesis,,,,,,37395,549981,01_trial_synthesis.rst
02,global placement,+0.094,0.000,-0.264 (before repair),,,43804,676967,02_placement.rst
03,clock tree (loop study),+0.498 (cycle B),,,,,,,03_cycle_b_study.rst
04a,clock tree (stock tree),-2.51 (before repair),,-5.36 (before repair),,,,,04_first_pass_to_route.rst
04b,global route (g = 80 um),,,,7841 (stopped),,,,04_first_pass_to_route.rst
04c,global route (g = 160 um),+0.179,0.000,+0.030,0,,45751,720856,04_first_pass_to_route.rst
04d,detailed route and sign-off (DRC and LVS clean),-2.173,-307.4,-0.047,0,0,45808,721166,04_first_pass_to_route.rst
05,route repair and whole sign-off (26 pass; slack electrical clocks open),-0.594,-2.669,-0.0009 (shift),0,0,46364,731408,05_route_repair_and_whole_signoff.rst
06,"second pass: clock-gate leaves, weak drivers, second repair",-0.185,-0.465,-0.013,0,0,49000,769157,06_second_pass_clock_gates_and_weak_drivers.rst
07a,band blockage; route repair stopped (incremental route not converging),-0.687,-69.3,-0.007,0,0,46930,739214,07_band_blockage.rst
07b,band blockage; route repair at 2.2 ns (second repair not converged),-1.081,-74.6,+0.036,0,0,47139,741346,07_band_blockage.rst
08a,density 0.62 with corner-spread estimates; stopped after detailed route,-0.883,-13.4,-0.003,0,0,47964,753607,08_corner_estimates.rst
08b,density 0.66 with corner-spread estimates; final (sign-off slack passed; 1 slew and 2 capacitance misses),+0.029,0.000,-0.008 (shift),0,0,47783,749505,08_corner_estimates.rst
08,route repair with margins; whole sign-off,+0.030,0.000,-0.008 (shift),0,0,47790,749627,08_corner_estimates.rst
09a,revision B trial 1 on revision A's final database (taps straight on the nets),-1.316,,,0,0,47884,750556,09_cycle_b_reserve.rst
09b,revision B trial 2 (taps through buffers beside their drivers),+0.015,0.000,+0.032,0,0,47920,750817,09_cycle_b_reserve.rst
10,revision A from one commit (4d93eea) in a fresh clone; whole sign-off,+0.030,0.000,-0.008 (shift),0,0,47790,749627,10_revision_a_signoff.rst
11a,revision B by make eco (new nets found unrouted at sign-off),+0.015 (sign-off -0.011),0.000,+0.051,,0,47923,750877,11_revision_b_eco.rst
11b,revision B with its new nets routed (plain global route),-3.088,-3.103,+0.051,,0,47927,,11_revision_b_eco.rst
11c,revision B second repair pass on its own extraction (stopped at the flag's D),-1.967,,,,,,,11_revision_b_eco.rst
12,revision B with AOI event logic and in-place sizing of cycle B; make signoff in a fresh clone,+0.041 (sign-off +0.011),0.000,+0.013,,0,47958,751260,12_revision_b_signoff.rst
13,both revisions in one make signoff from a fresh clone of f9e6876; --release on both,+0.030 (sign-off A +0.0175; B +0.041 flow / +0.0114 sign-off),0.000,+0.0129 (A) / +0.0130 (B),,0,47790 (A) / 47958 (B),749627 (A) / 751260 (B),13_release_1_0.rst
14,hand-off read-back of release 1.0 views with three parasitics sets (Via3 found),,,-0.0076 (flow SPEF) / +0.0260 (sign-off SPEF),,,,,14_handoff_shift_hold.rst
15,release 1.1 base with spares: second repair pass (final),-0.084,-0.084,+0.015,0,0,50408,780569,15_spare_cells.rst
16,release 1.1 base with spares: four repair passes (final; repository build),+0.106,0.000,+0.015,0,0,50431,780729,16_release_1_1_build.rst
17,both revisions of release 1.1 in one make signoff from a fresh clone of 2516c93; --release on both,+0.106 (sign-off A +0.1296; B +0.160 flow / +0.1166 sign-off),0.000,+0.0302 (A) / +0.0311 (B),0,0,50431 (A) / 50602 (B),780729 (A) / 782342 (B),17_release_1_1.rst
18,revision B1: metal-only change on revision B's spares (repository build),+0.160 (flow) / +0.1166 (sign-off),0.000,+0.0296 (sign-off),0,0 (6 branch-pin abutments accepted by b1_route_check),50602,782342,18_revision_b1.rst
19,"revisions A, B and B1 of release 1.2 in one make signoff from a fresh clone of 4401e59; --release on all three",+0.106 (sign-off A +0.1296; B and B1 +0.160 flow / +0.1166 sign-off),0.000,+0.0302 (A) / +0.0311 (B) / +0.0296 (B1),0,0,50431 (A) / 50602 (B and B1),780729 (A) / 782342 (B and B1),19_release_1_2.rst
20,measurement of release 1.2's revision A (runs/19's build; no flow run),+0.106 (release 1.2),0.000,+0.0302 (release 1.2),0,0,50431,780729,20_power_measurement.rst
21,trial of the next base's revision A to its final database at b9ebb4b (353b5c8 as a separate build: final -0.020),+0.171 (final; sign-off +0.1331),0.000,+0.030 (final shift; sign-off hold +0.0442),0,0,50519,783993,21_power_trial.rst
22,revision A of the next base to its final database and sign-off (057a9c2),+0.173 (final; sign-off +0.1316),0.000,+0.031 (final shift; sign-off hold +0.0433),0,0,50157,775427,22_next_base_a.rst
23,revision A with the AXI4-Lite reset change to its final database and sign-off (build of 11652dd's scripts; the last sizing stage added),+0.060 (final; sign-off +0.0307),0.000,+0.047 (final; sign-off hold +0.0512),0,0,50981,780426,23_reset_edge.rst
24,"revision B on run 23's revision A (make eco with the flag path buffers, build of c75673c's scripts); revision B1 made on it (ff8964a's scripts), flow setup -0.827 ns at read_data[2]",+0.143 (B final; sign-off +0.1051; B1 final -0.827),0.000 (B),+0.047 (B final; sign-off hold +0.0516),0,0,51175,782669,24_revision_b_flag_paths.rst
25,"revision A with the BVALID and RVALID reset change to its final database and sign-off (build of 6412a0b's scripts, the port skew stage added); make eco stopped in its route",+0.045 (final; sign-off +0.0193),0.000,+0.042 (final; sign-off hold +0.0044),0,0,51624,787504,25_valid_reset_base.rst
26,"revisions A (port skew stage with the spare flops), B (make eco with the nearest reset copy, obstructed SRAMs, three repair passes and the drive stage) and B1 (read select pinned) of the next base, each signed off (build of 7e67b52 and 917fd2a)",+0.046 (A final; sign-off A +0.0194 B +0.1401 B1 +0.1364),0.000,+0.040 (B final; sign-off hold +0.0044 A +0.0049 B and B1),0,0,51815 (B; A 51631),789509 (B; A 787564),26_next_base_abb1.rst
27,"revision A with antenna diodes beside every SRAM input and every cell input that an SRAM output drives, to its final database, strict antenna check and a sign-off run stopped during DRC after a parasitics failure (build of f460890); revisions B and B1 not made",+0.074 (final),0.000,+0.029 (final),0,0,54141,802400,27_macro_diodes.rst
28,"revision A with the SRAM antenna diodes, its split net written as one tree and a spare flop moved off a clock leaf that a diode took over the fanout limit, signed off; revisions B and B1 being made again (build of 081ad71)",+0.074 (A final; sign-off A +0.0428),0.000,+0.028 (A final; sign-off hold +0.0309),0,0,54141,802400,28_wire_order.rst
