Run 20: where the power of release 1.2 goes (revision A)
========================================================

Release 1.2's revision A draws 39.01 mW on the workload at the typical corner
(release 1.2 sign-off run, runs/19). Nothing in the design was chosen for
power beyond clock gating, and the figure had never been broken down. This
run breaks it down from the sign-off run's own files, so that the power goal
of the next base (Mooring-QP architecture, Power recovery in the next base)
can be set from a measurement and not from estimates.

We ran ``make power-report`` on the complete build of commit 4401e59, the
build of runs/19, with the macro counts of release 1.2's own RTL
(``make power-base-sim``, which takes the RTL from commit 4401e59)::

   make power-base-sim
   make power-report POWER_SIMULATION=build/power_base/sim/workload.log \
                     POWER_SIGNOFF_DIR=<build of 4401e59>/signoff/mooring_qp \
                     POWER_FLOW_DIR=<build of 4401e59>/flow

It reads the sign-off run's per-instance power (instances.tsv), its activity
file and its report, the connectivity of the final database and the instance
names of every stage database (OpenROAD, scripts/power_netlist.tcl), and the
counts of a workload run of the locked testbench with a monitor bound into
the top (scripts/power_macro_monitor.sv). It took 38 s at 4 threads and
ended with ``power-report: PASS 112160 instances, 39.006 mW``. Every parse
is strict, and ``make power-report-fails`` showed that the report fails on
tests/cases/power_bad_instances.tsv, a per-instance file with a cell that no
rule knows::

   power-report: FAIL unknown cell kind: u_regs.status[0]_reg (sg13g2_dfrbp_1)
   power-report-fails: PASS the report failed on tests/cases/power_bad_instances.tsv

Every figure below is from build/power/power_report.rst of this run unless
it names the sign-off run. The per-instance figures add up to the command's
39.006 mW exactly, so every table that covers all cells has that total.

By kind and by cell
-------------------

The command's split (release 1.2 sign-off run, runs/19):

=============  ======  =====
group          mW      %
=============  ======  =====
clock           9.044   23.2
sequential      8.434   21.6
combinational   6.631   17.0
macro          14.897   38.2
total          39.006  100.0
=============  ======  =====

Internal power is 29.48 mW, switching 9.52 mW and leakage 0.012 mW. The
activity comes from a simulation without cell delays, so glitch power is
not in any of these figures.

The per-instance file summed by cell kind:

=========================================  ======  ======  =====
cell kind                                  cells   mW      %
=========================================  ======  ======  =====
macros                                          7  14.897   38.2
flops                                        5210   7.794   20.0
spare flops                                   128   0.640    1.6
clock buffers above the gates (clk tree)      331   5.715   14.7
clock gates                                   902   2.195    5.6
clock buffers below the gates                 901   1.020    2.6
clock buffers of the axil_clk tree              9   0.114    0.3
logic                                       32242   3.782    9.7
placement repair buffers                     5586   2.181    5.6
route repair buffers                          611   0.493    1.3
rebuffer and slew buffers                      51   0.056    0.1
hold delay cells                              844   0.119    0.3
spare logic, tie, antenna and filler        65338   0.000    0.0
total                                      112160  39.006  100.0
=========================================  ======  ======  =====

The clock buffers and gates together are 9.044 mW, which is the command's
clock group to the last digit, so that group holds the clock nets' switching
power and the gates, and the flops' clock pins sit in the sequential group.
The logic itself draws 3.78 mW, less than the clock buffers above the gates
(5.72 mW). The 3,997 placement buffers (placeN) draw 2.005 mW, and the cone
rule gives 1.42 mW of the placement repair to the MAC engine. Most of them
(2,947 cells, 1.28 mW) buffer nets driven by logic, not by registers, and we
have not yet traced which structure they serve.

By unit
-------

Registers carry their unit in their names, except 1,683 whose names yosys
took from a net of the top level when it flattened the design (for example
``cfg_x_min``, ``matrix_data``, ``p_read_data``). Each of those is given the
unit whose output port drives that net in rtl/mooring_qp.sv. Every other
logic, repair, hold and tie cell is walked forward through logic to register
D, SCD, SCE and RESET_B pins, clock gate enables (counted for the units of
the gate's sinks), macro inputs and output ports. Its power is shared
equally among the units reached. 1,179 of 40,356 walked cells reach more
than one unit, and two reach none (under 1 uW together).

=============  =========  ============  =======  =========  ========  =====
unit           registers  registers mW  cone mW  macros mW  total mW  %
=============  =========  ============  =======  =========  ========  =====
u_matrix_mem         468         1.486    0.518     12.107    14.111   36.2
u_mac_engine        1087         2.593    4.599                7.193   18.4
u_vector_unit       1926         1.143    1.032                2.175    5.6
u_sequencer          334         1.482    0.353                1.836    4.7
u_mem_p, d, r                             0.046      2.791     2.837    7.3
u_stream_in          179         0.600    0.042                0.642    1.6
u_regs               897         0.319    0.007                0.326    0.8
other units          319         0.171    0.029                0.199    0.5
spares               128         0.640    0.005                0.645    1.7
clock tree                                                     9.044   23.2
total               5338                                      39.006  100.0
=============  =========  ============  =======  =========  ========  =====

The other units are u_stream_out, u_axil_if and u_clock_reset. The spares'
registers are the 128 spare flops, which are counted apart from the 5,210
flops of the units.

Clock tree
----------

=======================================  =====  =====  ====
part                                     cells  mW     %
=======================================  =====  =====  ====
buffers above the gates                    331  5.715  14.7
gates on the clk tree                      887  2.182   5.6
buffers below the gates                    901  1.020   2.6
axil_clk tree, buffers and its 15 gates     24  0.127   0.3
clock network, all                        2143  9.044  23.2
flop clock pins, ungated (estimate)        673  2.962   7.6
flop clock pins, gated (estimate)         4665  2.493   6.4
=======================================  =====  =====  ====

Above the gates, the 216 leaf buffers (buf_4) draw 3.091 mW, the 60 buffers
of the inner levels (buf_8) 1.157 mW and the 32 top-level buffers (buf_16)
1.087 mW. The leaf buffers drive the clock pins of the 887 gates and of 673
ungated flops, the 128 spares among them.

The per-instance file does not split a flop's power by pin, so the clock
pins' share is our estimate. It takes the Liberty energies of the CLK pin at
0.1 ns slew (they change by about 3 % at most between 0.02 and 0.17 ns), the toggle
rate of each flop's CLK pin and the duties of its other pins from the
activity file, and treats the pins as independent, as the sign-off's
analysis does. That gives 5.455 mW of the flops' 8.434 mW. The same rule
gives 0.618 mW for the 128 spare flops, whose data pins are tied and whose
whole 0.640 mW is therefore clock-pin power, so the estimate is within
about 4 % there. A gated flop's clock pin costs 0.53 uW on average and an
ungated one 4.4 uW.

Clock gates
-----------

There are 902 ``sg13g2_slgcp_1`` gates. 887 are on the clk tree, the one
that makes axil_clk among them, and 15 are on the axil_clk tree. They gate 4,665 flops, 348 of them with eight
sinks and 97 with one. The enable duty is the GATE pin's duty in the
activity file.

============  =====  =====  ======================  =============
enable duty   gates  sinks  gate and its buffer mW  sink flops mW
============  =====  =====  ======================  =============
0.00 to 0.10    615   3282                   1.352          1.135
0.10 to 0.25    142    640                   0.493          0.671
0.25 to 0.50     58    256                   0.495          0.600
0.50 to 0.75     80    462                   0.830          2.374
0.75 to 0.90      5     16                   0.047          0.063
0.90 to 1.00      2      9                   0.022          0.037
all             902   4665                   3.239          4.880
============  =====  =====  ======================  =============

Only two gates have an enable duty above 0.9, both on
``u_matrix_mem.macro_address`` (duty 0.916, 9 sinks, 0.037 mW in their
flops), so gating saves little there and almost nowhere else. The gates
with the highest duty x sinks are the product registers of the MAC engine
and the matrix lane stage (``matrix_data``), at duty 0.714 with eight sinks
each, and ``u_regs.solve_cycles`` at 0.778. The 615 gates whose enable is
high less than a tenth of the time cost more (1.352 mW in the gates and the
buffers below them) than their 3,282 sinks draw (1.135 mW), because a gate's
clock pin toggles on every edge.

========================  =====  =====  =============
unit of the sinks         gates  sinks  duty by sinks
========================  =====  =====  =============
u_vector_unit               416   1913           0.06
u_mac_engine                152    996           0.22
u_regs                      133    843           0.01
u_matrix_mem                108    457           0.45
u_stream_out                 47    204           0.00
u_sequencer                  17     71           0.28
u_stream_in                  13     85           0.19
u_axil_if                    15     81           0.00
axil_clk gate                 1     15           0.50
========================  =====  =====  =============

Repair and hold cells
---------------------

A cell's stage is the first stage database that contains its name, from
2_scan to final.

==================  =====================  ===============  =====  =====
kind                name                   first stage      cells  mW
==================  =====================  ===============  =====  =====
placement repair    place                  5_place           3997  2.005
placement repair    fanout                 5_place           1032  0.019
placement repair    fanout                 6_cts to 12        309  0.142
placement repair    input, output          5_place            248  0.016
route repair        wire                   7_global_route     321  0.313
route repair        wire                   other stages        24  0.016
route repair        route_weak             7_global_route     254  0.160
route repair        route_repair_far/weak  final               12  0.005
rebuffer and slew   rebuffer               6_cts, 7            38  0.049
rebuffer and slew   load_slew, max_length  5_place to 7        13  0.007
hold delay cells    hold                   6_cts              824  0.118
hold delay cells    hold                   7 to 11             20  0.000
total                                                        7092  2.849
==================  =====================  ===============  =====  =====

Of the 844 hold cells, 342 end only on macro inputs (0.055 mW), 223 only on
flop D pins and 226 only on scan paths, that is on SCD pins or scan_out ports
(0.031 mW, 222 of them inserted at 6_cts). 32 end on scan data and other
pins together and 21 on other mixes. The hold cells draw little because most
of them sit on paths that toggle rarely.

Macros
------

The locked bench was built with Verilator beside a monitor of our own, bound
into ``mooring_qp``, and run with ``+test=workload +period_ns=8.696``. It
passed (``BENCH PASS``) in 61,431 clocks, the sign-off run's count, so the
window is 61,431 x 8.696 ns = 534.2 us, the same as the command's. The
monitor counts at every clock edge the macro pins' state. A matrix read is
used when its half's select is not ``SELECT_ZERO``. The sequencer registers
``matrix_read`` and the selects on the same edge and the pin register takes
``matrix_read`` one edge later, so a read at the pins belongs to the selects
of one clock earlier. The monitor checks that every matrix read at the pins
has ``matrix_read`` set one clock earlier, and it found no exception.

=====  =============  =====  ======  ======  ================  ================
macro  enabled reads  used   unused  writes  idle, A_REN high  idle, A_WEN high
=====  =============  =====  ======  ======  ================  ================
M0             21924  21294     630    3108             27075              9324
M1             21924  21294     630    3108             27075              9324
M2             21924  21294     630    3108             27075              9324
M3             21924  15750    6174    3108             27075              9324
P               6204                   6516             48711                 0
D               6648                   5490             49293                 0
R               3306                    399             57726                 0
=====  =============  =====  ======  ======  ================  ================

The 8,064 unused matrix reads are 192 an iteration over 42 iterations, as
the architecture counts them. M3's 6,174 are the second beats of the K, B'
and Pf' rows and half of the C1 beats, and the 630 of each other matrix macro
are the C1 beats of the other half. Used words of P, D and R were not
counted.

The physical clock-edge energy of each macro follows from these counts and
the A_CLK energies of macro0.lib and macro1.lib (68.8967 and 49.634 pJ a
read, 80.016 and 63.4365 pJ a write, 0.3537 and 0.3104 pJ an idle clock with
A_REN high, 0.5537 and 0.5268 pJ one with A_WEN high). The sign-off's
analysis evaluates the same 'when' states with independent pin
probabilities. For M0 it puts 26 % of the clocks in the read state against
the real 36 %, and 6.6 % in the state with all three pins high, which never
occurs. We computed its clock-pin figure from the activity file's duties and
replaced it by ours, keeping the rest of the command's figure (other pins,
A_DOUT switching and leakage).

=====  ==========  ===================  ======================  ==========  ===================
macro  command mW  clock pin, STA rule  clock pin, from counts  difference  command with counts
=====  ==========  ===================  ======================  ==========  ===================
M0          3.024                2.939                   3.321      +0.381                3.405
M1          3.026                2.939                   3.321      +0.381                3.407
M2          3.027                2.939                   3.321      +0.381                3.409
M3          3.030                2.939                   3.321      +0.381                3.411
P           1.237                1.165                   1.379      +0.213                1.450
D           1.171                1.120                   1.298      +0.179                1.349
R           0.383                0.378                   0.388      +0.011                0.394
all        14.897               14.419                  16.348      +1.928               16.826
=====  ==========  ===================  ======================  ==========  ===================

The macros draw about 1.93 mW more than the command's figure says, so the
physical total is about 40.93 mW, not 39.01 mW. Sign-off measures the
command's figure, so a saving in macro accesses must be judged by that
figure as well as by the counts.

Estimates against measurement
-----------------------------

==========================================  ===============  ===========
item                                        estimate, mW     measured, mW
==========================================  ===============  ===========
matrix reads (M0 to M3)                     about 11.5       11.310
unused matrix reads                         about 1.06       1.040
matrix writes (frames)                      about 1.9        1.862
idle clocks with A_REN high                 up to 0.27       0.162
logic, clock tree and leakage               20 to 25         24.109
spare flops                                 0.95 (run 17)    0.640
==========================================  ===============  ===========

The estimates are those of the Mooring-QP architecture, Power recovery in
the next base. The measured macro figures are from the counts above and the
Liberty energies. P, D and R add 1.501 mW of reads and 1.473 mW of writes.
The logic, clock tree and leakage figure is the command's total less its
macro group. Run 17's 0.95 mW covers the spare flops' sequential and
clock-tree power, and this run gives only their own 0.640 mW, leaving the
leaf buffers in the clock tree.

What was not measured
---------------------

Revisions B and B1 were not measured, and only the typical corner was. The
macro figures rest on the kit's typical-corner SRAM Liberty, so they are
estimates. Glitch power is in no figure.
The flops' clock-pin share is an estimate by the Liberty rule described
above. The physical macro figure replaces only the clock-pin energy, and the
address and data pins stay at the command's rule. The split among units
shares a cell equally among the units that it reaches, and a count-weighted
split would move power toward the units with wide cones (the MAC engine). A
cell removed by one stage and inserted again under the same name by a later
one counts at its first stage. Each measure's saving is estimated in the
specification (Power) and run 21.
