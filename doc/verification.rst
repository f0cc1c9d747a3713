Verification
============

The block is verified at its ports by one self-checking testbench
(tb/mooring_qp_tb.sv) written from the specification and the interface
document, against a bit-exact reference model in Python (model/). The model
generates each run's script and expected results (tests/cases/), and the
testbench compares every output word with the model and the output stream and
irq, cycle for cycle, with a trace frozen from the first RTL that passed.

Runs
----

==================== ========================================================================
run                  contents
==================== ========================================================================
workload             a cold 16-iteration update, then warm updates back to back with new gains,
                     references and x_0, partial segments and x_0-only frames; the cycle figures
cold_reference       x_0 = 0 with a reference at ITER_LIMIT 1, 2 and 16; unused rows 507 to 511
convergence          early convergence, warm starts that converge sooner, ITER_LIMIT 1 to 6
saturation           MAC, vector unit and linear-cost saturation, a dual residual of 0x7FFF
backpressure         random gaps on the input and random ready on the output
frame_errors         every error cause, each followed by a warm and a cold start; a reload cut
                     after 1,000 payload beats, then a frame that holds only x_0
start_races          CTRL.start during a frame, during output back-pressure, and swept across
                     the cycle of a frame's first beat
registers            reset values, strobes, SLVERR cases, clears against new events, a read and a
                     write together, accesses while busy
reset_core           rst_n at power-up, during a frame, at six phases of a solve, during the
                     output, with accesses in flight and held; a pulse between two clk edges
reset_axil           axil_rst_n around writes and reads, during a solve and the output
reset_edge           register accesses of a master behind the interconnect, with rst_n falling
                     against the edge that ends READY, as a pulse between two clk edges, while
                     the access is in flight, and before READY can rise
reset_valid          axil_rst_n for two axil_clk cycles while a B or R answer waits for its
                     READY and while a write or read is in flight, each case followed by a
                     read, a write and a read, after a watch of the port or at once
==================== ========================================================================

Every run also checks the stream and AXI4-Lite protocols, that READY is low
from the first axil_clk edge after rst_n falls until the core has left reset,
that BVALID and RVALID are low whenever axil_rst_n is low, that AWREADY, WREADY
and ARREADY are low from the third axil_clk edge after axil_rst_n falls, that
BVALID and RVALID never rise without an access in flight, that no control
output is unknown, and that columns 12 to 15 of the 12-column matrix rows
(filled with random values) are ignored. At power-up axil_rst_n is low from
time 0 without a falling edge, so a netlist started from random flop states may
clear BVALID and RVALID only at the first axil_clk edge, and the check starts
there. The twelve runs take about 1.3 s of simulation together.

In reset_edge the testbench is a master that sees the AXI4-Lite outputs 6 ns
late (inside the 9.6 ns output budget), samples them at each axil_clk edge and
counts a transfer as taken when it sees READY high. rst_n falls 0.5 to 12 ns
before the edge that ends a READY pulse, also as a pulse that no clk edge sees,
later while the access is in flight, and just before READY could rise. Every
transfer that the master sees taken must get exactly one answer. Where the
reset meets it, that is SLVERR with read data 0 at the first edge after a clk
edge that sees the core in reset, or at the edge after the transfer if that is
later. An access in flight may instead get its normal answer when rst_n falls
in the second clk cycle of an axil_clk cycle, and a transfer taken after the
reset is answered OKAY. The registers read back afterwards must hold their
reset values (or the value of a write taken after the reset), and a missing
answer fails the run 40 axil_clk cycles after the reset.

In reset_valid axil_rst_n is held for exactly two axil_clk cycles, the minimum
that the interface allows. It falls 1 ns after an axil_clk edge and rises 1 ns
after the second edge that follows. The testbench acts as a master reset with
the port, so it holds ARVALID, AWVALID and WVALID low during the reset. In two
cases an answer waits (a read of STATUS, a write to TOL) with RREADY or BREADY
low, the reset falls just after the edge at which the master first sees it,
and READY rises with the release. In the other two the reset falls 1 ns after
the edge that takes the access, with READY high. BVALID and RVALID must be low
throughout the reset, also just before the release, and no B or R beat may
come in the eight axil_clk edges after it. A read, a write and a read of TOL
must then each be answered once with the right value. For the cases with a
write in flight, the first read of TOL accepts both its old and its new value,
so the run does not judge whether that write took effect. The four cases run
again with that read presented in the first axil_clk cycle after the reset.

The workload run gives the cycle figures of the specification's goals:

=================================================== ========= ==========
figure                                              measured  bound
=================================================== ========= ==========
iteration period (SOLVE_CYCLES, 16 and 2 iter.)     1,096     1,400
iteration as PERF counts it                         1,091
forward stage cycles (PERF)                         32        37
solve cycles, 16 iterations (SOLVE_CYCLES)          17,710    22,425
start to last output beat, 16 iterations            17,737
update cycles, first input beat to last output beat 19,833    28,750
=================================================== ========= ==========

PERF's iteration span starts after the four cycles that load xref_15 and s,
so it is five cycles shorter than the iteration period.

Coverage and mutants
--------------------

The runs reach 99.7% of the RTL's lines and 98.5% of its branches (the
branches not reached include the test-mode bypass of each reset). The
sign-off mutant check was run with three draws. Five survivors got new steps
in reset_core. Eight survivors are left, and the RTL shows that none of them
can change a port:

- u_clock_reset.u_core_copy.stage1 stuck at 1. The copy only resets the
  qp_regs answer flops and irq_request. irq_request is recomputed from the
  cleared registers at the first clk edge after rst_n falls, the answer data is
  reloaded in every cycle in which a request waits, and the interface drops its
  requests at the first axil_clk edge after rst_n falls, so an acknowledge left
  high falls before the next request can be raised. The draw of the release
  RTL with the interface of reset_edge (28 of 30 caught, 20 of 20 in control
  logic) leaves this mutant and the upper_ones bit below.
- matrix_read[1] stuck at 1. The upper pair is read in extra idle cycles, where
  nothing loads the data. The release draw found the same fault one step
  earlier, as bit 1 of issue_next.read stuck at 1. That bit feeds only
  matrix_read[1].
- A constant bit of the P address in the setup step. It changes one address bit
  for one cycle while mem_p_enable is 0.
- vector_load_ref never reset. It loads 0 at the first edge, and every word
  reloads the reference one cycle before use.
- phase == IDLE stuck at 1 in the forward-stage counter. solve_start can only
  be high while the sequencer is idle.
- output_data_valid never reset. Its only reader stays in reset for two more
  edges, and the flop loads 0 at the first.
- vector_start stuck at 0 for vector_block. Each vector pass starts at the block
  where the previous one ended, so the load rewrites the value already held.
- Bit 4 of upper_a & upper_b stuck at 0 in upper_ones. That bit is the
  generate of bit 31 of the final carry-save pair (level4_sum, level4_carry),
  and it can change upper_ones only when bits 27 to 31 of both words are all
  ones. The reduction tree never sets bits 27 to 30 of both words, nor bits 28
  to 31. A bit-level solver query (z3) of one cycle B beat, with every
  element, operand and accumulator value free, found no input that does, so
  no test can reach this mutant. In the beats of the ten runs the two words
  share ones in at most two adjacent bits.

Two cases cannot be seen at the ports and are not checked. Payload written
before a frame error is overwritten by the reload that makes the problem valid
again, and the exact cycle in which qp_regs acts on a request shows only in the
frozen trace. The reset_core steps that catch mutants wait for exact cycles of
the static schedule, so they must be found again if the schedule changes.

Project checks
--------------

============================ ==================================================================
check                        what it does
============================ ==================================================================
make scan-flush              shifts a pattern through each of the 8 chains of the stitched
                             netlist in shift mode, checking every bit and the reported order
make reset-x                 Icarus run of the synthesized netlist: no control output is unknown
                             after both resets
make check-targets           holds the placed design to the floorplan and scan targets, spare
                             flops counted among the chained flops
make spare-check             holds the spare cells to the specification by cell kind: gates,
                             ties, flops, clock leaves, the groups and the reach from every cell
make handoff                 reads every hand-off view back, including the netlist with each
                             corner's SPEF and each mode's SDC, which must show no negative slack
make b1-spare-check          the spare check on revision B1's final database, with the spares
                             that the change's script listed held to their listed connections
                             (b1-spare-check-fails: an unlisted used spare, a listed spare still
                             on its tie)
make b1-mask-list            a report, not a check: the GDS layers in which revision B1 differs
                             from revision B, with shape counts
make adder-reach             proves by SAT queries that no one- or two-beat row lets the
                             surviving upper-adder mutant of revision B change the adder's sum
                             (Revision B below)
make adder-reach-fails       runs that proof on a mutation that a beat reaches, which must be
                             reported as reachable, and with one second a query, which must end
                             undecided
make antenna-strict          runs the kit's KLayout antenna deck on revision A's GDS, made strict
                             at run time so that a driver or diode counts only from the metal
                             layer that joins it to the gate, with the metal and gates inside
                             the SRAMs; fails on any marker (eco-antenna-strict and
                             b1-antenna-strict on revisions B and B1)
make antenna-strict-fails    runs that check on one gate under a 20 x 20 um Metal1 plate
                             (tests/cases/antenna_bad.py), which it must fail at Metal1
make wire-order-fails        runs flow/wire_order.py's three checks on their bad cases
                             (tests/cases/wire_order_bad): a SPEF net whose resistors leave a
                             pin apart, a wire that ends short in the later DEF, and a net of
                             two pieces that do not meet; each must fail. The final stages run
                             the first two on every revision (all nets extract whole; the
                             rewritten nets keep their wiring)
============================ ==================================================================

The first four have a target (scan-flush-fails, reset-x-fails,
check-targets-fails, spare-check-fails) that runs the check on bad inputs kept
in tests/cases/ and succeeds only when the check reports each failure. The
spare check's bad inputs remove a spare gate, load a spare output, take a
spare flop out of its chain and move a group away, so that cells are out of
reach, and it must also fail on a missing database or chains file. CI runs it
on the placed database, where the clock leaves do not exist yet and the check
says so, and make signoff runs it on both revisions' final databases. The
hand-off check was seen to fail on release 1.0's views, whose read-back gave
-0.008 ns of hold in shift mode at the fast corner (runs/14).

Revision B
----------

Revision B rounds every MAC result to nearest even and adds STATUS.sat
(specification, Revision B). We verify it with revision A's testbench and
model, patched, on revision B's RTL. make eco-src copies rtl/, model/, tb/,
tests/ and design.json to build/eco/src and applies eco/rtl.patch and
eco/tests.patch there. It does so again whenever the content of a copied file
or a patch changes, and it refuses while the copy holds edits that
eco/tests.patch lacks (make eco-patch saves them). make eco-design writes
build/eco/design.json, whose paths lead from the project's root into the copy,
and signoff/mooring_qp_eco.toml reads it.

The test patch gives the model a revision switch. In revision B, mac rounds the
exact row sum h * 4096 + dot to nearest even before sat16, and every solve
records the saturation events of the specification's table, counted by
source. STATUS.sat is therefore checked by every read of STATUS in every run.
During a solve that saturates, the model cannot know the cycle of the first
event, so such a read masks the bit unless the step says otherwise. Truncation
stays the default, and make eco-cases fails if the patched model writes any of
revision A's scripts differently. The model's self-test checks the rounding
examples of the specification and the flag's sources.

Revision A's runs but reset_edge and reset_valid run on revision B with
revision B's values, and two runs are added, which makes the twelve that the
sign-off bench allows. reset_edge and reset_valid test the AXI4-Lite
interface, which revision B leaves as it is, so they run on revision A only:

============ ===================================================================
run          contents
============ ===================================================================
rounding     ties and results beside them in two-beat -K rows and one-beat -C1
             rows, then the same problem pushed past both limits, then a warm
             start of three iterations
sat_flag     STATUS.sat: each source alone, solves without saturation, the clear
             at a start, a write to STATUS, both resets, reads while busy
============ ===================================================================

The directed problems pass x_0 unchanged through [A B], so that u_k, and
with cold duals z_k, is the rounded row of -K_k x_0 + d_k and reaches the
output after one iteration. Each directed case is a step of these runs:

========= =============== ============================================== =======================
run       steps           case                                           result
========= =============== ============================================== =======================
rounding  ties            ties from 0.5 to 101.5 LSB, positive and       the even neighbour,
                          negative, on even and odd results, with the    sat 0
                          half split over both beats of a row, on a
                          nonzero d_k and in one-beat rows
rounding  ties            one unit of the row sum off a tie              the nearer result
rounding  ties            the ties one LSB under each limit, 32766.5     32766 and -32768,
                          and -32767.5                                   sat 0
rounding  limits          32767.5, -32768.5 and -32769.5                 0x7FFF, -32768 and
                                                                         0x8000, sat 1
sat_flag  quiet, stage15, no saturation, also with the weighted          sat 0
          clamp, tie      reference of stage 15, box clamps,
                          RESIDUALS.dual clamped to 0x7FFF, and
                          -32768.5 rounded to -32768
sat_flag  mac             a MAC saturation                               sat 1 while busy and
                                                                         after done
sat_flag  penalty,        each vector-lane source alone: the penalty     sat 1
          xpenalty, cost, operand of u and of x, the linear cost,
          sum, update,    u + y, the dual update, the primal and the
          primal, dual    dual residual candidates
sat_flag  stale           the stale sum of the first linear-cost pass    sat 0
                          (Design review, E3), after a pass of 24576
                          with duals of 28672
sat_flag  write           a write of all ones to STATUS, and             sat stays 1, irq 0
                          axil_rst_n
sat_flag  clear           a warm start after a saturating solve          sat 0 right after the
                                                                         start, 2,500 cycles
                                                                         later and after done
sat_flag  reset           rst_n alone during a saturating solve          STATUS reads 0
========= =============== ============================================== =======================

A read while busy is placed from the specification's bounds. A solve of four
iterations takes more than 4 x 1,044 cycles (the MAC beats of four iterations
at one a cycle). Its first saturating MAC result comes after the first
linear-cost pass, a vector pass of 63 words, and within the first iteration,
which takes at most 1,400 cycles. A read 2,500 cycles after the start is
therefore taken while the solve runs and after that event. A bound of 4000 on
an x_0 element of 4096 keeps the primal residual at 96 LSB, so that these
solves run all four iterations at tolerance 0. The generator also asserts the
hand-computed result of every tie against the model, and the only kinds of
event in every sat_flag solve.

Every run compares its output stream and irq, cycle for cycle, with revision
B's own trace in tests/cases/revb/, which make eco-trace froze from the first
revision B RTL that passed. The traces are generated files, written by
model/gen_trace.py and committed with the scripts inside eco/tests.patch. The
rule of the design review (E4) adds a second comparison. Every per-pass count
of revision B equals revision A's, so a run whose solves take the same number
of iterations in both revisions must keep revision A's cycles. The generator
decides this from the model, with a solve that rst_n cuts while it computes
counted as equal when the reset comes before the fewer iterations could end.
It then sets a flag in the script's header, and the testbench compares each
event's kind and cycle with revision A's trace (+base_cases), and the data of
every event but an output beat. Eight runs carry the flag, among them the two
whose solves all run to ITER_LIMIT at tolerance 0 (cold_reference and
saturation). In workload the third update takes 5 iterations in revision B
against 6 in revision A, and in backpressure two updates trade 1 and 2
iterations, so these two runs follow their own trace alone.

=================================== ========================================== ==========================
figure                              revision B                                 command
=================================== ========================================== ==========================
runs passing                        12 of 12, 444,594 cycles in about 2 s      make eco-sim
runs held to revision A's cycles    8 of the 10 shared runs                    make eco-cases
runs failing on revision A's RTL    12 of 12                                   make eco-sim-fails
timing check on a late beat         fails at event 1                           make eco-sim-fails
lines covered                       99.7% (1,163 of 1,166)                     make eco-signoff-function
branches covered                    98.9% (533 of 539)                         make eco-signoff-function
mutants caught                      28 of 30, and 19 of 20 in control logic    make eco-signoff-function
PERF iteration and forward stage    1,091 and 32, as in revision A             make eco-signoff-function
SOLVE_CYCLES (16 iter.) and update  17,710 and 19,833, as in revision A        make eco-signoff-function
=================================== ========================================== ==========================

The lines and branches not reached are revision A's. The three survivors of
the sign-off draw are revision A's too: upper_ones bit 4, the core reset copy's
first stage stuck at 1, and the upper matrix pair read in idle cycles (listed
above). We ran two more draws (signoff run signoff/mooring_qp_eco.toml --only
mutants --seed 1, and --seed 2). Seed 1 caught 28 of 30 and 20 of 20 in
control logic, seed 2 30 of 30 and 17 of 20. The survivors of seed 2 and one
of the two of seed 1 are in the list above. The other survivor of seed 1 sits
in the upper 14-bit adder of cycle B (the copy for a carry in of 0), where bit
12 of the first propagate level is stuck at 1 at the next level. It can only
show when a carry passes bits 35 and 36 of the carry-save pair while bits 37
and 38 neither both propagate nor generate a carry. No mutant in revision B's
new logic survived any draw.

We have proved that no row gives the adder such a pair (make adder-reach). The
check applies the mutation to a copy of revision B's RTL
(tests/cases/adder_reach_stuck.patch), places an unchanged copy of the adder
beside the mutated one on the same carry-save pair, and asks the SAT solver of
yosys (sat -seq 7 -prove) whether any input makes the two sums differ in the
seven cycles after reset. One row is issued in the first cycle, so its beats
reach cycle B in the sixth and seventh. The matrix data, the P read data and
every other control input of the engine are free in every cycle, so the
operand registers and the row's initial value can hold anything the engine
can load. Neither a one-beat nor a two-beat row makes the sums differ (no
model, after 51 s and 45 s), and for each a second query finds a run in which
the row's last beat does reach cycle B, so the proof does not hold vacuously.
The whole check takes about five minutes. The survivor therefore cannot change
a port, no test can catch it, and it stays a survivor. make
adder-reach-fails runs the same check on bit 8 of that level stuck at 1
(tests/cases/adder_reach_bad.patch), which it reports as reachable after about
50 s with the beat that shows it, and on the survivor with one second a query,
which ends undecided. A time-out, a query without an answer or a constraint
that no row can meet fails the check.

The proof rests on one assumption, which we read from the sequencer's RTL and
did not prove: a row is one beat with its first and last flags set together,
or two beats with first on the first beat and last on the second. With the
accumulator left free instead (ADDER_REACH_ACCUMULATOR=free), the solver does
find a one-beat pair that changes the sum, so the result depends on that
assumption. Note also that the proof compares the adder's sum with the
unchanged copy's, not the engine's outputs. Because the mutation lies inside
the adder, equal sums are enough to show that no output can change.

Revision B's layout is checked against revision A's final database by four
targets of our own. `make eco-count` matches the cells of the two databases by
instance name and counts those added, removed, resized (another master) or
moved (another location or orientation). Filler, decap and tap cells are left
out, because the ECO's fill step replaces them around every new cell, and
every other cell counts, buffers included. The check fails above the
specification's limit of 300, and also when either database is missing,
unreadable or empty. `make eco-flop` checks that the saturation flag's flop is
clocked from an ungated leaf that already existed in revision A's clock tree,
that the leaf stays within the fanout limit, that revision B's chain file
equals revision A's except for the flop inserted into one chain, and that in
the database the flop's scan input comes from the previous element and its
output reaches the next, through buffers or delay cells if any. `make
eco-scan-flush` and `make eco-reset-x` run the scan flush and the four-state
reset simulation on revision B's final database and synthesized netlist.
`make eco-count-fails` plants 310 changes and 150 filler changes in a copy of
revision A's database, and also gives the check an empty, a missing and an
unreadable database. `make eco-flop-fails` applies two bad cases to revision
B's database: the flop on a gated leaf and out of the chain file with another
chain reordered, and the flop on a new leaf of 9 sinks with its own chain
reordered and its scan input and output wired past it. Each of these targets
passes only when the check fails and names every planted fault in its last
line.

Revision B1
-----------

Revision B1 lets a saturated solve raise the interrupt through IRQ_ENABLE.sat
(interface, Saturation interrupt). We verify it as we verify revision B, with
revision B's testbench, model and cases patched once more, on revision B1's
RTL. make b1-src makes revision B's copy first, copies it to build/b1/src and
applies eco/b1/rtl.patch and eco/b1/tests.patch there. Like eco-src, it makes
the copy again whenever the content of a copied file or a patch changes, and
it refuses while the copy holds edits that eco/b1/tests.patch lacks (make
b1-patch saves them). make b1-design writes build/b1/design.json, which
signoff/mooring_qp_b1.toml reads. make b1-cases runs the model's self-test,
writes revision B1's scripts and run list, and fails if the patched model
writes any of revision A's or revision B's scripts differently. make b1-trace
freezes revision B1's traces from passing runs, and make b1-signoff-function
runs the lock, design, bench, coverage and mutant checks of revision B1's
sign-off.

The model's revision switch gains B1. IRQ_ENABLE keeps bit 2, and irq gets
the saturation term, with a solve counted as running from its start to its
last output beat. The self-test checks the read-back of 0x7 (0x3 in revision
B), the interrupt of a saturated solve once it is done and not while it runs,
none for an unsaturated solve, the clear by rst_n, and that revision B raises
no saturation interrupt.

The sign-off bench takes at most twelve runs, and revision B already has
twelve. Revision B1's cases are therefore parts of those runs and not runs of
their own. Each run first plays revision B's run, with its register reads
expecting revision B1's values, up to a base end record. Up to that record
every event must equal the event of revision B's frozen trace in kind, cycle
and data, output beats included, which holds revision B1's output stream and
cycle counts to revision B's. irq could differ from revision B's only where a
run sets IRQ_ENABLE.sat with IRQ_ENABLE.done clear, and the generator asserts
that none of revision B's runs does. After the base end comes a part of
revision B1's own, which the run's own trace in tests/cases/revb1/ governs.
make b1-trace froze those traces from the first revision B1 RTL that passed.

========== ======================================================================
run        revision B1's part after the base end
========== ======================================================================
sat_flag   irq after saturated and unsaturated solves with IRQ_ENABLE at 0x0, 0x1,
           0x4 and 0x5, held low through every solve and its output; the clear by
           a write of 1 to STATUS.done, while a write of every other STATUS bit
           leaves irq high; a standing request ended by the next start; and a
           done left set by an unsaturated solve, then a saturated solve (step
           stale)
registers  read-back of the bit under each strobe, and with a read presented
           together with the write; a write that clears IRQ_ENABLE swept over
           14 cycles across the rise of done after a saturated solve
reset_core rst_n alone with the bit set, while irq is high and a frame arrives,
           during a saturating solve, during its output, and with a write of
           the bit in flight; the first access after each reset reads or writes
           the bit, and a saturated solve raises irq again afterwards
reset_axil axil_rst_n alone with the bit set, while irq is high and a frame
           arrives, during a saturating solve with a write of the bit cut by it,
           and during the output; irq is 0 during each reset and follows the
           flags after it, and the first access after each reset reads or
           writes the bit
others     IRQ_ENABLE.sat set and cleared again and read back, with irq and
           STATUS as the model has them (the other eight runs)
========== ======================================================================

The directed parts use one problem at ITER_LIMIT 1, loaded with CTRL.run
clear. Its -K columns saturate the MAC in every lane when x_0 is 1.0 in
elements 7 and 8, and nothing when x_0 is 0, so a frame of x_0 alone chooses a
saturated or an unsaturated solve. The bench expects the interrupt within eight
cycles of the last output beat. The testbench gained a watch on irq for these
parts: a check can start a watch, and a later check fails if irq left its
level in between, so a part can show that irq stayed low through a whole solve
and its output. In the sweep the outcome of each step is whether irq stayed
low, and the sweep must change outcome exactly once.

=================================== ========================================== ==========================
figure                              revision B1                                command
=================================== ========================================== ==========================
runs passing                        12 of 12, 507,642 cycles in about 4 s      make b1-sim
runs failing on revision B's RTL    12 of 12                                   make b1-sim-fails
revision B's trace, one beat wrong  fails at event 1 (late) and 2 (data)       make b1-sim-fails
lines covered                       99.743% (1,163 of 1,166)                   make b1-signoff-function
branches covered                    98.887% (533 of 539)                       make b1-signoff-function
mutants caught                      28 of 30, and 19 of 20 in control logic    make b1-signoff-function
PERF iteration and forward stage    1,091 and 32, as in revision B             make b1-signoff-function
SOLVE_CYCLES (16 iter.) and update  17,710 and 19,833, as in revision B        make b1-signoff-function
=================================== ========================================== ==========================

On revision B's RTL each run fails at its first read-back of IRQ_ENABLE.sat or
its first saturation interrupt. The failing comparisons plant a late and a
changed output beat of cold_reference in a copy of revision B's trace
(tests/cases/revb1/late_bad.sed and data_bad.sed). The lines and branches not
reached are the same as in revision B, all in revision A's code. The three
survivors of the sign-off draw are already in the list above: upper_ones bit
4, the core reset copy's first stage stuck at 1, and bit 1 of issue_next.read
stuck at 1.

Because no drawn mutant fell in the new logic, ten faults were planted by hand
in revision B1's RTL and run against this bench: bit 2 stuck at 0 or 1 on the
write, bit 2 reset to 1, the read-back of bit 2 stuck at 0, the saturation term
without each of its five inputs in turn, and the term stuck at 0. The bench
caught all ten, also with the comparison with the frozen traces switched off.
Dropping the solving or the sending input is caught only by the stale-done step
of sat_flag. These runs were made outside the repository and are not a
committed check.

The weak points are these:

- No mutant of the sign-off draw fell in revision B1's new logic (the write,
  read-back and interrupt term of IRQ_ENABLE.sat), so the mutant figures
  above say nothing about it. No draw with another seed was run.
- The four directed parts load the problem again after every reset, about
  2,000 input beats each.
- The sweep's outcome changes between its first and second step, at the low
  end of the sweep rather than near its middle. Which step puts the write
  exactly in the cycle in which done rises was not traced.
- The sweep of a write of IRQ_ENABLE against the rise of done covers a clear
  of bit 2 only, not a set.
- The parts after the base end are held to revision B1's own trace, which was
  frozen from its RTL. Where the model checks irq only at chosen points, the
  exact cycle of an edge of irq is checked by that trace alone.
- These runs are on RTL. The netlist of the change is held to the RTL by the
  equivalence, rtl and gate-level simulation checks of revision B1's sign-off,
  which passed in the repository's build (runs/18).
