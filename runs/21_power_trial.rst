Run 21: trial of the next base, revision A
==========================================

The next base recovers power (specification, Power). This run takes its
measures through the flow of revision A from commit 8209a2e, judges them at
placement, global route and detailed route beside release 1.2's build of
runs/19 and the measurement of run 20, and reads the detailed-routed database
with the sign-off command's power and timing groups. Two route repair fixes
(commits 353b5c8 and b9ebb4b) then took it to its final database, which the
same two groups read again (section Final database). Revisions B and B1 are
not made on it.

The measures in the base:

- The sequencer reads a matrix macro only on a beat whose word its lanes use,
  the pair's capture fires when either macro of the pair was read, and A_REN
  follows the enable on all seven macros (rtl/qp_sequencer.sv,
  rtl/qp_matrix_mem.sv and the SRAM wrappers).
- The stream-in handshake, the s_axis_tready flop and the five cells of its D
  cone that s_axis_tvalid and s_axis_tlast drive, found by query, is placed
  beside its west-edge ports after global placement (flow/place.tcl).
- After the clock tree's setup repair, cells off the clock network go down
  one size while every path through them keeps 0.545 ns at the slow corner,
  with cycle B (the accumulator's cone) and the vector lanes left alone, and
  a resized driver whose net then breaks a slew or capacitance limit gets its
  cell back (flow/cts.tcl).
- The tree's own leaves above the clock gates go from buf_4 to buf_2 where
  their sinks keep 0.18 ns of slew at the slow corner, ahead of the band
  balance. The gate copies stay (flow/cts.tcl).
- A route repair pass that changes nothing keeps the routed wires, and
  shift-mode hold has a repair pass of its own on the routed database
  (13_shift_hold).
- Release 1.2's outline, 1902.72 x 1523.34 um, is a setting
  (flow/floorplan.tcl). The trial's cells fill 53.85% of the core at the
  first floorplan, and make check-targets passes.

Course of the trial
-------------------

The flow ran in a worktree of the repository and was restarted from the stage
whose inputs each fix changed. Make's content stamps kept every earlier
stage.

=============================== ================================================ ====================================
stage                           seen                                             fix
=============================== ================================================ ====================================
floorplan                       die 1900.80 x 1519.56 um, sized from the cells   release 1.2's outline as a setting
clock tree                      FLW-0075: the leaf kept for the rounding change  a leaf found there must lie 10 um
                                moved from 49.7 to 51.4 um of the saturation     inside the 50 um reach, or a new one
                                logic in the legalization after timing repair    is made (it now sits at 16.1 um)
clock tree                      the sizing left 122 slew violations, for which   a resized driver whose net breaks a
                                repair_design added 131 buffers                  limit gets its cell back
clock tree                      EST-0104 in the band balance after the leaves    placement parasitics estimated again
                                were resized                                     after the leaves
global route                    shift-mode hold at the fast corner -0.010 ns     a margin of 0.12 ns at the tree:
                                (AXI4-Lite write inputs)                         458 hold cells against 234, and
                                                                                 global route overflowed by the
                                                                                 AXI4-Lite pins; withdrawn for the
                                                                                 13_shift_hold pass
first route repair pass         114 shorts with the supply on seven nets after   a round that routes such nets again
                                64 iterations, vertical Metal5 across the straps from a new global route left 134;
                                over P; 728 nets routed again                    withdrawn. Cells that keep their
                                                                                 master are locked while the placer
                                                                                 legalises (353b5c8): 161 nets, 0
                                                                                 violations in four iterations
route repair passes 1 to 4      read mux: -1.047, -0.230, -0.217, +0.034 ns;     a buf_4 beside a driver that slews
                                final -0.020 ns, sign-off -0.056 ns and one      over 0.6 ns on a path under the
                                pin at 321 fF (trial_a, commit 353b5c8)          pass's margin (b9ebb4b)
=============================== ================================================ ====================================

Placement and global route
--------------------------

===================================== ================== ==================
figure                                release 1.2        trial
===================================== ================== ==================
synthesized cells, buffers aside      37,653             37,328
synthesized area                      552,357 um2        549,494 um2
cells after placement                 46,404             46,116
setup WNS after placement, slow       -0.131 ns          +0.380 ns
setup WNS after the tree, slow        -0.135 ns          -0.370 ns
cells after the tree                  49,221             48,985
setup WNS after global route, slow    +0.252 ns          +0.431 ns
hold WNS after global route, fast     +0.039 ns          +0.043 ns
shift-mode hold after global route    +0.028 ns          -0.010 ns
global route overflow                 0                  0
cells after global route              50,317             50,253
utilization after global route        59.38%             59.42%
weak drivers buffered at global route 254                374
===================================== ================== ==================

Placement's worst path in release 1.2 was the handshake's. With the flop by
its ports it is gone from placement's list. After the tree the worst path is
cycle B, from product_sum[1][7] to the broadcast registers (-0.370 ns): the
product register's clock gate sits in the south band's tree and its clock
arrives 0.28 ns after the broadcast registers' in the MAC band. Global route's
repair closes it (+0.431 ns).

Power at global route comes from ``make power-gate``, which simulates the
database's own netlist on the workload with the locked testbench and reads
the power with the simulated activity at the typical corner. On release
1.2's final database it reads 39.010 mW where the sign-off command reads
39.006 mW. Both global-route figures take the stage's slow-corner parasitic
estimate.

==============  ===========  =======  ======
mW              release 1.2  trial    change
==============  ===========  =======  ======
macros               14.911    7.156  -7.755
clock network         9.315    8.970  -0.345
sequential            8.389    8.265  -0.124
combinational         6.662    6.583  -0.079
total                39.276   30.974  -8.302
==============  ===========  =======  ======

The macro figure falls by the 7.75 mW that the estimate gave for the sign-off
analysis's rule, which multiplies the duties of A_MEN, A_WEN and A_REN as if
they were independent. Counted from the accesses the macros save 1.20 mW
(specification, Power), so the physical saving at global route is about
1.75 mW, and the rest of the figure is the rule. The clock network saves
0.345 mW against the 0.213 mW estimated for the leaves: the trial sized 102
of 226 leaves at the tree stage, where release 1.2's routed database allowed
88 of 221. The sequential and combinational groups save 0.20 mW together,
against 0.144 mW estimated for the sizing. Part of that is the matrix data,
whose unread half no longer changes.

The congestion picture at global route shows the bands of release 1.2, with
the central channel and the MAC band the most used and no overflow
(runs/21_trial_congestion.png, copied from
build/flow/7_global_route_congestion.png).

Detailed routing
----------------

The router finished with 0 violations, and one antenna round cleared three
nets. On the flow's extraction the slow corner read -0.758 ns (TNS -15.1 ns),
against -0.216 ns (TNS -1.86 ns) in release 1.2 at the same stage, on the
vector lanes' adds and on the register read mux (read_address[2] to
read_data[10]). On the read path, place10572, a buf_2 that the sizing made a
buf_1 at the tree stage with over 0.545 ns of slack on the placement
estimate, drives 0.11 pF in 0.71 ns. The estimate at the tree stage misses
the routed wires by up to 0.6 ns on nets that cross a macro row, so a margin
kept there is not kept after routing. The sizing belongs on the extracted
parasitics of a route repair pass.

At commit 8209a2e the first route repair pass rerouted 728 nets (342 in release 1.2), and the
router stopped at 64 iterations with 114 shorts with the supply on seven
nets, among them s_axil_wdata[20], s_axil_bready and s_axil_arready. They are
vertical Metal5 segments across the macro grid's straps over P. The 256x64
macro's LEF obstructs all of its Metal3 but only 46% of its Metal4 (42,507 of
93,181 um2), beside its upright supply pins, so global route counts vertical
capacity across P that the detailed router cannot use. A round that destroys
those nets' wires and routes them again from a new global route (commit
8209a2e) left 134 violations, so the global route sends them the same way,
and the round was withdrawn. The trial was stopped there. It has no final
database, and the repair passes' count and time for the new base are not
known. A global-route adjustment of the whole of Metal2 and Metal4 over each
macro in the pass's incremental route (commit 827575b, withdrawn
after it) brought the router to 56 violations at the ninth iteration, but it
stood at 133 after 44, so it was stopped too. Which nets these are was not
read then.

The 728 nets came from some 80 new or resized cells: legalising them moved
their neighbours, and every net on a moved cell was routed again. With the
cells that keep their master locked during the pass's detailed placement
(commit 353b5c8), the first pass routed 161 nets again and the router reached
0 violations in four iterations. The read mux then bound: the first pass's
repair ended at +0.011 ns on its own estimate but read -1.047 ns once
extracted, and the next three passes -0.230, -0.217 and +0.034 ns. Its last
gates are nand4_1 and a221oi_1, which the kit has in no larger size, each
driving 0.04 pF of routed wire with a slew of 0.81 to 0.85 ns, and
repair_timing's rebuffering failed on the mux (RSZ-0075). That build's final
database (kept as a separate build of commit 353b5c8 after its passes, with
13_shift_hold and the final stage run from it) read -0.020 ns in the flow and
-0.056 ns in the sign-off command's timing group, with fanout15583 at
321.2 fF against 300 fF. Each pass now gives a buf_4 to every driver whose
output slews over 0.6 ns on a path under the pass's setup margin (commit
b9ebb4b).

Sign-off on the detailed-routed database
----------------------------------------

The sign-off command ran on the trial's detailed-routed database, each group
with its own output folder::

   signoff run signoff/mooring_qp.toml --only power -D stage=8_detail_route -j 4 --out build/signoff/trial_dr_power
   signoff run signoff/mooring_qp.toml --only timing -D stage=8_detail_route -j 4 --out build/signoff/trial_dr_timing

The power group passed (100% of 162,106 pins annotated) and read 30.79 mW.
The timing group failed on slack and electrical, as a database before route
repair must: setup -0.773 ns at the slow corner (86 of 11,972 endpoints under
0), 5 slew and 9 capacitance pins over their limits at the slow corner. Hold
reads +0.005 ns, and the clocks group passes. The table sets it beside
release 1.2's final database (runs/19), and ``make power-gate`` gives both
builds at the same stage.

=========================================== ============= ============== =====
figure                                      release 1.2   trial          stage
=========================================== ============= ============== =====
command's power                             39.006 mW     30.794 mW      final / routed
command's clock, sequential                 9.044, 8.434  8.719, 8.306   final / routed
command's combinational, macros             6.631, 14.897 6.625, 7.145   final / routed
macros counted from their accesses          16.826 mW     15.621 mW      final / routed
total with the macros counted               40.93 mW      39.27 mW       final / routed
make power-gate, detailed route             39.629 mW     31.418 mW      routed
setup, slow corner                          +0.1296 ns    -0.773 ns      final / routed
hold, worst mode and corner                 +0.0302 ns    +0.0052 ns     final / routed
clock-pin slew at typical                   129 ps        136 ps         final / routed
clock skew                                  0.969 ns      0.841 ns       final / routed
port skew                                   0.388 ns      0.401 ns       final / routed
=========================================== ============= ============== =====

By cell kind, on the command's per-instance files (``make power-report`` on
each run's output):

====================================== ====== ======= ======
cell kind                              1.2    trial   change
====================================== ====== ======= ======
macros                                 14.897  7.145  -7.752
flops and spare flops                   8.434  8.305  -0.129
clock buffers above the gates           5.715  5.458  -0.257
clock gates                             2.195  2.168  -0.027
clock buffers below the gates           1.020  1.023  +0.003
logic                                   3.782  3.485  -0.297
placement, route and slew repair        2.730  3.023  +0.293
hold delay cells                        0.119  0.118  -0.001
axil_clk tree buffers                   0.114  0.071  -0.043
total                                  39.006 30.794  -8.212
====================================== ====== ======= ======

The trial's figure is before route repair, whose cells drew about 0.5 mW in
release 1.2, so a final database would read a few tenths of a milliwatt more.
The logic draws 0.30 mW less, partly because the matrix data's unread half no
longer changes. The repair cells draw 0.29 mW more: global route buffered 374
weak drivers against 254.

Each measure against its estimate
---------------------------------

Both columns are at the same stage and corner, so the measured saving is the
change between the two builds in ``make power-gate`` at detailed route,
except for the macros, whose counts come from the RTL.

================================================ =============== ===============
measure                                          estimate mW     measured mW
================================================ =============== ===============
macros, counted from the accesses                -1.202          -1.202
macros, by the command's rule                    -7.750          -7.753
tree leaves as buf_2 (clock network)             -0.213          -0.332
power recovery sizing (registers and logic)      -0.144          -0.124
================================================ =============== ===============

The clock network saves more than the leaves were estimated to, because the
trial's tree had 102 of 226 leaves that its slew rule allowed, where release
1.2's routed database allowed 88 of 221. The registers' and logic's change
mixes the sizing with the matrix data's quieter half and the extra weak-driver
buffers, so it does not isolate the sizing. The handshake's saving could not
be measured without the repair passes.

Slack kept for later changes
----------------------------

The slack-share table (``make slack-share``) at the same stage, the detailed
route, on the flow's extraction:

========================  ==============  ==============
endpoints with            release 1.2     trial
========================  ==============  ==============
0.391 ns (100 um)         90.0% of 5,735  95.6% of 5,737
0.545 ns (150 um)         86.8%           90.9%
MAC engine, 100 / 150 um  65.4% / 55.1%   84.6% / 66.9%
vector unit               88.4% / 85.7%   97.0% / 92.4%
registers                 92.1% / 57.9%   60.5% / 57.9%
========================  ==============  ==============

Release 1.2's final database has 96.9% and 92.9%, after its four repair
passes. Revision B1's read-out paths, as endpoint slack at the slow corner on
the detailed-routed databases (an OpenSTA query of the four D pins; the
read-out script ``make a-readout`` stops on the trial's netlist, whose read
mux has no AND-OR gate beside IRQ_ENABLE bit 0, so revision B1's tap points
must be chosen again on the new base):

===========================  =============  ==============
endpoint, setup / hold (ns)  release 1.2    trial
===========================  =============  ==============
IRQ_ENABLE bit 0             1.704 / 0.814  1.922 / 0.819
IRQ_ENABLE bit 1             1.697 / 0.770  1.930 / 0.792
irq_request                  6.296 / 0.623  5.510 / 0.991
read_data[2]                 0.606 / 0.742  -0.362 / 0.947
===========================  =============  ==============

read_data[2] sits on the register read mux that lost about 1 ns (above), and
the route repair would size it up to 0 ns, not to the 0.595 ns that revision
B1 needs. The sizing must keep its margin on routed parasitics before the
base can carry revision B1 in metal.

Clock tree and stream-port enables
----------------------------------

Clock-pin slew at typical is 136 ps (129 ps in release 1.2, limit 150 ps)
with 102 leaves as buf_2. The gate copies stay. The enables that the stream
ports drive, at their gates (``make port-enables``, detailed route, slow
corner):

============== ================================ ================================
port           release 1.2                      trial
============== ================================ ================================
s_axis_tvalid  14 gates, 81 registers, 0.205 ns 11 gates, 81 registers, 0.467 ns
m_axis_tready  12 gates, 70 registers, 2.513 ns 12 gates, 70 registers, 0.666 ns
============== ================================ ================================

The stream-in handshake's own path, s_axis_tvalid to the tready flop's D,
reads +0.702 ns at detailed route, against -0.216 ns in release 1.2 at the
same stage, which four repair passes brought to +0.106 ns. The output slot's
enable lost 1.85 ns and keeps 0.67 ns.

Final database
--------------

From the detailed-routed database, make final at commit b9ebb4b ran the
route repair passes, 13_shift_hold and the final stage in 94 minutes at 7
threads, beside another build of the same size. The first pass buffered 68
drivers on failing paths and routed 324 nets again, the second 4 and 56, the
third 2 and 15. The fourth changed nothing, so the router did not run, and
13_shift_hold added 33 hold cells and routed 60 nets. Release 1.2 needed four
passes that each routed nets again. The flow's slow corner read -0.208,
-0.634 and +0.171 ns after the first three passes, and +0.171 ns on the final
database, with shift-mode hold at the fast corner +0.030 ns.

The sign-off command ran on the final database, each group with its own
output folder::

   signoff run signoff/mooring_qp.toml --only power -j 4 --out build/signoff/trial_power
   signoff run signoff/mooring_qp.toml --only timing -j 4 --out build/signoff/trial_timing

The power group passed (100% of 162,478 pins annotated) and read
30.824 mW. Every timing group passed: parasitics, corners, electrical, slack,
clocks, exceptions, constrained and sdc.

=========================================== ============= ==============
figure, final database                      release 1.2   trial
=========================================== ============= ==============
command's power                             39.006 mW     30.824 mW
command's clock, sequential                 9.044, 8.434  8.729, 8.298
command's combinational, macros             6.631, 14.897 6.652, 7.145
macros counted from their accesses          16.826 mW     15.621 mW
total with the macros counted               40.93 mW      39.30 mW
make power-gate                             39.010 mW     31.448 mW
setup, slow corner (command)                +0.1296 ns    +0.1331 ns
hold, worst mode and corner (command)       +0.0302 ns    +0.0442 ns
clock-pin slew at typical (command)         129 ps        136 ps
port skew, clk, slow corner (command)       0.388 ns      0.399 ns
clk arrival spread at registers, slow       1.134 ns      1.002 ns
s_axis_tvalid to tready D, slow corner      +0.1296 ns    +1.054 ns
route repair passes that routed nets again  4             3
=========================================== ============= ==============

The total with the macros counted is 1.63 mW (4.0%) under release 1.2's. The
macros' counted figure is the RTL's access count at the sign-off's window, the
same for both databases of each build (runs/20 and the specification's Power
section).

By cell kind (``make power-report`` on the command's per-instance file):

====================================== ====== ======= ======
cell kind                              1.2    trial   change
====================================== ====== ======= ======
macros                                 14.897  7.145  -7.752
flops and spare flops                   8.434  8.298  -0.136
clock buffers above the gates           5.715  5.466  -0.249
clock gates                             2.195  2.167  -0.028
clock buffers below the gates           1.020  1.024  +0.004
logic                                   3.782  3.481  -0.301
placement, route and slew repair        2.730  3.053  +0.323
hold delay cells                        0.119  0.118  -0.001
axil_clk tree buffers                   0.114  0.071  -0.043
total                                  39.006 30.824  -8.182
====================================== ====== ======= ======

The repair cells draw 0.32 mW more than in release 1.2: 2.282 mW of
placement repair, 0.721 mW of route repair (the 74 path buffers among them)
and 0.050 mW of rebuffering. The unit table is in
build/power/trial_final/power_report.rst of that make.

Each measure against its estimate, final database
-------------------------------------------------

================================================ =============== ===============
measure                                          estimate mW     measured mW
================================================ =============== ===============
macros, counted from the accesses                -1.202          -1.205
macros, by the command's rule                    -7.750          -7.752
clock network (tree leaves as buf_2)             -0.213          -0.316
power recovery sizing (flops and logic)          -0.144          -0.437
repair cells (not a measure)                                     +0.323
================================================ =============== ===============

The measured column is the change in the command's per-instance sums between
release 1.2's final database and the trial's. The flops' and logic's change
mixes the sizing with the matrix data's quieter half, so it is larger than
the sizing's estimate, and the repair cells give back 0.32 mW of it.

Slack and read-out paths, final database
----------------------------------------

``make slack-share`` on the flow's extraction of both final databases:

========================  ==============  ==============
endpoints with            release 1.2     trial
========================  ==============  ==============
0.391 ns (100 um)         96.9% of 5,735  99.3% of 5,737
0.545 ns (150 um)         92.9%           97.8%
u_mac_engine, 100 / 150   94.7% / 83.2%   98.6% / 96.7%
u_vector_unit             92.9% / 87.6%   98.4% / 94.7%
u_regs                    81.6% / 57.9%   100.0% / 97.4%
========================  ==============  ==============

Revision B1's read-out endpoints at the slow corner (an OpenSTA query of the
D pins on the flow's extraction; revision B1's tap points must be chosen again
on the new base, since ``make a-readout`` does not find its read gate):

===========================  =============  ==============
endpoint, setup / hold (ns)  release 1.2    trial
===========================  =============  ==============
IRQ_ENABLE bit 0             1.669 / 0.814  1.898 / 0.819
IRQ_ENABLE bit 1             1.653 / 0.770  1.886 / 0.801
irq_request                  6.242 / 0.635  5.470 / 1.012
read_data[2]                 0.596 / 0.742  0.928 / 0.949
===========================  =============  ==============

read_data[2] keeps 0.928 ns, over the 0.595 ns that revision B1's read-out
needs, once the path buffers had mended the read mux.

The enables that the stream ports drive, at their gates (``make
port-enables``, slow corner): s_axis_tvalid 11 gates and 81 registers at
0.467 ns (release 1.2: 14 gates, 0.192 ns), m_axis_tready 12 gates and 70
registers at 1.035 ns (2.515 ns). The layout picture of the trial's final
database is runs/21_trial_layout.png (copied from build/flow/final_layout.png).

What was run and what was not
-----------------------------

Run: the flow to its final database and GDS at commit b9ebb4b, and at commit
353b5c8 as a separate build; make check-targets on the placed database; make
power-gate at global route, detailed route and on the final database; the
sign-off command's power and timing groups on the detailed-routed and final
databases, and its timing group on the build of 353b5c8; make power-report,
make slack-share and make port-enables on both builds' final databases; make
clock-report on both; the estimates of the specification's Power section.

Not run on the trial: the sign-off command's other groups (lock, bench and
the rest, layout decks, IR drop); the hand-off views; the project's own
checks of the final database (scan flush, reset-x); revisions B and B1. The
handshake's saving in repair cells was not separated from the rest.
