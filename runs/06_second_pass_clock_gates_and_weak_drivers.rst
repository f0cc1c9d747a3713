Run 06: second pass with buffered clock gates, weak-driver buffers and a second repair
=====================================================================================

This pass took the RTL with the carry-select adder of run 03 through the whole
flow with the fixes that run 05 called for: a buf_4 leaf behind every clock
gate, a buf_8 beside every weak driver of a long net (at global route and in
the route repair), and 0.08 ns of hold margin in shift mode at the clock tree.
It ended with a second repair pass on the repaired database. It did not
close, and its placement showed why.

Synthesis gave 37,653 logic cells (552,357 um2). At 54% utilization the die
became 1902.72 x 1523.34 um (2.898 mm2), core 1872.00 x 1493.10 um.

================================ ============ ========== ============ =========
database (flow timing)           setup slow   TNS slow   hold fast    cells
================================ ============ ========== ============ =========
clock tree                       +0.149       0          +0.037       46,694
global route                     +0.304       0          +0.006       47,682
detailed route                   -1.371       -132.9     -0.009
route repair                     -0.283       -5.84      -0.140       48,648
second repair                    -0.185       -0.47      -0.013       49,000
================================ ============ ========== ============ =========

The clock gates now drive 962 leaf buffers. The sign-off command's clocks
check passed on the route-repaired database, which it had failed in run 05
on 2,604 pins:

::

  PASS  clocks       13 of 14 items passed
  OPEN  slack        setup/func/slow_1p08V_125C: -0.31896 ns, 48 of 11908 endpoints miss
                     hold/func/fast_1p32V_m40C: -0.19111 ns, mem_r_write_data[9]$_DFF_P_/Q to
                     u_mem_r.u_macro/A_DIN[9]; 31 of 11906 endpoints miss
  OPEN  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst u_matrix_mem.u_mem_m3.u_macro/A_DIN[2]
                     0.9669 ns (at most 0.5952)

The route repair buffered 479 weak drivers and rerouted 4,534 nets. Its hold
repair ran on estimated wires for the new nets, which the router then made
shorter, so hold at the R memory's inputs failed by 0.19 ns at the fast
corner. A second pass of the same repair on the re-extracted database (150
more buffers, 41 hold buffers, 2,106 nets rerouted) brought hold to -0.013 ns
and setup to -0.185 ns. The SRAM input slew misses had no weak driver by the
1.2 ns rule (a buf_1 drove A_DIN[2] of m1 and m3 at 0.97 ns against their own
0.6 ns limit), so the rule now buffers the driver of any net with a pin over
its own limit too.

Placement
---------

The setup misses after the first repair were still MAC lane paths crossing the
m0 and m1 row. At placement, the medians of the lanes' product registers lay
at y = 1,287 um and the accumulator's at 1,267 um, above the m0 and m1 row
(1,028 to 1,219 um), while the lanes and broadcast registers lay in the MAC
band at about 900 um. The reduction tree of cycle B had gone with them. The
MAC band was not full: it held 269,000 um2 of cells in 597,000 um2 (45%).
The global placer had pushed the tree across the macro row into the empty
band under R and east of it, and the density of the macro row kept it there.

Raising the target density from 0.62 to 0.70 brought the accumulator back
(median y = 952 um) but left the product registers above the row (1,272 um).
Blocking the band under R during global placement alone, apart from a 35 um
strip along R's pins for its read capture, put every MAC register in the MAC
band (medians 941 um for the product registers, 862 um for the accumulator)
and raised placed setup slack from +0.175 to +0.501 ns. Both changes go into
run 07. The blockages are removed after global placement, so legalization,
repair buffers and fill can still use the band.
