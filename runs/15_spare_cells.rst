Run 15: spare cells in the base, and revision A closed again
=============================================================

Release 1.1 adds spare cells to revision A's base (specification, Spare
cells). The RTL, synthesis, scan insertion, floorplan and power grid did not
change. The placement stage computes the grid from the macro rows and writes
5_place_spares.txt::

   region    length   height  reach  rows     edge    pitch  groups
   south     1872.0     88.5    150     1     44.3    170.2      11
   vector    1872.0    175.4    100     3      3.0    156.0      38
   mac       1872.0    239.0    100     3     18.9    124.8      47
   r         1872.0     87.8    150     1     43.9    170.2      11
   r          902.6    161.0    150     1     80.5    100.3       9
   ...
   group extent 18.2 um, 128 groups

   [INFO FLW-0143] 128 spare flops on clk
   [INFO FLW-0145] 1664 spare gates and 640 spare ties in 128 groups

All runs below were made in the repository's own build at 7 threads for the
flow.

Groups scattered by legalization
--------------------------------

The first placement set each group's cells at its grid point, off the site
grid and on top of placed cells, with status PLACED. The spare check on the
placed database passed, but on the clock tree stage's database it failed::

   spare-check: FAIL leaf: 1 fault: spare_east_04_flop/CLK on clknet_4_15__leaf_clknet_band_2 which drives 5 buffers
   spare-check: FAIL reach: 5689 of 47005 cells out of reach, worst fanout3694 at 171.5 um against 100 um

The legalizer in the clock tree stage had moved about 1,100 spare cells by up
to 5 um, 1,200 by 5 to 20 um and 90 by more than 20 um, up to 125 um
(spare_mac_00), so groups spread to 40 to 70 um across. With every spare put
back at its placed location and the legalized positions of the other cells
kept, the reach part passed (97.8 um at worst). The placement stage now puts
each group on the rows itself, at the legal origin nearest its grid point,
and holds its cells FIRM, so the legalizer places the other cells around
them. The grid allows 2 um more of the reach for the snap, which took the
count from 127 to 128 groups.

The tree builder had hung spare_east_04_flop, an isolated sink in the east
strip, on a branch net beside five buffers. The clock tree stage now moves a
spare flop left on a branch onto the nearest ungated leaf with room within
100 um, or onto a new leaf::

   [INFO FLW-0088] spare_east_04_flop on a new leaf clknet_leaf_added_3

On the next clock tree database the check passed::

   spare-check: PASS leaf: 128 spare flops on 92 ungated leaves of 1 to 8 sinks (limit 8), 9 to 12 buffers below clk
   spare-check: PASS reach: 0 of 47023 cells out of reach, worst input13071 at 97.5 um against 100 um

Sign-off's logic and electrical checks with spares
--------------------------------------------------

Before the long runs, the sign-off command's logic checks ran on the clock
tree stage's netlist (-D stage), and then with the electrical check on the
first routed database with spares (8_detail_route, before route repair)::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mem_r.u_macro/A_DIN[24] 0.6283 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place12035/X 349.5 fF (at most 300)

None of the checks names a spare. equiv and rtl match the 5,210 registers of
the synthesized netlist and of the RTL and leave the 128 spare flops, which
have no path to an output in functional mode, out of the comparison, and
structure finds no undriven or fighting net on their tied inputs and open
outputs. The electrical misses are on repair nets of the design before route
repair, the stage that repairs them, as in run 10.

Closure
-------

The spares left global placement as it was, and the clock tree stage came out
at -0.135 ns (run 13's -0.200 ns). Global route read +0.252 ns against run
13's +0.513 ns, with a vector lane path from kind_delay to held_sum worst, and
detailed routing -0.216 ns against -0.187 ns. In the repair passes:

=========================== ============== =============================================
stage                       setup WNS slow worst path
=========================== ============== =============================================
8_detail_route, extracted   -0.216 ns      axil_clken to s_axis_tready
9_route_repair              -0.657 ns      cycle B: fanout15054 (sg13g2_buf_1) drives 0.18 pF
10_repair_eco, its own view +0.007 ns
final, extracted            -0.084 ns      s_axis_tvalid to s_axis_tready, one endpoint
=========================== ============== =============================================

The first pass's repair_design put a size-1 fanout buffer on cycle B's
saturation select, which the second pass sized up. After the second pass the
one failing endpoint is the stream-in tready flop. It stands at (22.1, 457.4)
um in the vector band, as in run 13, while its port and the logic on
s_axis_tvalid sit at y = 750 to 880 um on the west edge of the MAC band, so the
path runs round the M2 row through g (place11025, then wire14466 driving
0.34 pF to the flop's nor3). The second pass saw it pass on the estimates of
its rerouted nets, and the final extraction read it 0.09 ns lower.

A setup margin of 0.15 ns on the second pass gave its own view +0.159 ns
after 18 resizes on cycle B, but it did not touch the tready path, and the
final extraction read -0.072 ns there. A third pass, the same repair on the
second pass's extraction (11_repair_final), saw the path at -0.072 ns, sized
up one gate on it and put in two hold buffers, and routed 163 nets again with
19 antenna diodes::

   final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.091 |      -46.0 |        0.0 |      0 | s_axis_tready$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.

=========================================== ============== ============== ============
final database, flow's extraction           run 13 (1.0)   second pass    third pass
                                            (Via3 a short)
=========================================== ============== ============== ============
func, slow: setup WNS                       +0.030 ns      -0.072 ns      +0.106 ns
func, fast: hold WNS                        +0.051 ns      +0.052 ns      +0.052 ns
shift, fast: hold WNS                       -0.008 ns      +0.015 ns      +0.014 ns
standard cells                              47,790         50,408         50,429
cell area                                   749,627 um2    780,569 um2    780,711 um2
utilization                                 58.28 %        59.41 %        59.41 %
=========================================== ============== ============== ============

The sign-off command's run on that database passed slack (39 of 39 items)
and every other group it reached, but failed electrical on one net that the
third pass had routed again::

   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _45018_/A 3.852 ns (at most 2.507), _45017_/A 3.851 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _44881_/Y 407.9 fF (at most 300)

_44881_ is a size-1 NAND2 at the south edge whose net spans 640 um to four
NOR2 gates and a buffer. Its load had been under the 0.27 pF that the repair
sizes up before the third pass moved one load and routed the net again. A
fourth pass (12_repair_last), the same repair on the third pass's extraction,
buffered it (2 buffers in 3 nets, 10 nets routed again), and the final
extraction then showed no slew, capacitance or fanout miss, with setup
+0.106 ns and hold +0.015 ns as before.

The worst path is still the stream-in tready path (+0.11 ns), then cycle B
(+0.16 ns). The flop's place across the M2 row from its port is the cause of
that path's length, and the repair only covers it. Placing the flop and its
nor3 beside the port before global placement would remove the detour, but it
changes the whole placement and was not tried.
