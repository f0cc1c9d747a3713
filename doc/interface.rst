Mooring-QP interface
====================

Mooring-QP takes a problem frame on its input stream, solves it, and sends the
input trajectory on its output stream. A host configures it and reads its
status over AXI4-Lite. This document gives everything that is seen at the
ports, so that a testbench or a driver can be written from it alone. The
arithmetic and the method are in the specification.

The block ships in three revisions. Revision A is the base design, revision B
rounds MAC results to nearest even and adds the saturation flag STATUS.sat,
and revision B1 is revision B with one more interrupt enable, IRQ_ENABLE.sat.
Everything below holds for all three unless the text names a revision.

Ports
-----

===================== ===== ======== ======== ===========================================================
port                  dir   width    clock    function
===================== ===== ======== ======== ===========================================================
clk                   in    1                 core clock, 115 MHz
rst_n                 in    1        async    core reset, active low
axil_clken            in    1        clk      high in the clk cycle that ends on a rising edge of axil_clk
axil_rst_n            in    1        async    AXI4-Lite reset, active low
s_axis_tdata          in    64       clk      problem frames from the DMA
s_axis_tvalid         in    1        clk
s_axis_tlast          in    1        clk      last beat of a frame
s_axis_tready         out   1        clk
m_axis_tdata          out   64       clk      input trajectory to the PWM block
m_axis_tvalid         out   1        clk
m_axis_tlast          out   1        clk      last beat of a trajectory (stage 14)
m_axis_tready         in    1        clk
s_axil_awaddr         in    8        axil_clk byte address
s_axil_awvalid        in    1        axil_clk
s_axil_awready        out   1        axil_clk
s_axil_wdata          in    32       axil_clk
s_axil_wstrb          in    4        axil_clk byte enables
s_axil_wvalid         in    1        axil_clk
s_axil_wready         out   1        axil_clk
s_axil_bresp          out   2        axil_clk OKAY (0) or SLVERR (2)
s_axil_bvalid         out   1        axil_clk
s_axil_bready         in    1        axil_clk
s_axil_araddr         in    8        axil_clk byte address
s_axil_arvalid        in    1        axil_clk
s_axil_arready        out   1        axil_clk
s_axil_rdata          out   32       axil_clk
s_axil_rresp          out   2        axil_clk OKAY (0) or SLVERR (2)
s_axil_rvalid         out   1        axil_clk
s_axil_rready         in    1        axil_clk
irq                   out   1        axil_clk level interrupt
test_mode             in    1        static   0 in functional use
scan_en               in    1        clk      0 in functional use
scan_in               in    8        clk      scan chain inputs
scan_out              out   8        clk      scan chain outputs
===================== ===== ======== ======== ===========================================================

The AXI4-Lite clock is the core clock divided by two. It is made inside the
block by a clock gate from clk and axil_clken, so axil_clken must be high in
every second clk cycle and low in the others. Every AXI4-Lite input is sampled,
and every AXI4-Lite output changes, on the rising clk edge that ends a cycle in
which axil_clken is high.

Every stream and AXI4-Lite transfer follows the usual valid and ready
handshake: a beat is taken on a rising edge at which both are high, and an
asserted valid with its data is held until it is taken.

Input frames
------------

A frame is a series of segments. Each segment is a header beat followed by its
payload beats. The header beat is:

========= =====================================================================
bits      field
========= =====================================================================
7:0       kind: 1 matrix rows, 2 reference, 3 initial state
8         last: this segment ends the frame
24:16     start address
47:32     payload beat count
others    ignored
========= =====================================================================

A payload beat carries four Q3.12 elements, element e in bits 16e+15:16e.

========= ============================ ================================ ===========================
kind      start address                payload                          legal range
========= ============================ ================================ ===========================
1         matrix row address           four beats a row: M0, M1, M2, M3 count a multiple of 4, start + count/4 <= 512
2         R word                       one word a beat                  start + count <= 63
3         staged x_0 word              one word a beat                  start + count <= 3
========= ============================ ================================ ===========================

The matrix row layout and the R layout are given under Memories in the
specification. The beat for Mn of a row holds its columns 4n to 4n+3. For the
staged x_0, word w holds elements 4w to 4w+3.

tlast must come with the last payload beat of the segment whose last bit is
set, and with no other beat. A count of zero is out of range.

Frame errors
^^^^^^^^^^^^

A frame error is found at the beat that shows it:

===== ============== =============================================================
cause name           found at
===== ============== =============================================================
0     kind           a header beat with an unknown kind
1     range          a header beat whose count is zero, not a multiple of 4 for
                     matrix rows, or reaches past the memory
2     early tlast    tlast on a header beat, or on a payload beat that is not the
                     last beat of the last segment
3     late tlast     the last payload beat of the last segment without tlast
===== ============== =============================================================

When one beat shows more than one cause, the lowest cause number is reported.

Every payload beat taken before the error is written, the beat that carries an
early tlast or lacks a late one included. A header with an error writes
nothing. After the error, beats are taken and dropped up to and including the
next tlast (at once, for an early tlast). The error sets STATUS.frame_error
and STATUS.frame_error_cause and clears the three valid flags below.
Note that the beats written before an error cannot be seen at the ports,
because a start needs every kind of data to be written again in whole.

Valid flags
^^^^^^^^^^^

STATUS has a valid flag for each kind of problem data: matrix_valid,
reference_valid and state_valid. A flag is set at the end of a good frame (one
with no error) in which one segment of its kind wrote its whole range (matrix
rows 0 to 506, R words 0 to 62, x_0 words 0 to 2). Frames that write part of a
range are good, and change no flag. A frame error and rst_n clear all three.
problem_valid is the AND of the three, and a start needs it.

warm_valid is set when a solve completes, together with STATUS.done. It
is cleared by rst_n and by a frame error. A warm start while it is clear runs
as a cold start.

Solves and the output stream
----------------------------

A solve starts in either of two ways:

- at the end of a good frame, when CTRL.run is 1 and problem_valid is 1 after
  the frame's flags have been set, or
- on a write of 1 to CTRL.start, when the core is not busy and problem_valid
  is 1. Otherwise the write answers SLVERR and has no effect.

In both cases CTRL.warm selects a warm start (the value written with the start
bit, for a start by register). The core then runs the solve of the
specification and sends z_0 to z_14, one stage a beat, on the output stream
(elements 0 to 3 are axes 0 to 3), with tlast on z_14. STATUS.done and
warm_valid are set at the clk edge after the one that takes the last output
beat. STATUS.converged, STATUS.iterations and RESIDUALS then
give the outcome of the solve.

STATUS.busy is 1 from the first beat of a frame until its outcome is known,
two cycles after its tlast beat, and from the start of a solve until
STATUS.done is set. While a solve or its output runs, the
input stream takes no beat (s_axis_tready is 0). After the tlast beat of a good
frame that starts a solve, the input takes no further beat until that solve's
output is done.

For an update the host typically sends one frame with every segment, CTRL.run
set, and collects the trajectory from the output stream. With eight lanes an
iteration takes at most 1,400 cycles, a solve of 16 iterations at most 22,425
cycles, and an update from the first input beat to the last output beat at most
28,750 cycles (250 us).

Registers
---------

The AXI4-Lite address is a byte address. Bits 1:0 are ignored, and every
register is 32 bits. Two 16-bit fields share a register where shown, and every
16-bit value is a Q3.12 code.

======= ============ ======== ============ =====================================================
offset  name         access   reset        fields
======= ============ ======== ============ =====================================================
0x00    CTRL         RW       0            0 start (write 1, reads 0), 1 run, 2 warm
0x04    STATUS       RO, W1C  see below    see below
0x08    IRQ_ENABLE   RW       0            0 done, 1 frame_error, 2 sat (revision B1 only)
0x0C    ITER_LIMIT   RW       16           4:0 iteration limit, 1 to 16
0x10    TOL          RW       0            15:0 TOL_PRIMAL, 31:16 TOL_DUAL (unsigned)
0x14    RHO          RW       0x1000       15:0 rho
0x18    Q01          RW       0            15:0 Q_0, 31:16 Q_1
0x1C    Q23          RW       0            Q_2, Q_3, and so on up to
0x2C    Q1011        RW       0            Q_10, Q_11
0x30    R01          RW       0            R_0, R_1
0x34    R23          RW       0            R_2, R_3
0x40    X_BOUND0     RW       0x7FFF8000   15:0 X_MIN_0, 31:16 X_MAX_0, and so on up to
0x6C    X_BOUND11    RW       0x7FFF8000   X_MIN_11, X_MAX_11
0x70    U_BOUND0     RW       0x7FFF8000   15:0 U_MIN_0, 31:16 U_MAX_0, and so on up to
0x7C    U_BOUND3     RW       0x7FFF8000   U_MIN_3, U_MAX_3
0x80    RESIDUALS    RO       0            15:0 primal, 31:16 dual, of the last residual test
0x84    SOLVE_CYCLES RO       0            15:0 clk cycles of the last solve, start to last residual test
0x88    PERF         RO       0            10:0 longest iteration, 21:16 longest forward stage, in clk cycles
======= ============ ======== ============ =====================================================

The cycle counts let the host check its timing margin. SOLVE_CYCLES stops at
65,535. PERF counts an iteration from the first cycle of its terminal stage,
after the four cycles that load xref_15 and s, to the cycle of its residual
test. At eight lanes it reads 1,091, five cycles less than the 1,096-cycle
iteration period. A forward stage is counted from its first matrix read to the
first matrix read of the next stage. PERF is cleared when a solve starts and
then holds the longest iteration and forward stage of that solve so far.

STATUS:

===== ================== ======= ======================================================
bits  field              access  meaning
===== ================== ======= ======================================================
0     busy               RO      a frame is open, or a solve or its output runs
1     done               W1C     the last output beat of a solve was taken
2     converged          RO      the last solve ended by the residual test
3     frame_error        W1C     a frame error was found
5:4   frame_error_cause  RO      cause of the last frame error (table above)
6     problem_valid      RO      matrix_valid and reference_valid and state_valid
7     warm_valid         RO      a warm start would run warm
12:8  iterations         RO      iterations of the last solve
15    sat                RO      revisions B and B1: a saturation in the running or last solve (revision A: reserved, reads 0)
16    matrix_valid       RO
17    reference_valid    RO
18    state_valid        RO
===== ================== ======= ======================================================

Every field resets to 0. Unlisted bits read 0.

irq is 1 while any of these terms is 1:

::

   STATUS.done & IRQ_ENABLE.done
   STATUS.frame_error & IRQ_ENABLE.frame_error
   STATUS.done & STATUS.sat & IRQ_ENABLE.sat & !running     (revision B1 only)

Here running is 1 from the start of a solve to its last output beat, that is
STATUS.busy without the open frame. The handler clears the cause by writing 1
to it in STATUS. The third term is described under Saturation interrupt below.

Saturation flag
^^^^^^^^^^^^^^^

In revisions B and B1, STATUS.sat tells the host whether the solve saturated
anywhere. It is set by a MAC result that saturates and by a saturating add or
subtract in a vector lane, as the specification defines them (Revision B,
Saturation flag). A clamp to the box bounds is not a saturation. In revision A the bit is
reserved and reads 0.

sat is set in the clk cycle of the event and reads 1 from the next clk edge.
It is cleared when a solve starts, in the cycle of the solve_start pulse one
clk cycle after the start is accepted, and it is cleared by rst_n. axil_rst_n
leaves it alone. It then holds until the next solve starts, so after done it
describes the last solve, and a warm start clears it like any other start. It
can be read at any time, busy included. A write to STATUS leaves it alone. In
revision B it raises no interrupt and has no bit in IRQ_ENABLE, so the host
must poll it.

Saturation interrupt
^^^^^^^^^^^^^^^^^^^^

Revision B1 lets a saturated solve raise the interrupt. It adds bit 2 (sat) to
IRQ_ENABLE and the third term of irq above, and changes nothing else. The
output stream and every cycle count are those of revision B. The bit is made
from spare cells of revision B's base as a change in metal only
(specification, Revision B1).

IRQ_ENABLE.sat behaves like the other two bits of the register:

=================== ================================================ =====================
item                revision B1                                      revisions A and B
=================== ================================================ =====================
reset               0, cleared by rst_n like bits 0 and 1            no bit
write               from bit 2 of a write to 0x08 with lane 0        ignored
                    enabled (WSTRB bit 0), taken at any time, busy
                    included
read                IRQ_ENABLE (0x08) bit 2                          reads 0
=================== ================================================ =====================

Software can therefore find out which revision it runs on by writing 1 to the
bit and reading IRQ_ENABLE back. A write of 0xFFFFFFFF, for example, reads back
0x7 on revision B1 and 0x3 on revisions A and B.

With IRQ_ENABLE.sat set, a solve that saturated raises irq when its output is
done, at the same time as IRQ_ENABLE.done would. The running term keeps a done
that the driver left set from an earlier solve from raising irq too early. Say
IRQ_ENABLE is 0x4, an unsaturated solve ends, and done is not cleared. If the
next solve runs 16 iterations and saturates in the first, STATUS.sat and
STATUS.done are both 1 about 195 us before its trajectory exists, but irq
rises only when its output is done. An open input frame is not running, so a frame that
does not start a solve leaves irq as it is.

The handler clears the request by writing 1 to STATUS.done, as in the other
revisions. STATUS.sat cannot be cleared by a write. A request left unserviced
ends when the next solve starts, because that solve is running and its start
clears STATUS.sat. STATUS.done stays 1, so with IRQ_ENABLE.done also set irq
stays high through the first term.

Each reset alone acts on the bit as on bits 0 and 1. rst_n clears
IRQ_ENABLE.sat at once, together with STATUS.done and STATUS.sat, and irq falls.
In shift mode the bit is held out of reset like every other flop. axil_rst_n
leaves the bit as it is and holds irq at 0, and once the interface has left
reset irq follows the flags and enables again, so a request that was standing
shows again.

Access rules
^^^^^^^^^^^^

- A write takes effect only in the byte lanes whose WSTRB bit is 1. A write to
  CTRL acts on start only when lane 0 is enabled.
- Writes to CTRL, ITER_LIMIT, TOL, RHO, Q, R and the bounds while busy answer
  SLVERR and change nothing.
- Writes to STATUS (write 1 to clear) and IRQ_ENABLE are taken at any time.
  IRQ_ENABLE ignores bits 31:2 of the write data in revisions A and B, and bits
  31:3 in revision B1.
- A write to ITER_LIMIT with lane 0 enabled whose bits 4:0 are 0 or more than
  16 answers SLVERR and changes nothing. Bits 31:5 are ignored.
- A write to RESIDUALS, SOLVE_CYCLES or PERF, and any access to an address not
  in the table, answers SLVERR and changes nothing. Such a read returns 0.
- The slave takes one write and one read at a time. AWREADY and WREADY rise
  together, once both AWVALID and WVALID are high. When a read and a write
  reach the registers together, the write is done first.

Where two requests meet
^^^^^^^^^^^^^^^^^^^^^^^

=============================================================== ===========================================================
case                                                            outcome
=============================================================== ===========================================================
CTRL.start while a frame is open                                SLVERR, no effect
CTRL.start during a solve or its output back-pressure           SLVERR, no effect
CTRL.start in the cycle in which a frame's first beat is taken  the beat is taken, the start answers SLVERR
CTRL.start while problem_valid is 0                             SLVERR, no effect
a frame arriving during a solve or its output                   held off (s_axis_tready is 0) until the output is done
write 1 to clear in the cycle of a new event                    the flag stays 1 and irq stays asserted
configuration write while busy                                  SLVERR, no effect
read and write together                                         the write is done first
read of STATUS in the clk cycle in which sat is set             sat reads 0, and 1 from the next cycle
read of STATUS one cycle after a start is accepted              sat reads the last solve's value, and 0 from the next cycle
read of STATUS together with a CTRL.start that starts a solve   the write is done first, and the read returns sat = 0
sat set and cleared in one cycle                                cannot happen, because saturation events come only from a
                                                                running solve and a start is refused while busy
write of IRQ_ENABLE in the cycle in which done rises            the write acts first, and irq follows the written bits with
                                                                no pulse of the old ones. This holds up to one clk edge
                                                                after done rises. A clear taken later leaves irq high for
                                                                at least one axil_clk cycle. The bits read back as written.
solve start while a saturation request stands                   in revision B1 the request ends at the start. STATUS.done
                                                                stays 1, so irq stays high if IRQ_ENABLE.done is set
done left set by an unsaturated solve, then a saturated solve   in revision B1 with IRQ_ENABLE = 0x4, irq stays low while
                                                                the saturated solve and its output run, and rises when its
                                                                output is done
=============================================================== ===========================================================

Latencies
---------

The figures below are those of this implementation, in clk cycles, and the
testbench holds them through its frozen trace. A driver should rely only on the
handshakes.

- A payload beat taken in cycle t is written into its memory in cycle t+3. The
  outcome of a frame (good or error) is known in cycle t+2 after its tlast beat,
  and s_axis_tready is 0 for the two cycles after every tlast beat, so the first
  beat of the next frame can be taken three cycles after the previous tlast.
- With BREADY and RREADY high, the B or R beat is valid from the second axil_clk
  edge after the transfer (four clk cycles). A new write is taken at the
  earliest two axil_clk cycles after the B beat. A write and a read that wait
  together are done write first, the read one axil_clk cycle later.
- STATUS.busy reads the busy state of the previous clk cycle.
- A write to CTRL with the start bit set (and lane 0 enabled) holds s_axis_tready
  at 0 for one cycle, also when the start is refused. No beat is lost.
- A solve starts one cycle after its start is accepted. The first output beat is
  valid six cycles after the end of the solve, and with m_axis_tready high the 15
  beats take 19 cycles (three beats every four cycles).
- SOLVE_CYCLES reads the number of cycles from the start of the solve to its end,
  and during a solve the count so far.
- irq follows a change of STATUS or IRQ_ENABLE after one clk edge and the next
  axil_clk edge.

Resets
------

Both resets are asserted asynchronously and released inside the block through
synchronizers. The core reset takes effect at once and ends two clk cycles
after rst_n rises. The AXI4-Lite interface is outside the core reset and sees
rst_n only at axil_clk edges, so the core reset never changes its outputs in
the middle of an axil_clk cycle.

rst_n alone returns the solver, both streams and every register of qp_regs to
their reset values, including the stage offset, the valid flags, STATUS.sat
in revisions B and B1, and IRQ_ENABLE.sat in revision B1. The contents of the
SRAMs are kept but are no longer valid. While it is asserted, s_axis_tready and
m_axis_tvalid are 0, and an output beat not yet taken is abandoned.

The AXI4-Lite port takes no transfer into the core while the core is in reset:

- AWREADY, WREADY and ARREADY are 0 from the first axil_clk edge after rst_n
  falls until the core has left reset. A READY that is already high when rst_n
  falls stays high up to that edge.
- A transfer taken at that edge, and every access taken before it and not yet
  answered, is answered with SLVERR (read data 0) and has no effect. The
  answer is given at the first axil_clk edge after the first clk edge that
  follows the fall, or at the first edge after the transfer if that is later.
  An access that the registers had already answered before rst_n fell can
  still be answered normally at the first of these edges.
- This holds also for a pulse on rst_n shorter than a clk cycle, which resets
  the core even when no clk edge sees the pin low.
- The READY outputs can rise again from the second axil_clk edge after the
  core has left reset.

For example, with ARREADY high in the axil_clk cycle that ends at edge E and
rst_n falling 3 ns before E, a master that sees the port through 6 ns of
interconnect counts the read as taken at E. The port records it at E and
answers it with SLVERR and read data 0 at the next axil_clk edge.

axil_rst_n alone returns the AXI4-Lite interface and irq to reset. irq, BVALID
and RVALID are 0 as soon as axil_rst_n falls, also at power-up, and stay 0
until the second axil_clk edge after its release. The rest of the interface
samples axil_rst_n through a two-flop synchronizer on axil_clk, so AWREADY,
WREADY and ARREADY are 0 from the third axil_clk edge after axil_rst_n falls,
and axil_rst_n must be held low for at least two axil_clk cycles. The master is
reset with the interface and must hold ARVALID, AWVALID and WVALID at 0 while
axil_rst_n is low, as AXI requires. An access in flight and a response not yet
taken when axil_rst_n falls are abandoned, so no B or R beat for them follows
the reset, though a write whose handshake was complete before axil_rst_n fell
still takes effect. A running solve goes on, and STATUS keeps its flags, so
irq reflects them again once the interface has left reset.

In shift mode (test_mode and scan_en high) both synchronized resets are held
inactive, so every flop shifts.
