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
==================== ========================================================================

Every run also checks the stream and AXI4-Lite protocols, that READY and VALID
are low during each reset, that no control output is unknown, and that columns
12 to 15 of the 12-column matrix rows (filled with random values) are ignored.
The ten runs take about 1.2 s of simulation together.

The workload run gives the cycle figures of the specification's goals:

======================== ========= ==========
figure                   measured  bound
======================== ========= ==========
iteration cycles         1,091     1,400
forward stage cycles     32        37
solve cycles (16 iter.)  17,737    22,425
update cycles            19,833    28,750
======================== ========= ==========

Coverage and mutants
--------------------

The runs reach 99.7% of the RTL's lines and 98.9% of its branches. The
sign-off mutant check was run with three draws. Five survivors got new steps
in reset_core. Eight survivors are left, and the RTL shows that none of them
can change a port:

- u_clock_reset.u_core_copy.stage1 stuck at 1. The copy only clears
  core_available, which the port reset already clears, and the qp_regs answer
  flops, whose requests have fallen before core_available can rise again. A
  difference needs axil_clken held low across a reset, which the interface
  forbids.
- matrix_read[1] stuck at 1. The upper pair is read in extra idle cycles, where
  nothing loads the data.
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
make check-targets           holds the placed design to the floorplan and scan targets
============================ ==================================================================

Each has a target (scan-flush-fails, reset-x-fails, check-targets-fails) that
runs it on a bad input kept in tests/cases/ and succeeds only when the check
reports the failure.
