Run 16: release 1.1 base in the repository's build
==================================================

The scripts of commit b795284 build revision A's base with spare cells. These
figures come from the repository's own build, in which the stages from route
repair on were run again after each change of runs/15, with make's content
stamps reusing the stages before. This is not the clean-clone run that a
release needs, which has not been made on these scripts.

Flow, final database
--------------------

::

   func   slow  setup WNS   0.106 ns  TNS     0.000 ns  hold WNS   0.162 ns  TNS     0.000 ns
   func   fast  setup WNS   2.958 ns  TNS     0.000 ns  hold WNS   0.052 ns  TNS     0.000 ns
   shift  slow  setup WNS   7.651 ns  TNS     0.000 ns  hold WNS   0.162 ns  TNS     0.000 ns
   shift  fast  setup WNS   8.347 ns  TNS     0.000 ns  hold WNS   0.015 ns  TNS     0.000 ns

The project's checks on that database::

   spare-check: PASS leaf: 128 spare flops on 92 ungated leaves of 1 to 8 sinks (limit 8), 9 to 12 buffers below clk
   spare-check: PASS reach: 0 of 47709 cells out of reach, worst fanout3689 at 98.1 um against 100 um
   spare-check: PASS 128 groups complete at the final stage, gates, ties, flops, leaves and reach as planned
   check_targets: PASS chains: lengths 668 667 667 667 668 667 667 667 (128 of 128 spare flops chained), 0 scan flops outside a chain, 0 plain flops,

Sign-off of revision A
----------------------

``make signoff-run SIGNOFF_RECORD=--record`` on that database, beside the
ECO's build::

   SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=37667 cell_area_um2=7.8073e+05 wire_length_um=3.46e+06 power_mw=39.006 setup_slack_ns=0.1296 hold_slack_ns=0.030238

   slack pass 0.1296 ns (at least 0), s_axis_tvalid to s_axis_tready$_DFF_PN0_/D
   ir pass 0.0245 % (at most 2.5), 0.294 mV at wire14495 (530.837, 472.952)
   ir pass 0.024833 % (at most 2.5), 0.298 mV at wire14455 (862.037, 718.502)
   clocks pass 129.36 ps (at most 150), read_data[3]$_SDFFE_PN0P_/CLK; 0 of 5338 pins over
   electrical pass 0 pins over; worst _32634_/Y 8 (at most 8)

The record step rewrote runs/signoff.csv for mooring_qp with these figures.
With Via3 in the flow's extraction, sign-off now reads setup 0.024 ns above
the flow (run 13: 0.013 ns below) and hold 0.015 ns above it.

Reports
-------

make clock-report, functional mode, flow's extraction (ns)::

   band     clock     registers  earliest    latest      mean     (slow)
   south    clk            1001     1.575     2.362     2.097
   south    axil_clk         96     1.436     1.963     1.795
   vector   clk            1912     1.240     2.168     1.853
   mac      clk            2159     1.405     2.140     1.867
   r        clk             170     1.228     1.804     1.630
   block    clk            5242     1.228     2.362     1.898
   block    axil_clk         96     1.436     1.963     1.795
   sram     clk               7     1.273     1.642     1.484

   band     clock     registers  earliest    latest      mean     (fast)
   south    clk            1001     0.643     0.936     0.845
   south    axil_clk         96     0.606     0.824     0.756
   vector   clk            1912     0.518     0.874     0.762
   mac      clk            2159     0.576     0.866     0.759
   r        clk             170     0.521     0.754     0.683
   block    clk            5242     0.518     0.936     0.774
   block    axil_clk         96     0.606     0.824     0.756
   sram     clk               7     0.535     0.667     0.610

make slack-share, slow corner::

   reach       load each  tap delay wire delay gate delay       need
   100 um        22.0 fF   0.105 ns   0.006 ns   0.280 ns   0.391 ns
   150 um        31.6 fF   0.149 ns   0.012 ns   0.383 ns   0.545 ns

   block                 5735     0.106 ns            96.9%            92.9%

The table by unit is in the specification (Spare cells, Metal-only changes).

Before and after
----------------

================================ ==================== ======================
revision A, final database       release 1.0 (run 13) release 1.1 (this run)
================================ ==================== ======================
setup WNS, sign-off              +0.0175 ns           +0.1296 ns
hold WNS, sign-off               +0.0129 ns           +0.0302 ns
setup WNS, flow                  +0.030 ns            +0.106 ns
hold WNS, flow                   -0.008 ns            +0.015 ns
standard cells                   47,790               50,431
cell area                        749,627 um2          780,729 um2
spare groups                     0                    128 (2,432 cells)
scan flops in the chains         5,210                5,338
power, workload, typical         38.03 mW             39.01 mW
IR drop, worst rail              0.025 %              0.025 %
wire length, sign-off            3.36 m               3.46 m
run time, flow to GDS            134 min (clean)      not measured whole
================================ ==================== ======================

The flow's hold figure of release 1.0 took Via3 as a short (runs/14).

Revision B
----------

make eco on that database, then make eco-handoff-views and
``make eco-signoff-run SIGNOFF_RECORD=--record``::

   SIGNOFF PASS mooring_qp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=38473 cell_area_um2=7.8234e+05 wire_length_um=3.4893e+06 power_mw=38.975 setup_slack_ns=0.11656 hold_slack_ns=0.031091
   frozen: cells_added=149 cells_removed=0 cells_resized=4 cells_moved=0 nets_rerouted=469

The flow read revision B at setup +0.160 ns and hold +0.015 ns. The project's
own checks of both revisions passed, each bad case failing as it must::

   eco-count: PASS 175 cells changed (171 added, 0 removed, 4 resized, 0 moved), within the limit of 300
   eco-flop: PASS u_mac_engine.saturation_flag$_DFF_PN0_ on ungated leaf clknet_leaf_added_4 (5 of 8 sinks), flop 285 of chain 5, wired to its neighbours
   scan-flush: PASS 8 chains, 5339 flops, 1368 shift cycles at 40 ns    (revision B; revision A 5338)
   reset-x: PASS 17 control outputs known for 200 cycles after reset
   spare-check: PASS 128 groups complete at the final stage, gates, ties, flops, leaves and reach as planned   (both)
   handoff: 0 failed    (both; read-back shift hold at fast +0.015 ns on each)

The spares are not part of revision B's change: the frozen check and
eco-count both count only the ECO's own cells. The empty-database case of
eco-count had to clear dont_touch first, because odb refuses to destroy the
spares' dont_touch tie nets.

=============================== ==================== ======================
revision B                      release 1.0 (run 13) release 1.1 (this run)
=============================== ==================== ======================
setup WNS, sign-off             +0.0114 ns           +0.1166 ns
hold WNS, sign-off              +0.0130 ns           +0.0311 ns
cells added, resized (frozen)   148, 16              149, 4
power, workload, typical        38.00 mW             38.98 mW
=============================== ==================== ======================

Not run on these scripts: one make signoff in a fresh clone and
``signoff run --release`` on both configurations.
