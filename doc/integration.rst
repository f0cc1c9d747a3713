Mooring-QP integration notes
============================

Mooring-QP is one flat hard block, `mooring_qp`, of 1902.72 x 1523.34 um in
IHP SG13G2, with its seven SRAM macros inside. The chip top places it as a
macro, connects its supply on TopMetal2 and times it with the Liberty models or
with its netlist and parasitics. The block ships in two revisions, A (the
base) and B (the functional ECO, see Revision B below), with the same outline,
pins and pin order. The views below are written from each revision's final
routed database. From release 1.1 the block contains 128 groups of spare cells
for metal-only changes (specification, Spare cells). They sit inside the
outline on the block's own rows, supply and clock, and the chip top needs
nothing for them. Revision A's figures below are read from the views of the
release 1.1 base that the scripts of commit b795284 build, written by
`make handoff` in the build of runs/16, on which the sign-off command's run
passed. The release 1.1 build from a fresh clone of commit 2516c93 (runs/17)
wrote a check file byte for byte the same for each revision. Read back through these views, functional mode has a setup WNS of
+0.105 ns at the slow corner.

Views
-----

`make handoff` builds every view from the final database into
`build/flow/handoff/` (the folder follows `FLOW_BUILD`), and runs the final
stage first if its inputs have changed. Every OpenROAD step is rebuilt only
when the content of its inputs changes. Stamps, logs and intermediate files are
kept in `handoff/work/`.

=================================== ==========================================================
file                                contents
=================================== ==========================================================
mooring_qp.gds                      layout, as streamed by the final stage
mooring_qp.lef                      abstract with outline, pins and obstructions
mooring_qp.v                        netlist (no supply ports)
mooring_qp_slow_1p08V_125C.lib      timing model, functional mode, one file for each corner
mooring_qp_typ_1p20V_25C.lib
mooring_qp_fast_1p32V_m40C.lib
mooring_qp_slow_1p08V_125C.spef     parasitics for each corner
mooring_qp_typ_1p20V_25C.spef
mooring_qp_fast_1p32V_m40C.spef
mooring_qp_func.sdc                 constraints of each mode, as read on the final database
mooring_qp_shift.sdc
mooring_qp_pins.txt                 pin order and supply straps
check.txt                           the checks listed at the end
=================================== ==========================================================

The slow and fast parasitics are the kit's nominal extraction scaled by 1.11
and 0.89, as sign-off uses them, and the typical file is the nominal
extraction. The SDC files are written by OpenSTA after reading the block's own
constraints, so the reference pins of the port budgets are resolved to
register pins of the netlist and the files need nothing outside themselves.
The reasons for the exceptions are given in the block's constraint files and
under Port budgets below.

Timing models
^^^^^^^^^^^^^

Each model is written from the routed netlist with its corner's parasitics, in
an OpenROAD session that holds that corner only. The models cover functional
mode. They contain no derate, so the top applies its own OCV. Each has 754 arcs
in 377 arc sets: 131 setup and 129 hold checks, 115 clock-to-output arcs and
the clock insertion delay of clk.

Some pins have no arc, for these reasons:

- test_mode and scan_en are held at 0 in functional mode.
- s_axil_awaddr[1:0] and s_axil_araddr[1:0] are not used.
- s_axil_bresp[0] and s_axil_rresp[0] are constant 0.
- rst_n and axil_rst_n have setup arcs only (see Resets).

The models were made without driving cells on the input ports, because
OpenSTA adds a port's driver into every arc from it and the top adds its own
driver again. The AXI4-Lite arcs are related to clk, because a model keeps only
clocks whose pin is a port (see Clocks). The clock-to-output arcs give the
late arrival only, so hold at the top on block outputs should be confirmed with
the netlist and the fast parasitics.

====================== ==================== ==================== =========================
corner                 clk insertion, min   clk insertion, max   clk to m_axis_tdata[0]
====================== ==================== ==================== =========================
slow_1p08V_125C        1.254 ns             2.211 ns             2.498 ns
typ_1p20V_25C          0.809 ns             1.376 ns             1.570 ns
fast_1p32V_m40C        0.532 ns             0.879 ns             1.015 ns
====================== ==================== ==================== =========================

Insertion delays are for a rising clk. The clock-to-output figure is for a
rising output into 0.010 pF. Note that the kit's fast SRAM views are
characterized at -55 C, while the standard cells of the fast corner are at
-40 C.

Pins
----

Every signal pin is 0.2 um wide and reaches 0.72 um in from the die edge, on
Metal2 on the south edge and on Metal3 on the west and east edges. The north
edge has no pin. `mooring_qp_pins.txt` lists every pin with its centre, edge by
edge, south and north from west to east, west and east from south to north.
The order within a group was chosen by the pin placer, so the top must take it
from that file.

========= ========================================== ======= ==========================
edge      pins                                       count   position (um)
========= ========================================== ======= ==========================
west      s_axis_tdata, tvalid, tlast, tready        67      y = 752.64 to 808.08
east      m_axis_tdata, tvalid, tlast, tready        67      y = 425.04 to 480.48
south     scan_in[i] and scan_out[i], in pairs        16      x = 109.44 to 1775.04
south     AXI4-Lite and irq                          95      x = 865.92 to 956.16
south     s_axil_awaddr[1:0], s_axil_araddr[1:0]      4       x = 381.12 to 384.00
south     rst_n, scan_en, axil_rst_n, test_mode,      6       x = 957.12 to 961.92
          axil_clken, clk
========= ========================================== ======= ==========================

The eight scan pairs sit about 237 um apart along the south edge, and clk is
the last pin of the centre group at x = 961.92 um. The abstract marks clk as
USE CLOCK.

Clocks
------

clk is the only clock pin. Inside the block it reaches the registers through a
trunk and a balanced tree in each cell band, with the insertion delays in the
table above. The AXI4-Lite clock axil_clk (57.5 MHz) is made inside from clk
by a clock gate that axil_clken opens in every second clk cycle, so it rises
with clk. axil_clken must come from a register on clk near the block and be
high in every second clk cycle. In the block's constraints, axil_clk is a
generated clock and the AXI4-Lite ports have 17.39 ns. In the models these arcs
are related to clk, so the top gives the AXI4-Lite paths two clk cycles for
setup, in step with axil_clken.

Every port budget in the SDC counts from the clock's arrival at one reference
register, the register nearest the mean arrival of its clock. The written SDC
names it with `-reference_pin`. Its late arrival, read back from the netlist
and parasitics, is:

====== ======== ========================================================= =========== ===========
mode   clock    reference pin                                             slow        fast
====== ======== ========================================================= =========== ===========
func   clk      matrix_data[70]$_DFF_P_/CLK                               1.993 ns    0.813 ns
func   axil_clk s_axil_rdata[4]$_DFF_PN0_/CLK                             1.897 ns    0.800 ns
shift  clk      u_mac_engine.product_carry[0][16]$_DFF_P_/CLK             1.990 ns    0.813 ns
====== ======== ========================================================= =========== ===========

The top must therefore deliver clk to the block's pin earlier than to its own
registers that exchange data with the block, by about these figures, so that
both sides see the same edge. Without that lead, the block's edge falls later
than the top's by the same amount, which the top must take out of its budget
for the block's outputs and out of the hold margin at the block's inputs.

Resets
------

rst_n and axil_rst_n are active low and asynchronous. Each is asserted at once
and released through a two-flop synchronizer in its own clock domain, so the
top can release it at any time. Each pin also feeds the D input of a two-flop
stage that makes a synchronously asserted copy, which gives it a setup arc in
the models (rst_n -0.90 ns and axil_rst_n -0.98 ns at the slow corner, in the
first entry of each table of revision A's views of runs/23). The AXI4-Lite
interface clears irq, BVALID and RVALID at once on axil_rst_n and takes the pin
otherwise only through its copy, so its READY outputs fall at the third
axil_clk edge after the pin, and the pin must stay low for at least two
axil_clk cycles (interface, Resets). The block's SDC bounds the path from each
reset pin to these flops at one clk period (8.695 ns) without clock latency
and drops its hold check, which the synchronizers make unnecessary. In shift
mode test_mode holds both synchronized resets inactive.

Power
-----

The block's supply pins are its TopMetal1 straps. They run north to south,
4.00 um wide, with a pitch of 50.40 um for each net and VSS 25.20 um west of
each VDD strap.

====== ========= ======= ======================= ===========================
net    layer     straps  strap centres x (um)    extent y (um)
====== ========= ======= ======================= ===========================
VDD    TopMetal1 37      53.16 to 1867.56        14.90 to 1508.85
VSS    TopMetal1 37      27.96 to 1842.36        14.49 to 1508.44
====== ========= ======= ======================= ===========================

The three straps of each net west of x = 160 um stop at y = 1361.70 um, 1.64 um
below the keep-out. Inside the block, TopMetal1 feeds Metal5 straps and Metal1
rails, and denser Metal5 straps over the SRAMs. The block has no shape on
TopMetal2 or TopVia2, and its abstract leaves TopMetal2 free. The top connects
the block with horizontal TopMetal2 straps and TopVia2 where they cross these
straps. The specification's static IR-drop limit (2.5% per rail) covers the
top's drop to these straps and the block's own drop below them together.

For the chip's power budget, the block draws the figures below on the
workload at the typical corner (1.20 V, 25 C). The sign-off command's figure
takes each SRAM's enable pins as independent, so the macros are given as
counted from their accesses, and the block's power is the command's figure
without the macros plus that count. The command's total is listed beside it
and is not the block's power.

=============================== ============ =================
figure                          release 1.2  next base, rev. A
=============================== ============ =================
without the macros (command)    24.11 mW     23.27 mW
macros, counted                 16.83 mW     15.62 mW
block                           40.93 mW     38.89 mW
command's total                 39.01 mW     30.41 mW
static IR drop, worst rail      0.025%       0.031%
=============================== ============ =================

The next base's figures are revision A's with the AXI4-Lite reset change, in
the repository's build (runs/23). Revision B of the next base is signed off
in the same build (runs/24): the command reads 30.435 mW, 23.291 mW without
the macros, and its macros count 15.584 mW, so it draws 38.875 mW. Revision
B1 of the next base is not made. In release 1.2 revisions B and B1 drew 0.04
and 0.07 mW less than revision A by the command's figure.

Keep-out
--------

The keep-out is the 160 x 160 um square at the northwest corner of the block
(x = 0 to 160 um, y = 1363.34 to 1523.34 um in block coordinates). It is left
for the eFuse bank, which sits by the die edge at its programming supply. The
block has no cell, wire, pin or supply strap there, only its boundary outline.
The abstract cuts the square out of its obstructions on Metal1 to TopMetal1 and
gives the block an L-shaped outline on the OVERLAP layer, so the top can place
the fuse bank in the corner and route to it on any layer.

Port budgets
------------

The budgets below are the external delays in the SDC, counted from the
reference arrival above. Each minimum is 0.0 ns.

====================================== ======== ========== =============== ================
ports                                  mode     clock      input max (ns)  output max (ns)
====================================== ======== ========== =============== ================
s_axis_tdata, tvalid, tlast            func     clk        3.9
s_axis_tready                          func     clk                        3.9
m_axis_tdata, tvalid, tlast            func     clk                        3.5
m_axis_tready                          func     clk        3.5
s_axil_* inputs                        func     axil_clk   9.6
s_axil_* outputs, irq                  func     axil_clk                   9.6
axil_clken                             func     clk        3.9
scan_in, scan_out                      func     clk        2.17            2.17
every port except clk and the resets   shift    clk        10.0            10.0
rst_n, axil_rst_n                      both     clk        0.0
====================================== ======== ========== =============== ================

The reset paths are bounded at 8.695 ns and have no hold check (see Resets).

clk has a period of 8.695 ns in functional mode and 40 ns in shift mode. Setup
uncertainty is 0.261 ns on clk and 0.522 ns on axil_clk in functional mode,
and 1.2 ns in shift mode, and hold uncertainty is 0.05 ns throughout. Cell and
net delays are derated by 0.95 (early) and 1.05 (late). The SDC drives the
inputs with sg13g2_buf_2 and clk with sg13g2_buf_8, and loads every output with
0.010 pF.
test_mode and scan_en are 0 in functional mode and 1 in shift mode.

Revision B
----------

Revision B is revision A with the functional ECO of the specification
(Revision B: rounding and the saturation flag): MAC results are rounded to
nearest even, and STATUS bit 15 is the sticky saturation flag. Nothing else
differs at the ports. The outline, the pins and the pin order file, the
supply straps, the keep-out, the clocks, resets and port budgets, and both
modes' SDC are those of revision A, and the timing models have the same 257
pins and 754 arcs. The chip top takes either revision by pointing its macro
at the other revision's views; no wiring, floorplan or constraint of the top
changes. Software sees the new numerics and may read STATUS.sat, which reads 0
in revision A.

`make eco-handoff` writes revision B's views into `build/eco/flow/handoff/`,
under the same file names as revision A's, with the same checks. It runs the
rules of `make handoff` on revision B's build (`make eco` first builds that
from revision A's final database).

`make eco-handoff` ran on revision B of release 1.1 in the build of runs/16,
on the revision B database that `make eco` had made from revision A's final
database there, and its check passed: the same 255 pins in the same order, the
same abstract size, pins, supplies and obstructions, 257 pins and 754 arcs at
every corner, and these figures against revision A's:

========================================= ===================== =====================
figure                                    revision A            revision B
========================================= ===================== =====================
clock to output, m_axis_tdata[0] (ns)     2.498, 1.570, 1.015   2.502, 1.573, 1.017
clock insertion, clk late (ns)            2.211, 1.376, 0.879   2.215, 1.379, 0.880
func, slow: setup WNS (ns)                0.105                 0.160
func, fast: hold WNS (ns)                 0.053                 0.053
shift, slow: hold WNS (ns)                0.162                 0.162
shift, fast: hold WNS (ns)                0.015                 0.015
========================================= ===================== =====================

The corner triples run slow, typical, fast. The timing rows are the views'
own read-back, as for revision A below.

Revision B1
-----------

Revision B1 is revision B with one metal-only change on the base's spare
cells (specification, Revision B1): IRQ_ENABLE bit 2 lets a saturated solve
raise irq once its output is done. The top sees the same abstract, the same
255 pins in the same order, the same supplies and obstructions, and the same
clock and port timing to within a picosecond. Only the register map gains a
bit. Software finds it by writing 1 to IRQ_ENABLE bit 2 and reading it back:
revision B1 returns the bit, revisions A and B return 0 (interface,
Saturation interrupt). A driver that writes all ones to IRQ_ENABLE reads 0x7
on revision B1 and 0x3 on A and B, and it then also gets the saturation
interrupt, so a driver for all three revisions should write the bits it
means.

`make b1-handoff` ran on revision B1's final database in the repository's
build, and its check passed with these figures against revision B's:

========================================= ===================== =====================
figure                                    revision B            revision B1
========================================= ===================== =====================
clock to output, m_axis_tdata[0] (ns)     2.502, 1.573, 1.017   2.502, 1.573, 1.017
clock insertion, clk late (ns)            2.215, 1.379, 0.880   2.215, 1.379, 0.880
func, slow: setup WNS (ns)                0.160                 0.160
func, fast: hold WNS (ns)                 0.053                 0.053
shift, slow: hold WNS (ns)                0.162                 0.162
shift, fast: hold WNS (ns)                0.015                 0.013
========================================= ===================== =====================

The shift-mode hold at the fast corner moves by 2 ps on paths that cross the
routed nets of the change. A top built for revision B takes revision B1's
views without other changes, since the masks that differ lie inside the block
and below Metal4.

Checks
------

`make handoff` reads every view back and writes `check.txt`. The check fails
on any mismatch below, and it was seen to fail on a copy of the views with
one pin taken out of the abstract and the slow model renamed as the fast one.

The abstract is read into a database that holds only the kit's technology LEF,
and the models with read_liberty.

=========================== ===================================================================
check                       result on the final database
=========================== ===================================================================
pin order                   255 signal pins (121 south, 67 west, 67 east), none north
abstract size               1902.72 x 1523.34 um, equal to the database's die
abstract pins               the 255 pins of the pin order, 121 on Metal2 and 134 on Metal3
abstract supplies           VDD and VSS, 37 TopMetal1 straps each, as in the pin order file
abstract obstructions       Metal1 to TopMetal1, none on TopMetal2, none in the keep-out
models                      257 pins (the supplies as pg_pins) and 754 arcs at every corner
model arcs                  the same arcs at every corner
clock to output             m_axis_tdata[0] 2.498, 1.570 and 1.015 ns (slow, typ, fast)
clock insertion             clk, late, 2.211, 1.376 and 0.879 ns (slow, typ, fast)
netlist, SPEF and SDC       link, constrain every endpoint and show no negative slack in both
                            modes at slow and fast
=========================== ===================================================================

Read back through the netlist, SPEF and SDC views, the block gives these
figures, within 1 ps of the flow's own timing of the final database. The
sign-off command's own extraction and timing of the same database read setup
+0.1296 ns and hold +0.0302 ns at worst over both modes and all corners
(runs/16). The SPEF files take Via3 at 20 ohm, which the kit's technology LEF
leaves out. Release 1.0's files took it as a short, and their read-back showed
-0.008 ns of hold in shift mode at the fast corner where sign-off read
+0.013 ns (runs/14).

====== ====== ================ ================ ===============
mode   corner setup WNS (ns)   setup TNS (ns)   hold WNS (ns)
====== ====== ================ ================ ===============
func   slow   0.105            0.000            0.162
func   fast   2.958            0.000            0.053
shift  slow   7.651            0.000            0.162
shift  fast   8.347            0.000            0.015
====== ====== ================ ================ ===============

The GDS was checked by hand in KLayout: its top cell is `mooring_qp` with the
same outline, it has no TopMetal2 or TopVia2 shape, and nothing but the
boundary lies in the keep-out. `make handoff` does not repeat that check.

The following were not checked. No top-level design has placed, routed or
timed the abstract and the models, so the models have not been compared with
the netlist in a top-level path. There is no timing model for shift mode, no
SDF and no power data in the models. DRC and LVS of the block at the top
level, and the IR drop of the top grid into these straps, were not run.
