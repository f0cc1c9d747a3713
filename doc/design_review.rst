Design review
=============

The plan was given, with the requirements, to reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
A second reading of the plan against the requirements added cases S1 to S6.
The plan for revision B, the functional ECO, was reviewed in the same way,
with revision A's RTL of the loop and the vector lane and its timing records,
and gave findings E1 to E4. The plan for spare cells in the base of release
1.1 was given, with the requirements, the whole plan, the flow scripts and the
run records, to one more reviewer, and gave findings M1 to M5. The plan for
revision B1, a metal-only change on the spare cells of revision B's base, was
given with the requirements, the whole plan and the built design (registers,
revision B's patch, the interface, the specification, the run records and the
sign-off configuration) to another reviewer, and gave findings N1 to N5. The
plan for power recovery in the next base was given with the requirements, the
whole plan, the locked limits and the built design (the RTL of the MAC engine,
the matrix memory and the sequencer, the specification, the run records, the
flow scripts, the sign-off configurations and the macros' Liberty) to one more
reviewer, and gave findings P1 to P5.
Each finding below has been fixed in the plan and the specification, and names
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 30

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A warm start moved the measured x_0, written into x_0's words, to stage 15, so every warm solve started from the old prediction.
     - x_0 is written to a staging area in P and copied into x_0 after the shift.
     - bench workload (warm updates with a new x_0 each)
   * - R2
     - medium
     - The output stream read z from P, but z lives in D.
     - qp_stream_out reads D through the stage offset.
     - every bench run (output words against the model)
   * - R3
     - medium
     - p_15 had no initial value (q_15 holds -Q xref_15, an error of 2,048 LSB at Q = 1, xref = 0.5), and xref_15 had no path into the broadcast registers.
     - The vector unit writes -rho(v_15 - g_15) into q_15's slot and copies xref_15 into P.
     - every bench run (nonzero Q and xref_15)
   * - R4
     - low
     - After a shift, d_14, y_14 and z_14 became zero or stale, because u, d, y and z have stages 0 to 14 only.
     - The last stage is 15 for x, g and v and 14 for u, d, y and z, and only that stage is copied.
     - bench workload and convergence (warm starts against the model)
   * - R5
     - low
     - A STATUS bit "core in reset" could never read 1, since reads are held off during the core reset.
     - The bit was dropped.
     - bench reset_core and reset_axil (READY low during each reset)
   * - R6
     - high
     - With the residual test before the backward sweep, a cold start at x_0 = 0 with a reference converged at once on u = 0, and ITER_LIMIT = 1 never computed d.
     - A first linear-cost pass, then each iteration runs the backward sweep before the test.
     - bench cold_reference (x_0 = 0 with a reference, ITER_LIMIT 1)
   * - R7
     - medium
     - rst_n asserting while qp_axil_if samples qp_regs (or axil_rst_n while qp_regs samples a write) gave corrupt read data, a split hold-off state or a stray write.
     - Flops that feed the other side assert and release their reset only at clock edges, and each side ignores the other's requests while the other is in reset.
     - bench reset_core (accesses in flight, six solve phases) and reset_axil
   * - R8
     - high
     - CTRL.start during a frame, or during output back-pressure, gave a solve on mixed gains and two users of D.
     - busy covers an open frame, a solve and its output; a start while busy answers SLVERR; done rises at the last beat.
     - bench start_races
   * - R9
     - medium
     - A warm start after a core reset mid-solve, or a start after a frame error, reused broken state.
     - Valid flags: a start needs a valid problem, and a warm start runs cold without a completed solve.
     - bench reset_core (rst_n mid-solve, then warm start) and frame_errors
   * - R10
     - medium
     - A split-mode reduction for C1 gave a second result path with no accumulator for the later rounding constant.
     - Each C1 row goes through the full path with the other half's lanes given a zero operand.
     - every bench run (d_k reaches every output)
   * - R11
     - high
     - M0 and M1 beside the keep-out needed 160 + 2 x 784.48 + 80 um, so the 54%, 1.25:1 outline fitted only above 0.51 mm2 of cells.
     - Only R sits beside the keep-out; the matrix rows start at the west core edge.
     - make check-targets on the placed design
   * - R12
     - high
     - Cycle B of the loop (17 operands through six 3:2 levels, a 40-bit add, saturation, a long wire) was estimated at -1.1 ns.
     - Pair sums and the wire to the root moved into cycle A, with 9 operands left in cycle B.
     - placed timing at the slow corner, the loop path in runs/
   * - R13
     - medium
     - With a fanout limit of 8, every clock leaf near the saturation logic could be full when the later change needs one more flop.
     - The tree keeps a leaf of seven sinks or fewer near the saturation logic, checked after the tree is built.
     - the clock tree stage check
   * - R14
     - medium
     - An axil_clk request seen by two clk edges acted twice, and a clk-launched hold-off reaching an AXI4-Lite output had -1.43 ns.
     - qp_regs acts only when axil_clken is high, and every AXI4-Lite input and output passes through an axil_clk flop.
     - bench registers and start_races (each request taken once)
   * - S1
     - high
     - After a frame error or rst_n, a good frame holding only x_0 made a broken or never-loaded problem valid and started a solve.
     - A valid flag for matrices, references and state, each set only by a segment that writes its whole range.
     - bench frame_errors (reload cut after 1,000 beats) and reset_core (power-up)
   * - S2
     - medium
     - An AXI4-Lite access in flight when rst_n fell was never answered, and new accesses were taken during the reset. With READY cleared by rst_n in mid-cycle, a master that sees the port through its interconnect delay counted a transfer as taken that the port never recorded or answered.
     - The interface is outside the core reset and sees it only at axil_clk edges. READY is 0 from the first edge after rst_n falls, and the interface itself answers a transfer taken at that edge, and every access not yet answered, with SLVERR and read data 0. A flop held to the next axil_clk edge catches a rst_n pulse shorter than a clk cycle.
     - bench reset_core (accesses in flight across rst_n) and reset_edge (rst_n at several points before the edge that ends a READY pulse, and a short pulse, seen through 6 ns)
   * - S3
     - medium
     - The level interrupt had no defined clear, and a clear during busy would have answered SLVERR.
     - done and frame_error are write-1-to-clear, taken while busy, and a new event in the same cycle wins.
     - bench registers (clears against new events, while busy)
   * - S4
     - medium
     - The clock leaf kept for the later flop could sit behind a clock gate that is closed when saturation occurs.
     - The kept leaf must be on ungated clk, or behind a gate open for a whole solve.
     - the clock tree stage check
   * - S5
     - medium
     - CTRL.start and the first beat of a frame in one cycle could both be taken, mixing old and new x_0.
     - The beat is taken and the start answers SLVERR.
     - bench start_races (start swept across the first beat)
   * - S6
     - medium
     - Unused columns 12 to 15 of 12-column rows were multiplied by stale operands.
     - Lanes 4 to 7 get a zero operand in the second beat of those rows, and the columns are documented as ignored.
     - every bench run (random values in columns 12 to 15)
   * - E1
     - high
     - A tie test on the adder's output (total[11:0] = 0) put result bit 0 0.2 to 0.4 ns behind the saturation select, the critical path of cycle B. The bit-0 endpoints would end at -0.1 to -0.3 ns against the +0.069 ns that revision A keeps, and the ECO may not touch the tree or add a cycle.
     - The tie is decided from the carry-save inputs without a carry chain, as the range test is. The cycle B reserve is measured with revision B before netlist freeze and recovered if short. It was short (0.041 ns at sign-off against a cost of 0.054 ns), and the ECO recovers it by sizing up gates of revision A on the worst cycle B paths in place, so that revision A's signed-off database stays as it is.
     - the trial of revision B on revision A's routed database (cycle B path reports in runs/09), the ECO's sizing report and revision B's sign-off timing (runs/12, runs/13)
   * - E2
     - high
     - Copying the fan-in cones of the changed registers into the database copied the whole cone of result bit 0 and of the flag (seven 40-bit 3:2 levels, three prefix adders and the range logic), 1,500 to 2,000 cells against the limit of 300, and lost the placement of cycle B.
     - The ECO script adds only the new gates on existing nets of revision A's database, and the synthesized revision B netlist is only the equivalence reference.
     - make eco-count (cells added, removed, resized or moved) and revision B's equivalence check in sign-off
   * - E3
     - medium
     - The saturation selects fire on values that are never results. A two-beat row with h = 0 and zero operands has total 0xFD_5558_0800 after its first beat, and a lane in the first linear-cost pass sums a stale operand (0x7000 + 0x1800) and drops it. The flag would read 1 after every solve, and unknown after power-up in four-state simulation.
     - Each event counts only with the enable that commits its result (b_valid and b_control.last for the MAC, the capturing register's enable in a lane).
     - revision B's bench run with no saturation (sat reads 0) and the four-state reset simulation of revision B
   * - E4
     - medium
     - With a tolerance that stops revision A after iteration 4, one LSB of rounding can give revision B a fifth iteration, which moves its output, done and irq by one iteration. A rule that revision B's valid/ready timing equals revision A's would fail a correct design.
     - Revision B keeps every per-pass and per-iteration cycle count. Its valid/ready timing equals revision A's in runs at tolerance 0 that go to ITER_LIMIT, and elsewhere its own frozen trace governs.
     - revision B's bench runs at tolerance 0 against revision A's valid/ready timing, and every revision B run against its own trace
   * - M1
     - high
     - A metal-only fix in cycle B (revision B signs off at +0.0114 ns) or in a vector lane's add (revision A at +0.0175 ns) through a spare 100 um away adds about 0.3 ns of wire and gate, and a tap alone cost cycle B 0.135 ns in runs/09. A freeze of the base layers also forbids the in-place sizing that recovered revision B.
     - The plan holds no margin for such fixes and states that they need a base-layer ECO like revision B's. The specification gives the slack that a metal-only fix needs at each reach and, unit by unit, the share of register endpoints that have it.
     - make slack-share and make eco-slack-share on the signed-off databases of release 1.1 (runs/16)
   * - M2
     - medium
     - 55 to 65 groups cannot put a group within 100 um of every cell. The bands of 88.9, 237.1, 177.9 and 88.9 um over 1,872 um need at least 72 to 80 groups, and about 100 on a grid that can be laid out.
     - The reach is 100 um in the MAC and vector bands and 150 um elsewhere. The grid and its count are derived in the specification from the band sizes, the reaches and the group's own extent.
     - make spare-check, part reach, on the placed database in CI and on both final databases (runs/15, runs/16)
   * - M3
     - medium
     - Two tie cells for a group's 24 tied gate inputs drive at least 12 loads each against the fanout limit of 8, about 60 misses. The placement stage's tie sharing would also destroy the spares' tie cells and rename them.
     - Each group has four tie-low cells of at most seven loads and a tie-high of its own. Spare gates and ties are made after the tie sharing and are dont_touch.
     - make spare-check, part ties, and sign-off's electrical checks (runs/15, runs/16)
   * - M4
     - medium
     - A rule of every input tied and every output open fails every chained spare flop. SCE tied low breaks every chain in shift mode, SCE tied high fails the scan target check, and an unclocked flop outside the chains fails it too.
     - The spare check is defined by cell kind. The spare flop has SCE on scan_en, SCD and Q in a chain and CLK on an ungated leaf, with no fallback.
     - make spare-check, part flops, make scan-flush and make eco-scan-flush, and check_targets (chains)
   * - M5
     - medium
     - A fix that taps a net already at 8 loads needs a buffer to take one load over (21 of revision B's taps did), and one buffer a group allows at most two such taps.
     - Each group has two size-2 buffers beside its size-4 buffer.
     - the specification's count of what one group can carry, and make spare-check, part groups
   * - N1
     - high
     - A start clears STATUS.sat but not STATUS.done. With IRQ_ENABLE = 0x4 and a driver that never clears done after an unsaturated solve, a term done & sat & IRQ_ENABLE.sat raised irq at the first saturating result of the next solve, up to about 195 us before its output existed.
     - The term also requires that no solve or its output is running, so a saturated solve interrupts once its output is done. A request left unserviced ends when the next solve starts, as STATUS.sat does.
     - revision B1's bench, step stale of sat_flag (a done left from an unsaturated solve, then a saturated solve, with irq watched through the solve and its output), make b1-sim
   * - N2
     - high
     - layers in the frozen table of the sign-off configuration names the layers that must stay unchanged. The plan and the specification's template (Metal-only changes) put the changed layers, Metal1 to Metal5, there, so every new wire of a correct change would fail the frozen check.
     - layers names Metal4 and every layer above it. Revision B1's sign-off configuration (signoff/mooring_qp_b1.toml) starts its frozen table from revision B's final database, keeps base_layers, clock_tree, pins, pin_order, outline and ports, and lists Metal4, Via4, Metal5 and the top metals and vias in layers. The specification's template is corrected, and the run record of the change lists the masks that differ from revision B's GDS.
     - revision B1's sign-off, frozen check
   * - N3
     - medium
     - The spare gates, ties and tie nets are dont_touch, and the database refuses to disconnect their pins, so the change's script stopped at the first untie. On a routed database the router also moves neighbouring wires and clock trunks, so a plain incremental route would change Metal4, Metal5 and the clock tree.
     - Only the spares that the change uses and their tie nets lose dont_touch. The script holds every untouched net as special wiring from revision B's DEF, routes the touched nets on Metal1 to Metal3 alone, and splices their wiring back into the change's own DEF.
     - revision B1's sign-off, frozen check (with clock_tree kept and the layers above Metal3) and routing check
   * - N4
     - medium
     - The new flop's D sits on a tie today, so its slack measures nothing. Its real path is that of IRQ_ENABLE bits 0 and 1, from axil_clken (3.9 ns input delay) through the write select, in a unit whose worst slack is 0.316 ns (7 of 38 endpoints under 0.391 ns). Each tap also slows every other endpoint of the tapped net by about 0.105 ns at 100 um, the 32 read_data bits of the read decode among them.
     - Before the change, the D is judged from the slack of bits 0 and 1 less the cost at the spare's reach, and every endpoint of each tapped net against the tap's added load. A tap that leaves an endpoint short goes through a spare buffer beside the driver. A write path that is still short is staged through a second spare flop, or else the change needs a base-layer ECO.
     - the slack read-out on revision B's final database before the change (make b1-readout, in the run record) and revision B1's sign-off timing
   * - N5
     - medium
     - Revision B's saturation case writes 0xFFFFFFFF to IRQ_ENABLE and expects 0x3 back. Revision B1 returns 0x7, so its first bench run would fail.
     - Revision B's cases take their register expectations from revision B1's model, and revision B's frozen traces stay the reference for the output stream.
     - make b1-cases (revision B's cases written by revision B1's model) and make b1-sim (each of revision B's runs held to revision B's trace up to its base end)
   * - P1
     - high
     - Power recovery sizing slows every endpoint down to its setup margin, 0 ns at the clock-tree stage and 0.15 ns in the last route repair. A metal-only fix needs 0.391 ns at 100 um and 0.545 ns at 150 um, and revision B1's paths have 0.595 ns (read_data[2]) to 1.74 ns. Revision B's rounding taps cost cycle B 0.054 ns, which sizing in place within 300 cells wins back.
     - The sizing keeps 0.545 ns on every path through a resized cell and leaves cycle B (the accumulator's cone) and the vector lanes alone. The slack-share table and revision B1's read-out paths are measured on the trial and on the new base against release 1.2's.
     - the clock-tree stage's sizing (flow/cts.tcl, recover_margin), make slack-share and make a-readout on the trial's database against release 1.2's (runs/21); revision B's cell count and revision B1's sign-off on the new base
   * - P2
     - high
     - The floorplan sizes the outline from the synthesized area at 54%. The die is 2,898,489 um2 against the goal of 2,898,500 um2, and about 330 um2 more cells widen the core by one 0.48 um site to 2,899,221 um2, so the goal fails on all three revisions.
     - Release 1.2's outline, 1902.72 x 1523.34 um, is a fixed setting of this base. The starting utilization is recorded and stays within the target check's tolerance.
     - the floorplan report and make check-targets on the trial (runs/21); the die-area goal in the three sign-off runs of the new base
   * - P3
     - medium
     - Moving clock gates toward the roots of their subtrees undoes the leaf-level gate copies. Run 04, with gates on die-wide subtrees, read 2.36 ns of skew, setup -2.51 ns and hold -5.36 ns, and a gate high in the tree sees its clock early, so the enables from the stream ports lose time on the worst paths.
     - The gate copies stay. A buffer above the gates is made smaller only where its sinks' slew allows, and the band balance follows. The port-derived enables are timed at their gates.
     - make clock-report and the sign-off command's clocks and timing groups on the trial (runs/21)
   * - P4
     - medium
     - A goal of 35.0 mW needs 4.0 mW, and the plan showed 1.25 mW on a wrong basis (one 16-iteration update per 172 us, where the workload holds ten updates and about 42 iterations).
     - The goal is set from the measurement and a trial of the measures, and entered in the locked limits before the closure. Estimates are computed over the sign-off's workload window.
     - make power-report (runs/20), make power-macro-estimate and make power-whatif, and the trial's sign-off power (runs/21)
   * - P5
     - medium
     - Synthesis is flat and names combinational cells by number, so the per-instance power file can be summed by unit for registers, macros and named flow cells only. About 32,000 logic cells, the Booth multipliers among them, have no unit.
     - A cell without a unit is given the units of the registers in its fan-out cone, its power shared equally among them, and the table states the rule.
     - make power-report's table by unit (runs/20)
   * - Q1
     - high
     - The sizing may take any path down to 0.545 ns, and route repair only lifts a path to zero. read_data[2], routed at 0.90 ns and sized to 0.56 ns, would then carry revision B's STATUS bit 15 term on the same read decode, and revision B1's read-out would read 0.46 to 0.56 ns against the 0.595 ns it needs, so revision B1 would need base layers.
     - Revision B1's read-out cones (read_data[2], irq_request and the IRQ_ENABLE write path) are left out of the sizing, as cycle B is, and every functional route repair pass holds their endpoints at their needs by a clock-pin setup uncertainty raised by the need. make b1-needs reads the needs on revision B's final database, and make b1 runs it first.
     - flow/route_repair.tcl (recover_stage, readout_needs); make b1-needs and make b1-needs-fails on revision B's database; revision B1's sign-off
   * - Q2
     - medium
     - With A_REN following the enable, a write is billed at the Liberty row with A_REN high, 91.42 pJ against 80.02 pJ (512x64) and 72.56 against 63.44 pJ (256x64). A count that bills writes at 80.0 pJ reads 15.62 mW where the macros would draw 15.89 mW, over the 15.7 mW bound.
     - A_REN is high only on a read (enable high, write low), and the count bills each clock by the Liberty row of the sampled pins, idle rows included.
     - the SRAM wrappers; make macro-count in make signoff, and make macro-count-fails on a log with every write's A_REN high (16.098 mW)
   * - Q3
     - medium
     - macro_power_mw holds each SRAM's whole power, its data and address pins included, and the locked goal subtracts it. A count of clock-pin energy alone would leave those pins' energy (0.476 mW over the seven macros on the trial) out of both bounds and out of the block's figure.
     - The count replaces only the clock-pin energy. The other pins' energy and leakage are the command's per-instance figure less its own clock-pin rule, and go into the counted macro figure and the block's power.
     - make macro-count (other pins 0.476 mW of 15.621 mW on the trial's power run)
   * - Q4
     - medium
     - The goal of 23.9 mW comes from the trial's 23.68 mW, whose sizing ran on the placement estimate that the closure rejects, so the closure may give some of that saving back. The plan also called all 7.75 mW of the command's macro fall its rule, where 1.2 mW of it is the counted saving.
     - The margin is stated against the sizing's whole measured share, 0.12 to 0.14 mW, before the new enables. Each measure's saving is recorded on the closure's databases, and a miss stays listed with its figure and cause.
     - the logic power goal in the three sign-off runs; the estimates against the measured savings in the run record
   * - Q5
     - medium
     - The plan put revision B1's read-back tap on the read mux's term for STATUS bit 2. The new bit is IRQ_ENABLE bit 2 at 0x08, so with STATUS's select tapped, IRQ_ENABLE would read back 0x3 after a write of 0xFFFFFFFF and STATUS bit 2 would read 1 whenever IRQ_ENABLE.sat is set.
     - The tap is the IRQ_ENABLE read select, the term behind bits 0 and 1, ORed into read_data[2]'s next state. make a-readout finds it by simulating the netlist against that function, and checks the change by simulating it too.
     - flow/b1_find.tcl; make a-readout-fails (the read select tied high, the two selects swapped); revision B1's bench, equivalence and sign-off

Checked and found to hold for revision B1:

- The write select already includes axil_clken and the AXI4-Lite reset copy,
  so bit 2 is taken once, at any time.
- A write of 1 to done in the cycle in which done rises leaves done and irq set.
- rst_n alone clears the new bit asynchronously, and shift mode holds it out of
  reset. axil_rst_n alone clears irq, which follows the flags again afterwards.
- done, sat and the new bit are reset before the reset copy that clears
  read_data and irq_request, so no new crossing appears.
- The new flop keeps its clock and scan connections, and its output drives
  three loads.
- At three bits IRQ_ENABLE stays under the clock-gating threshold of four
  flops, so the reference netlist also has an ungated flop with a hold mux.
- A size-1 input allows about 215 um of minimum-width wire at the antenna
  ratio, more than the 150 um reach.
- Eight to twelve cells from two groups are enough.

Not shown either way is hold into the new flop's D if write_data[2] is tapped
ahead of its neighbours' hold buffers. Revision B1's sign-off hold check
covers it.

Checked and found to hold for the power recovery plan:

- M3 is unused on the second beat of the K, B' and Pf' rows, and each C1
  beat uses one macro of its pair: 192 unused reads an iteration, 8,064 over
  the workload's 42 iterations, counted by the macro monitor (runs/20).
- Every P, D and R read in the schedule is used. The macro monitor does not
  count this.
- The Liberty figures for reads, writes and idle enables.
- Scan shift holds the inferred clock gates open through their scan enable.
- Revision B's leaf search walks only buffers from clk, so a gated leaf is
  never taken as ungated.
- IR drop (0.025% against 2.5%) and clock-pin slew (129 ps against 150 ps)
  leave room.

The lanes' capture of a pair's word fired only when M0 or M2 was read, so with
an enable for each macro it must fire when either macro of the pair is read.
The matrix memory does this, and every bench run passes against the frozen
traces with it. Not shown either way by the review: whether a goal near
35 mW is reachable, the enable slack of gates moved up the tree, the run time
with power recovery added, new mutant survivors while the bench is locked, and
whether revision B1 still routes on Metal1 to Metal3 on a re-placed base.
