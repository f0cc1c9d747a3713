Run 07: the band under R blocked during global placement
========================================================

This pass is run 06 with the two placement changes that its placement study
called for: a target density of 0.70 and the band under R blocked during
global placement, apart from a 35 um strip along R's pins. Every MAC register
now lies in the MAC band.

================================ ============ ========== ============ =========
database (flow timing)           setup slow   TNS slow   hold fast    cells
================================ ============ ========== ============ =========
placement                        +0.501       0          -0.267       43,428
clock tree                       +0.082       0          +0.055       46,064
global route (overflow 0)        +0.228       0          +0.022       46,930
detailed route                   -0.687       -69.3      -0.007
================================ ============ ========== ============ =========

Detailed routing lost 0.92 ns against global route, where run 06 lost 1.68 ns.
Its worst paths were MAC lane paths of cycle A (a_select to product_sum, -0.69
ns) and one vector lane path (kind_delay to held_sum, -0.61 ns).

Route repair
------------

The first route repair failed to finish. With the weak-driver rule at 1.2 ns,
which now also counts a load pin over its own limit, it buffered 912 drivers
and destroyed the wires of 8,699 nets, and the incremental global route was
still disabling the clock nets' routing rules to resolve congestion after 30
minutes:

::

  [INFO FLW-0097] 912 weak drivers buffered
  [INFO FLW-0095] 8699 nets to route again
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_axil_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clknet_band_0

At 1.6 ns the rule buffered 233 drivers (3,429 nets), and the incremental route
was again stuck after 10 minutes. The denser MAC band leaves less room beside
the routed wires than run 06 had. With five congestion rounds the incremental
route then finished congested, and the detailed router was still at 1,273
violations after 12 rounds. Both runs were stopped.

At 2.2 ns the rule buffered 39 drivers (1,012 nets). Detailed routing reached
0 violations in five rounds, but repair_antennas then stopped on the congested
global route:

::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With the antenna rounds inside an incremental route that allows congestion,
the stage finished with 0 router violations and 0 antenna nets, 47,139 cells
(741,346 um2, 58.0%). Setup was worse than before the repair:

================================ ============ ========== ============ =========
database (flow timing)           setup slow   TNS slow   hold fast    cells
================================ ============ ========== ============ =========
detailed route                   -0.687       -69.3      -0.007       46,930
route repair (2.2 ns rule)       -1.081       -74.6      +0.036       47,139
================================ ============ ========== ============ =========

The worst paths after the repair are reset recovery paths from the core
synchronizer (-1.03 ns), where a buf_1 that the placement stage added drives
0.39 pF at 2.44 ns of slew, and vector lane paths (-1.08 ns). The second repair
pass buffered 17 more drivers and rerouted 886 nets, and its detailed route
was stopped at 264 violations after 10 rounds, falling by about 3 a round. No
final database of this run exists, so the whole sign-off did not run on it.

The sign-off command's timing groups on the route-repaired database agreed
with the flow within 30 ps. Hold and clock-pin slew passed in both modes:

::

  fail recovery/func/slow_1p08V_125C: -1.089 ns (at least 0), u_clock_reset.core_sync$_DFF_PN0_/Q
    to u_sequencer.p_pin[0]$_DFF_PN0_/RESET_B; 12 of 1524 endpoints miss
  fail setup/func/slow_1p08V_125C: -1.1095 ns (at least 0), u_vector_unit.terminal_delay[0][1]$_DFF_P_/Q
    to u_vector_unit.g_lane[0].u_lane.held_sum[22]$_DFF_P_/D; 142 of 11780 endpoints miss
  fail slew/func/slow_1p08V_125C: 32 pins over; worst ANTENNA_106/A 3.758 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 9 pins over; worst fanout14139/X 577.6 fF (at most 300)
  clocks: 13 of 14 items passed (the 14th is the pending row that it no longer needs)

What this run shows
-------------------

Moving the MAC tree into the MAC band took the detailed-route setup from -1.37
to -0.69 ns, but at 0.70 the band is packed so tightly that every repair after
detailed routing fights congestion, and the repairs lose more on rerouted nets
than they gain. The next pass should keep the band blockage and go back to a
density nearer 0.62, so that the MAC band has room for the repair, and it
should repair the reset tree and the long nets at global route with the
margin that detailed routing takes (about 0.9 ns here).
