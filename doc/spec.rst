Mooring-QP specification
========================

Mooring-QP solves the box-constrained tracking QP of a linear time-varying MPC
controller for four servo axes, once every 250 us. The host CPU linearizes the
plant and computes, for every stage, the gain and backward-sweep matrices of the
cached-gain ADMM method ("MPC Solver Hardware Generation Framework with
Model-Specific Operation Fusion and Pruning", Section II-B). The core loads them
over an AXI4-Stream, runs up to 16 ADMM iterations and streams the projected
input trajectory to the PWM block. It is one flat block, `mooring_qp`, in IHP
SG13G2 at 115 MHz, with seven SRAM macros and about 31,000 standard cells.
It ships in two revisions, A and B, which differ only in the rounding of MAC
results and one status flag (see Revision B below).

What is seen at the ports and registers is specified in the interface
specification (interface.rst). This document describes the method, the
arithmetic, the memories, the schedule and the physical plan.

Problem
-------

The horizon has N = 16 stages (k = 0..15), 12 states and 4 inputs. Stage k has
the state x_k and, for k = 0..14, the input u_k. The host provides for every
stage k = 0..14 the dynamics A_k and B_k, the feedback gain K_k, and the cached
terms C1_k and C2_k of the method, plus the terminal cost matrix P_f. The state
and input weights Q and R are diagonal and sit in registers, as do the box
bounds, the penalty rho, the tolerances and the iteration limit.

Number format
-------------

Every stored value is a 16-bit two's complement number with 12 fraction bits
(Q3.12), so 0x1000 is 1.0 and the range is -8.0 to 7.99976. The operations
below are exact integer operations on the raw 16-bit codes. They define the
result bit for bit, and the reference model and the RTL both follow them.

============== ============================================================
operation      definition
============== ============================================================
sat16(a)       a clamped to -32768..32767
abs16(a)       the smaller of abs(a) and 32767
mulq(a, b)     floor(a * b / 4096), from the exact 32-bit product
dot(M, v, i)   sum over the columns c of M[i][c] * v[c], exact (40 bits hold it)
mac(h, M, v)   sat16(h + floor(dot(M, v, i) / 4096)) for each row i
clamp(a, l, h) min(max(a, l), h)
============== ============================================================

The floor is an arithmetic shift right by 12 of the two's complement sum,
which is truncation toward minus infinity. In the MAC engine the initial value
h enters the accumulator shifted up by 12 bits, so the accumulator holds
h * 4096 + dot exactly and the result is its bits 27:12 after saturation.
This is the rounding of revision A. Revision B rounds every MAC result to
nearest even instead, and mulq keeps the floor in both revisions.

Method
------

A solve runs one linear-cost pass, then iterations of a backward sweep, a
forward rollout, a vector pass and a residual test.

Linear cost (for every stage):

- r_k = sat16(-mulq(R_j, uref_k) - mulq(rho, sat16(z_k - y_k))), k = 0..14
- q_k = sat16(-mulq(Q_j, xref_k) - mulq(rho, sat16(v_k - g_k))), k = 0..14
- s = sat16(-mulq(rho, sat16(v_15 - g_15))), stored in the slot of q_15
- a copy of xref_15 is written into P.

Here j is the element index within the vector, so every element of a stage
vector has its own weight and bounds.

Backward sweep. First the terminal stage, p_15 = mac(s, -P_f, xref_15). Then
for k = 14 down to 0, with the operand vector [p_k+1, r_k]:

- t = mac(r_k, B_k^T, p_k+1)
- f_k = mac(0, -C1_k, t), the negated feedforward term -d_k, stored in P
- p_k = mac(q_k, [C2_k  -K_k^T], [p_k+1, r_k])

Forward rollout, for k = 0 to 14, with the operand vector [x_k, u_k]:

- u_k = mac(f_k, -K_k, x_k)
- x_k+1 = mac(0, [A_k  B_k], [x_k, u_k])

x_0 is the measured state of the frame. Note that the stored matrices are the
ones that the MAC engine multiplies, so -K_k, -C1_k and -P_f are stored negated
by the host and the engine never negates anything.

Vector pass, for every element of u_k (k = 0..14, bounds U_MIN and U_MAX, weight
R) and of x_k (k = 0..15, bounds X_MIN and X_MAX, weight Q), shown here for u:

- w = sat16(u + y)
- z' = clamp(w, U_MIN_j, U_MAX_j)
- y' = sat16(w - z')
- primal candidate abs16(sat16(u - z')), dual candidate abs16(sat16(z' - z))
- then the linear cost above, from z' and y'.

The same steps give v' and g' for x with the state bounds. z', y', v' and g'
replace z, y, v and g.

Residual test. The primal residual is the largest primal candidate of the pass.
The dual residual is sat16(mulq(rho, largest dual candidate)). The solve has
converged when the primal residual is at most TOL_PRIMAL and the dual residual
at most TOL_DUAL, compared as unsigned numbers. It ends when it has converged
or after ITER_LIMIT iterations, whichever comes first, and the output is z_0 to
z_14.

The backward sweep comes before the first test because a cold start at x_0 = 0
would otherwise pass the test at once on u = z = v = 0, and the references
would never reach d.

Warm and cold start
-------------------

A cold start clears y, g, z and v for every stage. A warm start shifts them one
stage toward k = 0: element k takes the old element k+1, and the last stage
keeps its own value (stage 15 for g and v, stage 14 for y and z). x_0 is then
taken from the staging area that the frame writes. A warm start is run as a
cold one while the warm-valid flag is clear.

x, u and f are recomputed before they are read in every solve, so their
contents before a solve do not matter.

Memories
--------

Every memory is a single-port macro with one cycle of read latency.

========= ========================= ==========================================
macro     size                      contents
========= ========================= ==========================================
M0, M1    512 x 64 each (pair 0)    columns 0-3 and 4-7 of every matrix row
M2, M3    512 x 64 each (pair 1)    columns 8-11 and 12-15 of every matrix row
P         256 x 64                  x, u, f, q, r, staged x_0, copy of xref_15
D         256 x 64                  y, g, z, v
R         256 x 64                  xref, uref
========= ========================= ==========================================

A word holds four elements, element e in bits 16e+15:16e. A 12-element vector
takes three consecutive words.

Stage-indexed vectors in P and D are addressed through a stage offset o, so
that the vector of stage k sits in slot (k + o) mod 16. A warm start adds one
to o and then copies only the last stage. The offset is cleared by rst_n.

========= ================= ================================================
memory    words             layout (slot s)
========= ================= ================================================
P         0..47             x, slot s at 3s..3s+2
P         48..63            u, slot s at 48+s
P         64..79            f, slot s at 64+s
P         80..127           q, slot s at 80+3s..82+3s
P         128..143          r, slot s at 128+s
P         144..146          staged x_0 (written by the frame)
P         147..149          copy of xref_15
D         0..15             y, slot s at s
D         16..63            g, slot s at 16+3s..18+3s
D         64..79            z, slot s at 64+s
D         80..127           v, slot s at 80+3s..82+3s
R         0..47             xref, stage k at 3k..3k+2 (no offset)
R         48..62            uref, stage k at 48+k (no offset)
========= ================= ================================================

Matrix rows are 16 columns wide. Column c of row address a is element c mod 4
of word a in macro M(c / 4). The matrices of stage k (k = 0..14) start at row
address 33k, and the terminal matrix at 495:

======== ====== ============================ =================================
rows     count  contents                     columns used
======== ====== ============================ =================================
33k+0    4      -K_k, row i                  0..11
33k+4    12     [A_k  B_k], row i            0..15
33k+16   4      B_k^T, row i                 0..11
33k+20   12     [C2_k  -K_k^T], row i        0..15
33k+32   1      -C1_k, rows 0..3             row i in M(i), columns 0..3
495      12     -P_f, row i                  0..11
======== ====== ============================ =================================

Columns 12 to 15 of the 12-column rows are ignored, because the lanes that would
multiply them get a zero operand. 507 of the 512 addresses are used.

MAC engine and the loop
-----------------------

The engine has LANES = 8 lanes. Each cycle it takes one 128-bit beat of a pair
(eight elements), and lane i multiplies element i by the operand of its column,
which it selects from the 16-entry broadcast registers. A reduction tree adds
the eight products, and the accumulator adds the two beats of a row to the
initial value. The result is shifted, saturated and written into the broadcast
registers and, four to a word, into P. There is one result path.

The rollout and the backward sweep are recurrences. A result written into the
broadcast registers at the end of cycle c is multiplied in cycle c+1 and
written again at the end of cycle c+2, so the loop is exactly two cycles:

- Cycle A: broadcast register, lane operand select, Booth partial products, the
  lane's compression to carry-save form, a 4:2 level that joins neighbouring
  lanes, the wire to the tree root and the product registers at the root.
- Cycle B: the four carry-save pair sums and the accumulator (9 operands)
  through four compressor levels, the 40-bit carry-select add, shift,
  saturation and the broadcast registers.

Cycle B leaves room for the rounding of revision B. The rounding constant
enters as the low bits of the accumulator's initial value, and the tie test and
LSB clear sit beside the saturation (see Timing budgets for the slack it
needs).

The broadcast registers have two banks, the current stage and the next. In a
forward stage the four -K rows come first, so u_k reaches the B columns of the
first [A B] row through the two-cycle loop without a bubble. The C1 rows of a
backward stage go last, after t has long been written, and each goes through
the full path in its own cycle with the other half's lanes given a zero operand.

============================ =========================================== ==========
pass                         rows x beats                                cycles
============================ =========================================== ==========
forward stage                4 rows of -K, 12 of [A B], 2 beats each     32 (at most 37)
terminal p_15                12 rows of -P_f, 2 beats                    24 plus fill
backward stage               4 of B^T, 12 of [C2 -K^T] at 2 beats, 4 C1  36
vector pass                  63 words, bound by D                        about 255
first linear-cost pass       once a solve                                about 160
iteration                                                                about 1,130 (at most 1,400)
============================ =========================================== ==========

Schedule of a solve
-------------------

A solve begins with a 32-cycle setup step. It makes the warm-start copies in D
(y and z of stage 14, g and v of stage 15, under the new offset), copies the
staged x_0 into x_0 and copies xref_15 into P. R cannot change during a solve,
so xref_15 is copied once here. The first linear-cost pass follows and takes a
word every two cycles (two D accesses a word). On a cold start it writes zeros
into y, g, z and v instead of reading them, so the cold clear costs no cycles.

An iteration then runs the terminal stage, the backward sweep and the rollout.
The vector pass runs one stage behind the rollout. During forward stage k it
processes x_k-1 and u_k-1, a word every four cycles (four D accesses a word),
and its P accesses use the cycles in which the rollout never touches P.
Stages 14 and 15 follow back to back after the rollout, and the residual test
closes the iteration.

========================================================= ==========
step (LANES = 8, measured in RTL simulation)               cycles
========================================================= ==========
setup                                                     32
first linear-cost pass                                    138
terminal stage, with the loads of xref_15 and s           28
backward stage                                            36
gap from the backward sweep to the rollout                7
forward stage                                             32
vector pass tail and residual test after the rollout      41
iteration                                                 1,096
solve of 16 iterations                                    17,710
========================================================= ==========

The planned lane count is kept. At six lanes a 16-column row would take three
beats and a forward stage 48 cycles, over the bound of 37, and ten lanes would
leave half of every second beat unused.

Size
----

The estimate of about 31,000 placed cells came before any synthesis. At eight
lanes the block measures more, as the table shows, because the twelve Booth
multipliers (eight in the MAC lanes, four in the vector lanes) take about 1,400
cells each, the scan flops replace all 5,210 registers, and the routed design
adds 7,429 buffers (the clock tree, hold buffers on the SRAM inputs and the
repair buffers of a 2.9 mm2 die). The lane count is set by the schedule above, so the planned size
is corrected to the measured one: about 38,000 cells synthesized and 48,000
placed and routed. The limit of the specification is 62,000 synthesized
cells, twice the estimate, because synthesis settings alone move the count by
half.

========================================== ========= ==================
count (LANES = 8)                          cells     run
========================================== ========= ==================
estimate before synthesis, as placed       31,000
trial synthesis, buffers aside             37,395    runs/01
synthesized, the size check's count        37,651    runs/08
final database, buffers and clock tree     47,790    runs/08
limit, synthesized                         62,000
========================================== ========= ==================

Units
-----

============================== ==================================================================
module                         job
============================== ==================================================================
mooring_qp                     top: wiring and the macro wrappers, no logic of its own
qp_clock_reset                 reset synchronizers, the AXI4-Lite clock gate, test-mode reset bypass
qp_stream_in                   AXI4-Stream slave: segment parser, writes into M0..M3, R and P
qp_stream_out                  AXI4-Stream master: z_0..z_14 from D, 15 beats
qp_axil_if                     AXI4-Lite slave on axil_clk, the interrupt output
qp_regs                        configuration, control and status registers on clk
qp_sequencer                   schedule of every pass, memory addresses, stage offset, residual test
qp_mac_engine                  broadcast registers, lanes, reduction tree, accumulator, saturation (and in revision B rounding and the saturation flag)
qp_mac_lane                    one lane: operand select and 16x16 Booth multiplier to carry-save form
qp_booth_multiplier            radix-4 Booth partial products compressed to carry-save form
qp_compress_3to2, _4to2        carry-save adder rows of the lanes and the tree
qp_prefix_adder                the carry-propagate adders of cycle B (27 low bits, 13 high bits twice)
qp_vector_unit                 4 lanes: clamps, dual updates, weighting, residual maxima
qp_vector_lane                 one vector lane with its multiplier
qp_matrix_mem                  the four 512x64 wrappers and their read-capture registers
qp_sram_512x64, qp_sram_256x64 wrappers of the SRAM macros
qp_clock_gate, qp_sync         wrappers of sg13g2_slgcp_1 and of the synchronizer flops
============================== ==================================================================

The solver units (qp_sequencer, qp_mac_engine, qp_vector_unit, qp_matrix_mem)
own every port of the seven memories. The interface units reach the memories
only through the signals below, and only while no solve runs, which the busy
rule guarantees. All are on clk.

=================== ====== ============== =====================================================
signal              width  from -> to     meaning
=================== ====== ============== =====================================================
host_write          1      stream_in ->   write one word this cycle
host_target         3      stream_in ->   0..3 = M0..M3, 4 = R, 5 = staged x_0 in P
host_address        9      stream_in ->   row address (M), word 0..62 (R), 0..2 (x_0)
host_data           64     stream_in ->   the word
solve_start         1      regs ->        one-cycle pulse, starts a solve
solve_warm          1      regs ->        with solve_start: warm start (already qualified by warm-valid)
solve_done          1      -> regs        one-cycle pulse at the end of the solve
solve_converged     1      -> regs        with solve_done and held: ended by the residual test
solve_iterations    5      -> regs        with solve_done and held: iterations run, 1..16
residual_primal     16     -> regs        held from the last residual test
residual_dual       16     -> regs        held from the last residual test
perf_iteration      11     -> regs        held: cycles of the longest iteration of the last solve
perf_forward        6      -> regs        held: cycles of the longest forward stage of the last solve
output_read         1      stream_out ->  read z of one stage (only after solve_done, before the next start)
output_stage        4      stream_out ->  stage 0..14 of that read
output_data         64     -> stream_out  the word, two cycles after output_read
output_data_valid   1      -> stream_out  high with output_data
cfg_*                      regs ->        rho, tolerances, iteration limit, Q, R and the bounds
=================== ====== ============== =====================================================

The configuration reaches the solver as plain register outputs of qp_regs:
cfg_rho (16), cfg_tol_primal (16), cfg_tol_dual (16), cfg_iter_limit (5),
cfg_q (12 x 16), cfg_r (4 x 16), cfg_x_min and cfg_x_max (12 x 16 each) and
cfg_u_min and cfg_u_max (4 x 16 each). They are written only while the core is
not busy, so the solver reads them without capture.

Between the interface units:

=================== ====== =================== =================================================
signal              width  from -> to          meaning
=================== ====== =================== =================================================
input_enable        1      regs -> stream_in   the input may take beats (not solving or sending)
frame_active        1      stream_in -> regs   a frame is open, or its first beat is taken now
frame_good          1      stream_in -> regs   pulse: a frame ended with tlast and no error
frame_error         1      stream_in -> regs   pulse: a frame error was found
frame_error_cause   2      stream_in -> regs   with frame_error (see the STATUS register)
covered_matrix      1      stream_in -> regs   with frame_good: a segment wrote rows 0..506
covered_reference   1      stream_in -> regs   with frame_good: a segment wrote R words 0..62
covered_state       1      stream_in -> regs   with frame_good: a segment wrote x_0 words 0..2
output_start        1      regs -> stream_out  pulse: send the trajectory
output_done         1      stream_out -> regs  pulse: the last beat was accepted
=================== ====== =================== =================================================

Clocks, resets and modes
------------------------

========== ====== ============================================ ========== =====================
clock      mode   source                                       period     uncertainty (hold, setup)
========== ====== ============================================ ========== =====================
clk        func   port clk                                     8.695 ns   0.05, 0.261 ns
axil_clk   func   clock gate on clk, enabled by axil_clken     17.39 ns   0.05, 0.522 ns
clk        shift  port clk                                     40 ns      0.05, 1.2 ns
========== ====== ============================================ ========== =====================

The setup uncertainty is 3% of each period. axil_clk has its rising edges on
those of clk, so every path between the two clocks is a timed, synchronous
path, and a path from axil_clk to clk has one clk period (8.695 ns) where it
launches in the first half of the axil_clk period.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The AXI4-Lite interface is outside the core
reset. irq, BVALID and RVALID clear asynchronously on the synchronized
axil_rst_n, so they are 0 for as long as the pin is low. The other flops reset on
a synchronously asserted copy of axil_rst_n (the pin through two axil_clk flops),
and all of them take the core reset only as data, so the outputs change only
at axil_clk edges while axil_rst_n is high. It sees the core reset through three signals: core_reset_n itself,
which stops READY and the requests at the first axil_clk edge after rst_n falls,
core_reset_n sampled at each clk edge, from which the answers are formed, and
a flop that clears with the core reset and is set again at the next axil_clk
edge, so that a core reset between two axil_clk edges is still seen. qp_regs
takes no request while that flop is clear or the copy of axil_rst_n is active,
and its answer flops reset on a copy of rst_n through two clk flops. qp_regs
acts on a request from qp_axil_if only in the clk cycle in which axil_clken is
high, so each request is taken exactly once, and an event from clk to axil_clk
is a level held until the other side has taken it.

There are two modes, each with its own constraints. In func, test_mode and
scan_en are 0. In shift, both are 1, every clock gate is held open through its
test enable so every flop shifts on clk, and test_mode holds both synchronized
resets inactive. The scan chains are eight, stitched by placement after global
placement.

Timing budgets
--------------

The SRAM read path binds the memories. Clock to A_DOUT is 6.4 to 6.6 ns at the
slow corner, 6.9 ns with the 5% derate, against 8.695 - 0.261 = 8.43 ns. The
read data of every macro is therefore captured in a flop placed beside its pins,
with about 1 ns to spare for the wire and the setup time, and a second stage
carries it to its users. The macro inputs need 0.85 to 1.05 ns of hold at the
slow corner and 0.34 to 0.41 ns at the fast one, so the roughly 600 input pins
get hold buffers from the flow.

The loop is split as above so that cycle B holds 9 operands instead of 17. At
the slow corner a 4:2 level costs about 0.6 ns, the 40-bit carry-propagate adder
about 2.5 ns and the saturation mux and broadcast write about 1 ns after four
levels. The first plan kept 0.4 ns of cycle B for the rounding change of
revision B. That reserve is retired: the change was measured to need 0.054 ns
(runs/09, runs/11), and revision B wins it back inside its own ECO (see
Revision B below), so revision B's sign-off slack is the measure of cycle B.

The 40-bit add is split at bit 27. A prefix adder sums bits 26:0, and two more
sum bits 39:27 for a carry in of 0 and of 1. The saturation test needs to know
whether bits 39:27 of the sum are all equal. That is decided for each carry in
straight from the operands' propagate bits, without a carry chain, so the
carry out of bit 26 only selects the upper sum and the saturation selects. The
split gains about 0.3 ns on cycle B at the slow corner after the clock tree
(trial in runs/03) and gives the same sums as the single adder.

Every output port comes straight from a flop, and every input reaches its first
flop through a few gates at most. An input with 3.9 ns of outside delay leaves
8.695 - 3.9 - 0.261 = 4.5 ns, less the input buffer, for the wire to its first
flop. A stream output with 3.5 ns leaves 4.9 ns from clock to the pin. The
AXI4-Lite ports have 17.39 - 9.6 - 0.522 = 7.3 ns on their own clock.

Floorplan
---------

The die is a rectangle 1.25 times as wide as it is high, sized so that the
standard cells (scan included) and the macros fill 54% of the core at the first
floorplan. Synthesis with scan gives 0.628 mm2 of cells and the macros take
0.880 mm2, so the core is 1.508 / 0.54 = 2.80 mm2, 1872.00 x 1493.10 um, in a
die of 1902.72 x 1523.34 um (2.90 mm2). The margins are whole sites and rows.

::

   north (no pins)
   +--------+----------------+---------------------------------------------+
   | keep-  | R (R0)         |  R band: stream-in parser, R capture flops   |
   | out    +----------------+                                             |
   +------------------------+   g   +------------------------+             |
   | M0 (R0, pins down)     |       | M1 (R0, pins down)     |   east      |
   +------------------------+       +------------------------+   strip     |
   s_axis -> MAC band: capture flops, lanes, broadcast registers, tree root  |
   +------------------------+       +------------------------+             |
   | M2 (MX, pins up)       |       | M3 (MX, pins up)       |             |
   +------------------------+       +------------------------+             |
     vector band: sequencer, registers, P and D capture, vector lanes  -> m_axis
   +------------------------+       +------------------------+             |
   | P (MX, pins up)        |       | D (MX, pins up)        |             |
   +------------------------+       +------------------------+             |
     south band: AXI4-Lite interface, clock gate, reset synchronizers        |
   +-----------------------------------------------------------------------+
   south: s_axil_*, irq, clk, rst_n, axil_clken, axil_rst_n, test_mode, scan_*

The 160 x 160 um keep-out at the northwest corner is a placement and routing
blockage on every layer, and the power grid leaves it empty. Only R, 784.48 um
wide, sits beside it. The matrix macros face the MAC band from both sides, M0
over M2 and M1 over M3, so a lane's elements from either pair come from pins at
the same x. Every macro has a 40 um halo.

Every SRAM input has an antenna diode (sg13g2_antennanp) of its own in the
first rows outside the halo, in line with its pin, and so does every
standard-cell input that an SRAM output drives, beside the cell
(flow/macro_diodes.tcl). The SRAM views give check_antennas the wire up to a
pin but not the SRAM's own wire behind it, which takes up to 35% of the kit's
cumulative antenna ratio on an address input (ANTENNAMAXAREACAR up to 70.2
against 200). The diodes go in before the first global route, fixed on their
sites, and each route repair stage adds one for a new cell on an SRAM output
or for a pin whose diode a repair left on another net. The final stage of
each revision stops if a pin has no diode of its own within 40 um beyond the
halo (40 um of a cell's pin). make antenna-strict runs the kit's antenna deck
on the GDS with a driver or diode counted only from the metal layer that
joins it to the gate, which the kit's own deck does not do, with the metal
and gates inside the SRAMs. A diode's pin is one load in the kit's Liberty,
so a clock leaf that drives an SRAM's clock pin among eight sinks would be
one over the fanout limit of 8 with the pin's diode: the stage after the
port skew repair (16_leaf_fanout) moves a spare flop off such a leaf to the
nearest ungated leaf with room within 150 um, and stops if the leaf has
none.

The SRAMs block Metal2 and Metal4 over their whole area, so every net that
crosses a macro row west of the east strip runs through the gap g between the
two macros of the row. About 500 nets cross each matrix row, nearly 300 of them
from the west half, and the congestion map at global route showed that they
need about 160 um of Metal2 and Metal4. With g = 160 um the two matrix macros
and g take 1729 um, and a strip of about 140 um stays free for cells along the
east edge. The four macro rows and their halos take 900 um of the core height,
and the remaining 590 um is shared among the bands as 15% (R band), 40% (MAC
band), 30% (vector band) and 15% (south band).

During global placement the R band is blocked apart from a 35 um strip along
R's pins, and so is the area east of R above the M1 row. Without that, the
placer pushed the MAC reduction tree and its product registers across the M0
and M1 row into that empty band, and every lane's product then ran round the
row through g. The blockage is removed before legalization, so repair buffers
and fill can use the band.

Stream-in pins sit on the west edge at the MAC band and stream-out pins on the
east edge at the vector band. The AXI4-Lite port, irq, clocks, resets and scan
ports are on the south edge, and no pin is on the north edge. Pins use Metal2
on the horizontal edges and Metal3 on the vertical ones.

The power grid has Metal1 rails, Metal5 straps over the whole core, denser
Metal5 straps over each SRAM to cross its Metal4 supply pins (VDD!, VDDARRAY!
and VSS!), and TopMetal1 straps that carry the block's supply pins. Signals
route on Metal2 to Metal5, with Metal1 for pin access. TopMetal2 is left to the
chip top.

The clock enters at the south edge. A trunk buffer drives one tap buffer in g
for each cell band, and each band gets its own tree, so no clock branch crosses
a macro row. The band taps are balanced with buffer chains ahead of them. Every
leaf drives at most eight sinks. Registers on port paths must stay within
0.5 ns of their mean clock arrival, so after the last repair a leaf whose port
registers come more than 0.3 ns before that mean gets two size-2 clock buffers
ahead of them (flow/port_skew.tcl), and hold is repaired once more with a
0.1 ns margin.

The register clock arrival of revision A's final database in functional mode,
from make clock-report on the flow's extraction (runs/16), is:

========= ======== ========= ================= =================
band      clock    registers slow: min, max,   fast: min, max,
                             mean (ns)         mean (ns)
========= ======== ========= ================= =================
south     clk      1,001     1.575 2.362 2.097 0.643 0.936 0.845
south     axil_clk 96        1.436 1.963 1.795 0.606 0.824 0.756
vector    clk      1,912     1.240 2.168 1.853 0.518 0.874 0.762
MAC       clk      2,159     1.405 2.140 1.867 0.576 0.866 0.759
R         clk      170       1.228 1.804 1.630 0.521 0.754 0.683
block     clk      5,242     1.228 2.362 1.898 0.518 0.936 0.774
block     axil_clk 96        1.436 1.963 1.795 0.606 0.824 0.756
SRAM pins clk      7         1.273 1.642 1.484 0.535 0.667 0.610
========= ======== ========= ================= =================

The minimum is the earliest arrival and the maximum the latest. The block's
mean is the reference from which every port budget counts. The R band arrives
about 0.25 ns ahead of the others, and the SRAM clock pins about 0.4 ns ahead
of the registers. The registers include the 128 spare flops.

Spare cells
-----------

From release 1.1 the base carries spare cells, so that a fault found after
the base layers are made can be fixed in metal alone. Nothing else of the
design changed for them. A spare group holds these cells:

================================ ================== =====
function                         cell               count
================================ ================== =====
scan flop with reset             sg13g2_sdfrbpq_1   1
2:1 mux                          sg13g2_mux2_1      1
XOR                              sg13g2_xor2_1      1
NAND2, NOR2                      sg13g2_nand2_1,    2 each
                                 sg13g2_nor2_1
inverter                         sg13g2_inv_1       2
AOI21, OAI21                     sg13g2_a21oi_1,    1 each
                                 sg13g2_o21ai_1
buffer, size 4                   sg13g2_buf_4       1
buffer, size 2                   sg13g2_buf_2       2
tie-low                          sg13g2_tielo       4
tie-high                         sg13g2_tiehi       1
================================ ================== =====

That is 19 cells and 223 um2 a group. One group carries a fix of about six
two-input gates and a register, for example a new qualified event with its
flop, a changed select or a compare bit. The two size-2 buffers let the fix
tap two nets that are already at the fanout limit of 8: each takes some of the
net's loads over, so that the new load fits. In revision B, 21 of the taps were
on such nets (Design review, M5). The size-4 buffer drives a new wire of more
than about 300 um. A larger fix takes cells from two neighbouring groups.

Grid
^^^^

Every standard cell must have a whole group within 100 um (Manhattan) in the
MAC and vector bands, where the sequencer, the registers and the lanes'
control sit, and within 150 um in the R and south bands, in g and in the east
strip. We measure the reach from a cell's centre to the farthest corner of the
box spanned by the group's cell centres. The group's cells stand in three rows
of at most 21.5 um, so that corner lies at most 16.2 um from the group's centre,
and snapping the group onto the rows moves its centre by up to 2 um. A group
centre therefore has to lie within r = reach - 18.2 um of every point of its
region.

The regions are the four bands, each the whole core width between the macro
halos, the area east of R above the R band, and g and the east strip beside
each macro row. A region of length L and height h gets k rows of groups along
its length, the outer rows a um inside its long edges and the rows staggered
by half a pitch. A row covers the edge beside it when the pitch
p <= 2 (r - a), and two neighbouring rows s apart cover the strip between them
when p <= 4 r - 2 s. Both bounds are met with the widest pitch at
a = (h - r (k - 1)) / (k + 1). The rows alternately hold n + 1 groups, with the
ends on the region's ends, and n groups midway, where n = ceil(L / p), and the
row count with the fewest groups is taken. The placement stage computes the
grid from the macro rows it finds in the database and writes this table
(runs/15):

========================= ====== ====== ===== ==== ====== ====== ======
region                    L (um) h (um) reach rows a (um) p (um) groups
========================= ====== ====== ===== ==== ====== ====== ======
south band                1872.0 88.5   150   1    44.3   170.2  11
vector band               1872.0 175.4  100   3    3.0    156.0  38
MAC band                  1872.0 239.0  100   3    18.9   124.8  47
R band                    1872.0 87.8   150   1    43.9   170.2  11
east of R                 902.6  161.0  150   1    80.5   100.3  9
g, P and D row            198.8  80.2   150   1    40.1   99.4   2
east strip, P and D row   198.8  102.9  150   1    51.4   99.4   2
g, M2 and M3 row          271.3  80.2   150   1    40.1   135.7  2
east strip, M2 and M3 row 271.3  102.9  150   1    51.4   135.7  2
g, M0 and M1 row          271.3  80.2   150   1    40.1   135.7  2
east strip, M0 and M1 row 271.3  102.9  150   1    51.4   135.7  2
total                                                            128
========================= ====== ====== ===== ==== ====== ====== ======

The band heights here are the free heights between the halos, a little less
than the floorplan's shares above. The 128 groups hold 2,432 cells and
28,570 um2, about 1.0% of the core. The plan's first estimate of 80 to 100
groups took the group as a point. The group's own extent and the snapping
take 18 um off each reach, and each region is covered on its own, which gives
the larger count.

Ties, names and flops
^^^^^^^^^^^^^^^^^^^^^

Instances are named spare_<band>_<group>_<function>, with band one of south,
vector, mac, r, g and east, and group a two-digit number within the band (for
example spare_mac_07_nand2_0). Every gate input and the flop's D go to one of
the group's four tie-low cells, seven loads at most to one, and the flop's
RESET_B to the group's tie-high cell. Gate outputs are left open. The gates and
ties are dont_touch, so that no repair step removes or sizes them.

The spare flop is a full scan flop from the start. SCE is on scan_en, SCD and
Q are in the nearest scan chain, and CLK is on an ungated leaf of clk with at
most eight sinks. It is not dont_touch, because the tree builder stops on a
dont_touch sink. A metal-only fix that uses the flop reconnects only D, RESET_B
and Q, so the clock tree and the chains stay as they are, and the scan flush
shifts through every spare flop of the base today. With RESET_B tied high, no
chain ends on a spare flop, because every chain ends on a flop with a reset.

The placement stage makes the spares after global placement. The flops come
first, so that the chains are stitched with them, and the gates and ties
follow after the tie cells are shared out, so that the sharing never sees
them. Each group is put on the rows at the legal origin nearest its grid point
and held FIRM, and the legalizer places the other cells around it. Legalizing
the spares with the rest scattered the groups by up to 125 um (runs/15). The
tree builder hung one isolated spare flop in the east strip on a branch net,
so the clock tree stage moves such a flop to the nearest ungated leaf with room
within 100 um, or onto a new leaf beside it. Because the spares come after the
floorplan has sized the core from the synthesized cells, the outline, the
starting utilization of 54% and the die area do not change.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A metal-only change keeps every cell where it is, fill included, and the
clock tree, the pins, the pin order, the outline and the power grid. It takes
spare inputs off their ties, connects them and the spare outputs to the nets
of the fix, and routes the touched nets again, on as few metal layers as it
can. Its sign-off configuration is the base's with a frozen table like this
one, where start is the signed-off database of the base. The table's `layers`
names the layers that must stay unchanged, so it lists the layers above the
change's own (here a change on Metal1 to Metal3):

::

   [frozen]
   start = "build/eco/flow/final.odb"
   keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
   layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   reason = "a metal-only change on the spare cells of the base"

Revision B1 below is such a change, and its sign-off runs this table.

A fix through a spare gate d um away adds a wire out to the spare and back,
2d um driven by a size-1 gate, and a load of d um of wire and one input on the
tapped net. At the slow corner, with the 5% derate, that costs the path
0.391 ns at 100 um and 0.545 ns at 150 um (make slack-share). At 100 um
that is 0.105 ns on the tapped net, 0.280 ns in the spare gate and 0.006 ns of
wire delay. A path needs that much setup slack before a metal-only fix can go
on it. The share of register endpoints (flop D pins and SRAM inputs) that have
it, on revision A's final database (runs/16):

================ ========= =========== ============= =============
unit             endpoints worst slack >= 0.391 ns   >= 0.545 ns
================ ========= =========== ============= =============
u_mac_engine     1,023     0.157 ns    94.7%         83.2%
u_vector_unit    1,575     0.170 ns    92.9%         87.6%
u_regs           38        0.316 ns    81.6%         57.9%
u_sequencer      252       2.114 ns    100%          100%
u_matrix_mem     340       1.247 ns    100%          100%
u_stream_in      94        1.686 ns    100%          100%
u_stream_out     145       2.798 ns    100%          100%
u_axil_if        50        1.388 ns    100%          100%
u_clock_reset    6         7.651 ns    100%          100%
top-level names  1,683     0.106 ns    99.6%         98.6%
SRAM inputs      529       3.967 ns    100%          100%
block            5,735     0.106 ns    96.9%         92.9%
================ ========= =========== ============= =============

The unit is the first part of the instance name. Synthesis names some
registers after nets of the top level (cfg_*, host_*), so those stand in
their own row. The figures are the flow's extraction of the final database.

The paths that lack it are cycle B of the loop, the vector lanes' adds and
some register reads. In release 1.0 cycle B and the vector lanes signed off
with less than 0.05 ns, and in release 1.1 they keep 0.16 to 0.17 ns in the
flow, still well under the 0.391 ns a fix 100 um away needs. A change there
cannot be made in metal alone, and the base holds no margin for one: it needs
a base-layer ECO like revision B's (Design review, M1).

Power
-----

The sign-off command reads the block's power on the workload run of the
testbench: ten updates, about 42 iterations in all, 61,431 clocks at 8.696 ns
(534.2 us), at the typical corner, on the extracted parasitics of the final
layout. Release 1.2's revision A reads 39.01 mW, and revisions B and B1 read
38.97 and 38.94 mW (runs/19). The figures below break down revision A's, from
the command's own per-instance file and activity, with ``make power-report``
(runs/20).

================ ======== =====
kind             mW       share
================ ======== =====
macros           14.897   38 %
clock network     9.044   23 %
sequential        8.434   22 %
combinational     6.631   17 %
total            39.006
================ ======== =====

Leakage is 0.012 mW of the total. The clock group holds the clock buffers and
the gates, and the flops' own clock pins are in the sequential group. By our
estimate from the Liberty clock-pin energies, those pins draw 5.46 of its
8.43 mW: 2.96 mW in the 673 flops on ungated leaves (the 128 spare flops
among them) and 2.49 mW in the 4,665 gated flops.

================================ ====== ======
cell kind                        cells  mW
================================ ====== ======
macros                                7 14.897
flops and spare flops              5338  8.434
clock buffers above the gates       331  5.715
clock gates                         902  2.195
clock buffers below the gates       901  1.020
logic                             32242  3.782
placement repair buffers           5586  2.181
route repair buffers                611  0.493
hold delay cells                    844  0.119
other buffers (axil_clk, slew)       60  0.170
================================ ====== ======

Synthesis is flat, so most logic cells have no unit in their names. A cell
without one is walked forward through logic to the register, clock-gate
enable, macro and port pins it reaches, and its power is shared equally among
the units of those pins. Flops that carry a top-level net's name take the
unit whose port drives that net.

============= ======= =====
unit          mW      share
============= ======= =====
matrix memory  14.111  36 %
MAC engine      7.193  18 %
vector unit     2.175   6 %
sequencer       1.836   5 %
P, D, R         2.837   7 %
other units     1.167   3 %
spares          0.645   2 %
clock network   9.044  23 %
============= ======= =====

Macro accesses
^^^^^^^^^^^^^^

A monitor bound beside the testbench counts every macro's pin state at each
clock of the workload (``make power-sim``). In release 1.2, M0 to M3 are each
read 21,924 times and written 3,108 times. Of the reads, 8,064 return a word
that no lane uses, 192 an iteration: M3 on the second beat of the K, B' and
Pf' rows, which have 12 columns, and on each C1 beat the macro of the pair
that does not hold the row. The macros' A_CLK energies (68.9 pJ a read of a
512x64 macro and 49.6 pJ of a 256x64 one, 80.0 and 63.4 pJ a write, 0.35 and
0.31 pJ a clock with A_REN high and the macro idle) give their clock-pin power
from these counts.

The sign-off command's analysis evaluates the 'when' conditions of those
energies with each pin's duty taken as independent of the others. In release
1.2 A_REN is the inverse of A_WEN, so it counts some clocks as reads with a
write (which never occur) and too few as reads. Counted, the macros' clock
pins draw 16.35 mW over the window, against 14.42 mW by the command's rule,
so the physical total is about 40.9 mW. The rule errs the other way once
A_REN follows the enable (below), and a figure that the command reads for the
macros must be read beside the counted one.

Clock gates
^^^^^^^^^^^

The 902 gates drive groups of at most eight registers within 80 um. Their
enable duty on the workload is low: 615 gates are on less than a tenth of the
time, and only two (the matrix memory's address register) more than 0.9. A
gate's clock pin toggles at every edge, so the 615 gates and their buffers
draw 1.35 mW, more than their 3,282 flops (1.14 mW). 97 gates drive a single
register and 129 drive two. The copies stay, because a gate on a die-wide
subtree skews its registers by over a nanosecond (Design review, P3).

Measures of the next base
^^^^^^^^^^^^^^^^^^^^^^^^^

Each saving was estimated on release 1.2 before the measure was made, over the
same window. Memory accesses come from the monitor's counts on both RTLs
(``make power-macro-estimate``). The flow's measures were applied by its own
rules to release 1.2's routed database and read at the typical corner with the
sign-off run's activity and parasitics (``make power-whatif``, which reads
38.86 mW there against the command's 39.01 mW).

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 8

   * - measure
     - counted mW
     - command's rule mW
     - made
   * - macros read only for a used word, A_REN follows the enable
     - -1.202
     - -7.750
     - yes
   * - tree leaves as buf_2 where the sinks' slew allows (88 of 221)
     - -0.213
     -
     - yes
   * - power recovery sizing at 0.545 ns, cycle B and the vector lanes left out (857 cells)
     - -0.144
     -
     - yes
   * - hold cells on scan paths (226 cells), at most
     - -0.031
     -
     - no
   * - stream-in handshake beside its ports
     - under 0.001
     -
     - yes

The memory enables save 1.04 mW of unused reads and 0.16 mW of idle clocks
with A_REN high. By the command's rule they save 7.75 mW, because a read then
needs three pins high whose duties the rule multiplies: A_REN's duty falls
from 0.80 to 0.35 on M0, and the rule counts about a third of the reads. The
sizing on release 1.2's routed database left 4,774 flop D pins with 0.545 ns
or more, against 4,779 before.

The stream-in handshake is placed for its path, not for power. In release 1.2
the tready flop sat 350 um from its ports, and the path from s_axis_tvalid
was the block's worst (+0.13 ns at sign-off) after four route repair passes of
26, 18, 15 and 9 minutes (runs/19).

Hold cells on scan paths are left as they are. At 0.031 mW for all of them
they are under the error of these estimates.

The measurement shows two more sources that this base does not change. The
545 flops on ungated leaves, spares aside, draw about 2.4 mW at their clock
pins. The largest groups are the sequencer's word pipeline (68), the stream-in
write data (64) and the MAC engine's row-control delay (54). The stream-in
write data is loaded on every clock and used only on a payload beat; an
enable would gate it and save about 0.2 mW. The row-control delay carries zero
selects between rows, which hold the multipliers' operands at zero, so it
must keep running. The 3,997 placement repair buffers draw 2.0 mW, 1.42 mW of
it in the MAC engine's cones, and have not been traced to their nets.

Trial of the measures
^^^^^^^^^^^^^^^^^^^^^

The measures were taken through the flow of revision A to its final
database (runs/21). The sign-off command's power group reads 30.82 mW on it,
against 39.01 mW on release 1.2's final database: 7.75 mW less in the macros,
which is the command's rule, 0.32 mW less in the clock network and 0.44 mW
less in the flops and logic, of which the repair cells take back 0.32 mW.
With the macros counted from their accesses the trial draws 39.30 mW against
40.93 mW, a saving of 1.63 mW, or 4.0%. Its timing group passes with setup
+0.133 ns and hold +0.044 ns. Revisions B and B1 drew 0.04 and 0.07 mW less
than revision A in release 1.2, and are expected about as far below the
trial's figure.

What remains is mostly what the workload needs. The matrix macros' used
reads and the frame writes are 13.2 mW counted, P, D and R 3.0 mW. The clock
buffers above the gates and the gates themselves are about 7.7 mW, set by the
number of leaves that the fanout limit of eight and the gate copies require.
The flops' clock pins are about 5.5 mW, 2.4 mW of it in ungated flops. A
further step would gate the stream-in write data and the sequencer's word
pipeline, and merge the gate copies that drive one or two registers where
the skew allows, each some tenths of a milliwatt.

The power recovery sizing at the clock tree keeps its 0.545 ns on the
placement estimate only. Detailed routing then took up to 1 ns from the
register read mux, whose last gates have no larger size, and the route
repair buffered 74 weak drivers on failing paths to win it back. The sizing
belongs on the extracted parasitics of a route repair pass.

Closure of the next base
^^^^^^^^^^^^^^^^^^^^^^^^

The power goal is split where each figure is sound. The sign-off command's
power without the macros (``power_mw - macro_power_mw``, the locked goal
logic_power_mw) is at most 23.9 mW on each revision. The command reads it
from the simulated activity of every pin. The macros are bounded at 15.7 mW
for each revision by our own count (``make macro-count``, run in ``make
signoff``): every clock of the workload bills each SRAM's A_CLK energy by the
Liberty row that the sampled A_MEN, A_WEN and A_REN select, idle rows
included, and the other pins' energy and leakage are the command's
per-instance figure less its own clock-pin rule. The block's power is the sum
of the two, and the command's total is given beside it. A_REN is high only on
a read, because a write with A_REN high costs 91.4 pJ instead of 80.0 pJ in a
512x64 macro (72.6 and 63.4 pJ in a 256x64 one). On the trial's power run the
count reads 15.62 mW, 15.15 mW of it clock pins, against the command's
7.15 mW.

The power recovery sizing now runs in the first route repair pass, on that
pass's extraction, and keeps 0.545 ns at the slow corner. Cycle B, the vector
lanes and revision B1's read-out cones (read_data[2], irq_request and
IRQ_ENABLE bits 0 and 1) are left out. Every functional repair pass holds
those four endpoints at their needs (0.595 ns at read_data[2], 0.545 ns at
the others) by raising the setup uncertainty of their clock pins by the
need while it repairs. In the closure's first pass the sizing took 638 of
788 cells down, 101 of them restored for slew or capacitance.

Two more registers load only with a used word. The stream-in write data (64
flops) loads on a payload beat, and each stage of the sequencer's word
pipeline (66 flops) loads its fields with the previous stage's valid bit.
Both estimates come from the trial's power run, where an ungated flop's clock
pin draws at least 3.66 uW and a clock gate 2.42 uW.

============================ ===== ====== ========= =========
enable                       flops duty   estimate  measured
============================ ===== ====== ========= =========
stream-in write data            64 0.209  0.166 mW  0.176 mW
sequencer word pipeline         66 0.053  0.207 mW  0.220 mW
============================ ===== ====== ========= =========

The MAC engine's row-control delay keeps running, because it carries the
zero selects that hold the multipliers' operands at zero between rows.

Revision A of the new base (runs/22) passes every group of the sign-off
command: setup +0.1316 ns, hold +0.0433 ns, 30.07 mW, of which 22.93 mW
without the macros. The route repair passes routed 1,300, 147 and 16 nets
again and the fourth had nothing to route, in 31, 26, 18 and 4 minutes,
where release 1.2's four passes took 26, 18, 15 and 9 minutes. The flow took
2 h 36 min from synthesis to GDS at seven threads.

Revision B: rounding and the saturation flag
--------------------------------------------

Revision A is the base design described above. Its RTL is frozen, and the
flow rebuilds its database from that RTL. Revision B is one functional ECO on
revision A's final database. It changes exactly two things: MAC results are
rounded to nearest even instead of truncated, and STATUS bit 15 becomes a
sticky saturation flag. Both revisions ship.

Truncation moves every MAC result toward minus infinity by half an LSB on
average, and over a long horizon that bias shows up as slow drift. Rounding to
nearest even has no such bias.

Rounding
^^^^^^^^

Every MAC row result is rounded, in every pass (the rows of -K, [A B], B^T,
[C2 -K^T], -C1 and -P_f). The engine does it with three small changes at the
end of the loop:

- On a row's first beat the accumulator's initial value gains the constant
  0x800, half a result LSB, in its low 12 bits. The Booth offsets have zero low
  12 bits, so the constant only sets bit 11. A two-beat row carries its sum in
  the accumulator, so the constant enters exactly once a row.
- The 40-bit sum at the row's last beat (total) is then S + 0x800, where
  S = h * 4096 + dot is the exact row sum. The result is still bits 27:12 of
  total, which is S / 4096 rounded half up. A tie is total[11:0] = 0, which
  means that the bits dropped from S were exactly one half. On a tie the result
  LSB is cleared, so the result is the even neighbour.
- The range test of the saturation sees total, so saturation applies after
  rounding. When bits 39:27 of total are not all equal the result is 0x7FFF
  (total positive) or 0x8000 (total negative). Otherwise it is
  {total[27:13], total[12] & !tie}.

The tie is decided from the adder's carry-save inputs (a = level4_sum,
b = level4_carry) with no carry chain. The low 12 bits of a + b are zero
exactly when (a ^ b)[11:0] equals {(a | b)[10:0], 1'b0}, the same kind of
identity that the range test uses on bits 39:27. A zero test on the adder's
output would put result bit 0 0.2 to 0.4 ns behind the saturation select,
which is already the critical path of cycle B (Design review, E1).

For the reference model, revision B changes only the definition of mac:

============== ============================================================
operation      definition in revision B
============== ============================================================
rne(S)         S / 4096 rounded to the nearest integer, a tie to the even one
mac(h, M, v)   sat16(rne(h * 4096 + dot(M, v, i))) for each row i
============== ============================================================

mulq, sat16 and the other operations keep their definitions, so the vector
unit's arithmetic is unchanged and still truncates. Some examples, with S / 4096
in result LSBs:

========== ========== ========== ==========================================
S / 4096   rev. A     rev. B     note
========== ========== ========== ==========================================
+0.5       0          0          tie, down to even
+0.75      0          1
+1.5       1          2          tie, up to even
+2.5       2          2          tie, down to even
-0.5       -1         0          tie, up to even
-1.25      -2         -1
-1.5       -2         -2         tie, down to even
-2.5       -3         -2         tie, up to even
+32766.5   32766      32766      tie one LSB under the positive limit
+32767.5   0x7FFF     0x7FFF     saturated in both revisions
-32768.5   0x8000     0x8000     saturated in revision A only
========== ========== ========== ==========================================

Note the last row. In revision B, -32768.5 rounds to -32768, which fits, so it
is not a saturation and does not set the flag. +32767.5 rounds to 32768 and
saturates.

The new logic in cycle B is the tie detector and one gate on result bit 0.
Revision A's final database keeps +0.069 ns on cycle B in the flow's timing
(runs/08), against the 0.4 ns planned for this change. The ECO may not touch
the reduction tree or add a cycle, so revision B is tried on revision A's
routed database before revision A's netlist is frozen. In that trial
(runs/09) revision B took 0.054 ns of cycle B, once every new load on
revision A's nets went through a size-1 buffer beside the net's driver. The
flow's timing keeps 0.069 ns there, but sign-off's extraction keeps only
0.041 ns (runs/10), so at sign-off the reserve falls short of the change
(runs/11). The ECO wins the difference back inside revision B: it sizes up
gates of revision A on the worst cycle B paths where the larger cell fits at
the same origin (runs/12), and revision B signs off with +0.011 ns
(runs/13). With that, the 0.4 ns reserve of the first plan is retired, and
revision A keeps whatever its closure leaves on cycle B.

Saturation flag
^^^^^^^^^^^^^^^

Revision A reserves STATUS bit 15, which reads 0. In revision B it is sat, a
read-only flag that records any saturation during a solve. Its clear, reset
and read timing at the registers are specified in the interface specification
(Registers, Saturation flag).

Each event counts only with the enable that commits its result, because the
saturation selects also fire on values that are never results. The MAC's
selects fire on the first beat of a two-beat row and in idle cycles. The words
of the first linear-cost pass are not projected, so their lanes sum a stale
operand and drop it, together with its residual candidates (Design review,
E3). The flag is set at the clk edge that ends a cycle with any of these
events (the vector pass is shown for u, and x is the same):

============ ================================================== ===========================================
unit         event                                              counted with
============ ================================================== ===========================================
MAC engine   a row result saturates (either select)             the row's last beat (b_valid & b_control.last)
vector lane  w = sat16(u + y) saturates                         the word strobe of a projected word (word & project)
vector lane  y' = sat16(w - z'), sat16(u - z') or               stage 2 of a projected word (stage2 & stage1_project)
             sat16(z' - z) saturates
vector lane  the penalty operand sat16(z_k - y_k) of the        stage 3 of every word (stage3)
             linear cost saturates
vector lane  the linear cost r, q or s saturates to 16 bits     the cost load of every word (load_cost)
============ ================================================== ===========================================

The linear cost is a 22-bit sum of the two mulq terms before its sat16. The
box projection is a clamp to the bounds, not a saturation, and abs16, mulq and
the sat16 of the dual residual's scaling by rho are not sources either.

The flag is one new scan flop in the MAC band beside the saturation selects.
Each vector lane qualifies and ORs its own events in two AOI levels beside its
selects, and each lane's event and each linear cost event reaches the flag
from a size-8 buffer, eight wires through the gap g. A single OR tree in the
vector band with one wire to the flag missed the flop's setup by almost 2 ns,
because the selects arrive late and lie up to 1.7 mm away. It is cleared by
solve_start and by rst_n. The clear
would win over a set in the same cycle, but the two never meet, because events
come only from a running solve and a start is refused while busy.

Limits of the ECO
^^^^^^^^^^^^^^^^^

Revision B is made by a script on a copy of revision A's final database, which
stays as it is. Its RTL, model and testbench changes are patches applied to a
copy of the repository's sources. The limits are these:

================================================================ ==========================================
item                                                             limit
================================================================ ==========================================
cells added, removed, resized or moved between the two databases at most 300
SRAM placement                                                   frozen
clock tree                                                       frozen
clock of the new flop                                            an existing ungated clock leaf, which stays within the fanout limit of 8
scan of the new flop                                             an existing scan chain
new gates                                                        on existing nets of revision A's database
equivalence reference                                            the synthesized revision B netlist
================================================================ ==========================================

The script adds only the new gates: the tie detector, the LSB gate, the event
qualifiers and their OR, the flop, its bit in the STATUS read mux, and buffers
on the long wires from the vector band. It also sizes up gates of revision A on
the worst cycle B paths, where the larger cell fits at the same origin, to win
back the slack that the new taps cost. By the plan's estimate that is about 60
to 100 cells. They go into free sites beside their connections, with every
other cell locked. Copying the fan-in cones of the changed registers from the
synthesized revision B netlist would instead copy the whole cone of result bit
0 and of the flag, 1,500 to 2,000 cells, and lose the placement of cycle B
(Design review, E2). That netlist is therefore used only as the reference of
revision B's equivalence check. The cells are counted by the project's own
script (make eco-count), and revision B has its own sign-off configuration with
the same limits and a table of the frozen items.

Revision A's clock tree keeps an ungated leaf with spare sinks within about
50 um of the saturation logic for the new flop (runs/08 records the leaf). The
flop joins one of the eight scan chains, which becomes one flop longer.

Cycle counts and traces
^^^^^^^^^^^^^^^^^^^^^^^

Revision B keeps every per-pass and per-iteration cycle count of revision A,
so only its values differ. One LSB of rounding can still move a residual
across a nonzero tolerance and add or remove an iteration, which moves the
output, done and irq by a whole iteration (Design review, E4). Traces are
therefore held to this rule:

- In runs at tolerance 0 that go to ITER_LIMIT, revision B's valid and ready
  timing equals revision A's trace.
- Every run of revision B compares its output stream, cycle for cycle, with
  revision B's own trace, frozen from the first revision B RTL that passed.

The reference model has a rounding mode for revision B, and every bench run of
revision B checks its values against it.

Revision B1: the saturation interrupt, in metal only
----------------------------------------------------

Revision B's saturation flag must be polled. Revision B1 lets it raise the
interrupt: IRQ_ENABLE bit 2 (sat) enables a request while STATUS.done and
STATUS.sat are 1 and no solve or its output is running (interface, Saturation
interrupt). Everything else, the output stream and every cycle count included,
is revision B's. Revision B1 is made as a change after revision B's base
layers are fixed would be made: on revision B's final database, with the spare
cells of the base, in metal only. Revisions A and B ship unchanged beside it.

Cells
^^^^^

The change uses eleven spares of four groups, which the choice of flow/b1_choose.tcl
takes by the read-out below (make b1-choose), with the read select pinned to
spare_south_05 (flow/settings/b1.tcl). spare_g_00 lies in the channel between
u_mem_p and u_mem_d, and its taps on the register unit's nets reach 56 to
125 um;
spare_south_04 holds the interrupt gates beside the interrupt request flop,
spare_south_06 lies beside the STATUS read gate, where revision B's read buffer
of the saturation flag ends, and spare_south_05's MUX2 lies east of the
AXI4-Lite read decode.

=========================== ======================================================================
spare                       use
=========================== ======================================================================
spare_g_00_flop             IRQ_ENABLE.sat; D from the mux, RESET_B on the reset net of IRQ_ENABLE
                            bits 0 and 1; CLK, SCE and SCD as before, Q in its chain with three
                            new loads
spare_g_00_mux2             holds the bit while the write select of bits 0 and 1 is high, else
                            loads write data bit 2
spare_south_04_nand2_0      !(sat enable & done)
spare_south_06_buf2_0       the saturation flag, from the read buffer's net to the register unit
spare_south_04_nand2_1      !(flag & idle), idle being the existing NOR of solving and sending
spare_south_04_nor2_0       the saturation request, NOR of the two terms above
spare_south_04_inv_0        the frame error term of the request, inverted
spare_south_04_nor2_1       the request gate's frame error input: the frame error term and no
                            saturation request, which ORs the request into irq_request's D
spare_south_05_mux2         the read decode of address 2, the AND of its two nets (A0 kept on the
                            group's tie)
spare_g_00_inv_1            the CTRL.warm read term of read data bit 2, inverted
spare_g_00_a21oi            that term's input to the read AND tree: the warm term and not
                            (address 2 & sat enable), which reads the bit back at 0x08
=========================== ======================================================================

The script finds every net by function (flow/b1_find.tcl): the hold mux of
IRQ_ENABLE bit 0 gives the write select, the NAND pair under the interrupt
request's D gives the done and frame error terms, the read decode of address
2 is found as the AND of at most two nets, and the read gate of CTRL.warm must
reach read data bit 2. It stops where the netlist does not have that
structure.

Timing read-out
^^^^^^^^^^^^^^^

The new flop's D sits on a tie in revision B, so its slack says nothing. Its
path is that of IRQ_ENABLE bits 0 and 1 (the write select from axil_clken),
and we read that, the two endpoints whose logic changes and every tapped net
on revision B's final database before the change (make b1-readout, the flow's
extraction, each mode and corner in a run of its own). Worst setup at the slow
corner and hold at the fast corner, functional mode, with the reach and cost
of the chosen spares:

====================================== ======== ====== ======= ========== ==========
endpoint or tapped net                 setup    hold   loads   reach (um) tap cost
====================================== ======== ====== ======= ========== ==========
IRQ_ENABLE bit 0 D                     2.088    0.292
IRQ_ENABLE bit 1 D                     2.012    0.261
irq_request D                          6.251    0.383
read data bit 2 D                      1.419    0.286
write select of bits 0 and 1           2.012    0.464  3       125        0.380
write data bit 2                       5.300    0.543  5       56         0.118
reset net of bits 0 and 1              2.577    1.776  7       77         0.162
done                                   1.986    0.250  4       40         0.083
idle (NOR of solving and sending)      3.250    0.547  1       502        2.116
saturation flag, read buffer's net     5.666    0.734  2       31         0.033
read decode of address 2, first net    0.572    0.907  4       106        0.447
read decode of address 2, second net   1.666    1.059  2       133        0.279
frame error term of the request        6.515    0.383  1       47         0.144
CTRL.warm read term                    1.926    1.150  1       222        0.949
====================================== ======== ====== ======= ========== ==========

The write path has 2.01 ns against the 0.380 ns that the write select's
125 um branch costs, so the flop loads directly and no staging flop is needed.
Every tapped net keeps more than its tap cost on every endpoint; the closest
is the first net of the address 2 decode, with 0.572 ns against 0.447 ns. The
reset net of bits 0 and 1 reaches the fanout limit of 8 with the new flop. The
idle net gains the longest branch, about 500 um, on a path with 3.25 ns. Hold
is met on the new paths by the cells' own delay: the new flop's D path is bit
0's, which holds 0.29 ns.

Routing and masks
^^^^^^^^^^^^^^^^^

The router moves neighbouring wires and clock trunks on a routed design,
whatever their wire type, so the change routes a held copy (make b1):

1. b1_connect, on a copy of revision B's final database: only the eleven used
   spares and their tie nets lose dont_touch, since the database refuses
   to disconnect a dont_touch pin. The script checks that each used input is
   still on a tie and each output open, makes the connections above, and
   lists the spares used with every pin's net (b1_spares.txt) and the
   touched nets with their role.
2. b1_hold, on the change's DEF: every net the change leaves alone becomes
   special wiring, box for box. Nets on Metal1 to Metal3 only whose wires
   come within 20 um of a used spare or near a branch pin may be moved aside
   and are routed again whole (461 nets on run 26's revision B), as are the new nets, the
   nets that lost a pin (the two cut terms and the tie nets) and the tapped
   nets that lie on Metal1 to Metal3 (4). The five tapped nets that reach
   Metal4 (both nets of the address 2 decode, write data bit 2, done and the
   saturation flag's read net) keep their wiring as held wiring and gain a
   branch: their new loads form a net of their own whose pin is cut out of
   the nearest straight Metal2 or Metal3 piece of the tapped net.
3. b1_route: global and detailed route of those nets on Metal1 to Metal3. The
   only violations the router may leave are the abutments of each branch pin
   with its own net's held pieces (b1_route_check fails on any other).
4. b1_splice: each routed net takes its new wiring, each branch's paths join
   its net's unchanged wiring, and every other net keeps revision B's DEF
   text. b1_final reads the result into the final database, restores
   dont_touch on the unused spares, checks antennas (no diode may be added)
   and writes the netlist, scan chains, parasitics and timing.

The frozen check of revision B1's sign-off then holds the base layers, the
clock tree, pins, outline and every layer from Metal4 up to revision B's. The
masks in which revision B1's GDS differs from revision B's are listed by make
b1-mask-list (the run record has the counts): Metal1, Via1, Metal2, Via2 and
Metal3. Revision B1's own sign-off configuration is signoff/mooring_qp_b1.toml.
