Run 08: wire estimates at each corner's spread, density 0.66
============================================================

Run 07 lost 0.92 ns of setup between global and detailed routing, and every
repair after detailed routing then fought congestion. This run looked for the
cause of the loss before changing the placement again.

Cause of the loss
-----------------

The estimates at placement, clock tree and global route took the kit's
nominal wire values at both corners, while the flow's extraction, like the
sign-off command's, takes the slow corner 11% above nominal and the fast
corner 11% below. On run 07's global-route database, in one session:

================================================ ==============
wire values of the estimate                       setup slow (ns)
================================================ ==============
the kit's nominal values (as the flow had them)   -0.002
the same, times 1.11 at slow and 0.89 at fast     -0.500
after detailed routing, extracted (run 07)        -0.687
================================================ ==============

The spread explains 0.50 of the 0.69 ns. Each corner's estimate now reads the
kit's values scaled by that corner's spread (flow/common.tcl,
`read_wire_rc`), at every stage that estimates.

Density
-------

With the band blockage of run 07 kept, two runs of 7 threads went side by side
from the same commit, at target densities of 0.62 and 0.66 (0.70 had left the
MAC band no room for the route repair in run 07).

================================ ============ ============ ============
database (flow timing)           setup slow   TNS slow     hold fast
================================ ============ ============ ============
08a (0.62) clock tree            -0.011       -0.02        +0.052
08a (0.62) global route          +0.282       0            +0.034
08a (0.62) detailed route        -0.883       -13.4        -0.003
08b (0.66) clock tree            -0.200       -1.58        +0.058
08b (0.66) global route          +0.513       0            +0.008
08b (0.66) detailed route        -0.187       -2.16        -0.008
================================ ============ ============ ============

Hold is the worse of the two modes at the fast corner. Both routed globally
with no overflow (08a 47,964 cells, 08b 47,724). At 0.62
the worst paths after detailed routing were the enables of one clock gate's
copies (u_mac_engine.a_valid to gate _64176_ and its copies, -0.88 ns), whose
registers the lower density spread further from the gates. 08a was stopped
there, and 0.66 became the setting (commit b88c1eb).

What detailed routing still takes
---------------------------------

08b still lost 0.70 ns from global to detailed routing. Comparing each net's
capacitance in the global-route estimate (with the spread) and in the
extraction after detailed routing:

================= ======== ====================
estimate (fF)     nets     extracted / estimate
================= ======== ====================
1 to 5            22,887   0.50 (median)
5 to 10           8,939    0.66
10 to 20          7,032    0.82
20 to 50          5,815    0.90
50 to 100         1,665    1.09
100 to 200        765      1.26
200 and more      129      1.27
================= ======== ====================

A least-squares fit of the extracted capacitance to each layer's routed length
(DEF of the detailed route, 4,697 signal nets over 150 um) gives, in pF/um at
nominal, Metal2 1.58e-4, Metal3 1.83e-4, Metal4 1.77e-4 and Metal5 2.06e-4,
where the kit's estimate has Metal5 at 0.86e-4. Metal5 carries 40% of those
nets' length, so the long nets, which the weak-driver and repair rules care
about, are the ones underestimated. With the fitted values the global-route
databases read 0.44 ns (run 07) and 0.29 ns (08b) worse than after
extraction, so the fit overshoots at the path level. It was committed
(052c061) and withdrawn (190d768) before a run, since 08b already reached the
sign-off command's slack; it is the first thing to try if a later change
needs more margin at global route.

Route repair and the sign-off command's timing groups
-----------------------------------------------------

08b's two route repairs and final stage, with the scripts of commit b88c1eb:

================================ ============ ========== ============ =========
database (flow timing)           setup slow   TNS slow   hold fast    cells
================================ ============ ========== ============ =========
detailed route                   -0.187       -2.16      -0.008
route repair (161 nets rerouted) -0.028       -0.11      -0.008
second repair (24 nets)          +0.029       0          -0.008       47,783
================================ ============ ========== ============ =========

The hold figure is shift mode's, on one AXI4-Lite write-strobe input. The
sign-off command's timing groups on that final database:

::

  PASS  parasitics   3 of 3 items passed, 123 s
  OPEN  electrical   15 of 19 items passed, 123 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_mem_r.u_macro/A_DIN[28] 0.6111 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire14948/X 320.7 fF (at most 300),
          mem_r_address[5]$_DFF_PN0_/Q 302.8 fF (at most 300)
  FAIL  slack        39 of 40 items passed, 123 s
        fail pending/*: nothing fails under the pending row mooring_qp:slack: remove the row
  PASS  clocks       13 of 13 items passed, 227 s
  figures: period_ns=8.695 setup_slack_ns=0.016358 hold_slack_ns=0.012832 timed_endpoints=25451

Slack passed: setup +0.016 ns, hold +0.013 ns. The slew miss is R's write
data: the registers sit in the MAC band at y = 852 um, R's pins at 1,387 um,
and a buf_8 beside the register drives 0.35 pF of wire, whose resistance
leaves 0.61 to 0.65 ns at the pin whatever the driver. The capacitance misses
are nets that the flow's extraction had just under 300 fF.

Two fixes went into the route repair (commits 0f3cb9d and 0a241b7):
repair_design keeps 10% of slew and capacitance margin, and an SRAM input that
slews over 0.535 ns gets a buffer beside its pin (4 pins on this database).

Route repair variants
---------------------

Each variant ran stages 9 and 10 and the final stage again on 08b's detailed
route, and the sign-off command's timing groups then ran on its final
database:

============================================== ============ ==================================================
route repair (commit)                          flow setup   sign-off timing groups
============================================== ============ ==================================================
as in 08b (b88c1eb)                            +0.029       slack passes; 1 slew, 2 capacitance misses
10% margin, far SRAM inputs (0a241b7)          +0.035       slack passes; 1 capacitance miss (302.7 fF)
and buf_8 on weaker drivers over 0.27 pF       +0.026       12 slew (2.625 ns), 2 capacitance (399 fF) misses
size-1 drivers over 0.27 pF sized up instead   +0.030       whole run: SIGNOFF PASS
============================================== ============ ==================================================

The first two rows' misses are R's write data (A_DIN[28]) and mem_r_address[5]
(a size-1 flop); the third row's commit is 036ced8 and the fourth's c3f3810.

With a buf_8 on every weaker driver over 0.27 pF the first repair buffered 61
drivers and routed 1,033 nets again; the second repair's repair_design then
added 13 buffers whose nets it could only estimate (EST-0027), and two of them
came out of routing driving 0.40 pF. Sizing a size-1 driver up in place
changed 5 cells in the first repair and 1 in the second, and 203 and 33 nets
were routed again.

Whole sign-off
--------------

`make signoff SIGNOFF_RECORD=--record` ran in a clone of the repository with
an empty build folder. The clone started at commit 0a241b7 and was moved to
c3f3810 once its detailed route was done, since run 08e above had shown the
buffering rule to be wrong, and to 6812d5c once its final stage had passed,
since the hand-off netlist did not read back:

::

  [ERROR STA-0171] build/flow/handoff/mooring_qp.v line 47959, syntax error
   sg13g2_buf_8 10_repair_eco_weak_014953 (.A(net14945),

write_verilog leaves a name that starts with a digit unescaped, and the route
repair names its buffers after the stage. The final stage now gives such names
the prefix ``i_`` or ``n_`` (6 renamed). At each move make's content stamps found the
inputs of the earlier stages unchanged and ran only the later ones. The flow's
figures of the final database:

================================ ============ ========== ============ =========
database (flow timing)           setup slow   TNS slow   hold fast    cells
================================ ============ ========== ============ =========
clock tree                       -0.200       -1.58      +0.058       46,747
global route (overflow 0)        +0.513       0          +0.008       47,724
detailed route                   -0.187       -2.16      -0.008
route repair (203 nets)          -0.028       -0.10      -0.008
second repair (33 nets)          +0.030       0          -0.008       47,790
================================ ============ ========== ============ =========

The final database has 47,790 cells (7,429 buffers), 749,627 um2, 58.30% of
the core. The sign-off command's verdict:

::

  PASS  electrical   19 of 19 items passed, 165 s
  PASS  slack        39 of 39 items passed, 165 s
  PASS  clocks       13 of 13 items passed, 351 s
  PASS  power        3 of 3 items passed, 380 s
  PASS  ir           2 of 2 items passed, 448 s
  PASS  lvs          11 of 11 items passed, 566 s
  PASS  mutants      2 of 2 items passed, 573 s
  PASS  drc          3 of 3 items passed, 1625 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=38.035 period_ns=8.695 setup_slack_ns=0.017529 hold_slack_ns=0.012944
  SIGNOFF PASS mooring_qp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst items: setup +0.0175 ns (u_vector_unit.kind_delay[0][3] to lane 3
held_sum[8]), hold +0.0129 ns (shift mode, fast corner, s_axil_wstrb[1] to
u_axil_if.write_strobe[1]), recovery +1.64 ns, clock-pin slew 136.75 ps at
typical (limit 150), clk port skew 0.444 ns (limit 0.5), worst SRAM input slew
0.504 ns (limit 0.595), IR drop 0.025% on VSS. lock was not applicable in the
clone, which has no lock folder beside it; `signoff run --only lock` in the
repository passes. The project's own checks (scan flush on the final
netlist, four-state reset simulation, floorplan and scan targets, each with its
bad case) passed in the same make run.

The clock tree stage's report, checked again by the global-route and final
stages, keeps the leaf for the rounding change next to the saturation logic:

::

  saturation logic   16 cells at (1237.4, 845.1) um
    ungated leaf clknet_leaf_70_clknet_band_2 sg13g2_buf_4     2 sinks at   39.6 um
    ungated leaf clknet_leaf_68_clknet_band_2 sg13g2_buf_4     6 sinks at   47.3 um
  reserved leaf      clknet_leaf_70_clknet_band_2 (clkbuf_leaf_70_clknet_band_2), 2 sinks, 39.6 um from the saturation logic

Open after this run
-------------------

- Cycle B of the MAC loop keeps +0.069 ns in the flow's timing of the final
  database (scripts/report_loop.tcl), against the plan's 0.4 ns for the
  rounding change (signoff/pending, loop_reserve).
- Setup and hold margins are thin: 17.5 ps and 12.9 ps in sign-off. The shift
  mode input hold on s_axil_wstrb[1] reads -0.008 ns in the flow's own
  extraction; shift-mode hold is repaired only at the clock tree.
- The route repair's buffers are timed on wire-load estimates until the next
  extraction (EST-0027), which is why the second repair pass is needed.
- Detailed routing still takes about 0.7 ns from the global-route estimate;
  the per-layer fit above is the lead for the next change.
