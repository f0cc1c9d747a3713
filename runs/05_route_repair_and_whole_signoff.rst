Run 05: repair at extracted parasitics, and the first whole sign-off run
=======================================================================

This run added the route repair stage to the first pass (run 04): the routed
database is extracted, repaired with `repair_design` and `repair_timing` on
those parasitics, and only the nets of new, moved or resized cells are routed
again. The whole sign-off command then ran once on the result, every check in
both modes at all three corners, with `--record`. The database is the one that
the flow scripts of commit db0ed3f build from the frozen RTL.

Route repair
------------

The repair rerouted 1,195 nets with no router violation and no antenna
violation. It took setup at the slow corner from -1.34 ns to -0.57 ns in the
flow's own timing, and hold at the fast corner from -0.053 ns to +0.031 ns.

=========================== ============ ========== ============ =======
database (flow timing)      setup slow   TNS slow   hold fast    cells
=========================== ============ ========== ============ =======
detailed route              -1.337       -81.8      -0.053       45,808
route repair                -0.569       -2.47      +0.031       46,364
=========================== ============ ========== ============ =======

Whole sign-off
--------------

The sign-off command agreed with the flow within 25 ps. Every check ran. The
verdict was SIGNOFF FAIL, because one row of signoff/pending (the missing
record) had nothing left under it once `--record` had run. Three groups were
open as listed, and the other 26 checks passed, DRC (27 min) and LVS among
them.

::

  OPEN  slack        37 of 39 items passed
    fail setup/func/slow_1p08V_125C: -0.5935 ns (at least 0), u_mac_engine.a_select[0][1]$_DFF_P_/Q
      to u_mac_engine.product_sum[0][13]$_DFF_P_/D; 17 of 11860 endpoints miss, by 2.669 ns in all
    fail output_hold/shift/fast_1p32V_m40C: -0.000867 ns (at least 0), s_axil_rdata[5]$_DFF_PN0_/Q
      to s_axil_rdata[5]; 1 of 115 endpoints miss
  OPEN  electrical   11 of 19 items passed
    fail slew/func/slow_1p08V_125C: 33 pins over; worst u_mac_engine.product_sum[3][28]$_DFF_P_/D
      3.177 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 43 pins over; worst p_read_data[30]$_DFF_P_/Q 400.1 fF
      (at most 300)
  OPEN  clocks       11 of 13 items passed
    fail slew/func/typ_1p20V_25C: 258.07 ps (at most 150), u_mac_engine.broadcast[0][86]$_DFF_P_/CLK;
      2604 of 5210 pins over
  PASS  ir           drop/VSS 0.03225 % (at most 2.5)
  PASS  drc          3 of 3 items passed, 1602 s
  SIGNOFF FAIL mooring_qp (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

Causes
------

The worst setup path spends 2.55 ns on one net. Its last gate, an xnor2_1 in
the MAC band at (488, 926) um, drives a buf_8 that global-route repair placed at
(913, 1217) um, beside g, and the buffer drives the product_sum flop back at
(490, 1259) um above the m0 row. The net runs round the macro row through g
and back, 0.19 pF on the xnor2_1. Of the 126 product_sum and 123 product_carry
flops of the MAC lanes, 101 and 105 were placed above the m0 and m1 row, beside
the cycle-B logic, which the placer drew toward the R memory and g. The
resizer buffers such a net from a Steiner point of its own, and after detailed
routing it has no estimate for the wire of a new buffer (EST-0027), so the
repair left the weak driver. The slew misses are the same nets. The
capacitance misses are flops (p_read_data, host_data, vector lane registers)
driving 0.36 to 0.40 pF across a macro row.

The clock-pin slew misses are every register behind a clock gate. The kit has
one size of gate (slgcp_1), and a gate that drives its eight registers itself
slews 258 ps at the typical corner.

The shift-mode hold miss is 0.9 ps on an AXI4-Lite output. Hold in shift mode
is repaired only at the clock tree, with 0.03 ns of margin, and routing took
it all.

Fixes for the next run
----------------------

- A driver whose pin slews over 1.2 ns, or whose net is over its capacitance
  limit, gets a buf_8 beside its own pin, at global route and again in the
  route repair, so the buffer takes over the whole wire.
- Every clock gate but the axil_clk one drives a buf_4 leaf that drives its
  registers.
- Shift-mode hold is repaired at the clock tree with 0.08 ns of margin.
- The carry-select adder of run 03 goes into the MAC loop's cycle B (the
  rounding change needs the reserve).
- The record row leaves signoff/pending.

Placing the MAC flops in a fenced region was considered and left out. The
global placer treats regions as hard, and after flat synthesis only the
flops carry their module's name, so a fence would have pushed the lanes'
combinational logic out of the band.
