Run 14: shift-mode hold of the hand-off views, and Via3 in extraction
====================================================================

Release 1.0's views, read back through the delivered netlist, shift SDC and
fast SPEF, gave a hold WNS of -0.008 ns in shift mode at the fast corner on
both revisions (TNS -0.016 ns on revision A), while the sign-off command's own
extraction passed hold at +0.013 ns. A chip top timing the block with the views
would see a violation. We read the worst paths on revision A's views of run 13
in one OpenSTA session each, with the same netlist and SDC and the two sets of
parasitics::

   flow's fast SPEF      s_axil_wstrb[1] -> u_axil_if.write_strobe[1]$_DFF_P_/D   -0.0076  (VIOLATED)
   sign-off's fast SPEF  s_axil_wstrb[1] -> u_axil_if.write_strobe[1]$_DFF_P_/D   +0.0260  (MET)

The input's external delay counts from the late clock arrival at the
reference register u_vector_unit.g_lane[1].u_lane.reference[2]$_DFF_P_ in the
vector band, and the capture is an axil_clk register in the south band. The
capture clock is within 20 ps in both readings, but the reference arrival is
0.7934 ns with the flow's parasitics and 0.8437 ns with sign-off's. Almost all
of the difference is on the trunk to the vector band's tap: the slew at
clkbuf_band_2/A is 51 ps against 68 ps, and every stage below it follows.

Sign-off's extraction sets the resistance of every via layer before it
extracts. The kit's technology LEF gives Via1, Via2 and Via4 20 ohm, but has
Via3's line commented out, so the flow's extraction took every Via3 as a
short. The clock trunk climbs to Metal5 and back many times, so it was read
too fast. With Via3 set to 20 ohm before extraction, the same database read
back at +0.0158 ns on that input. The remaining 10 ps against sign-off's
reading were not traced.

Fix
---

Every extraction of the flow (route repair, the final stage, revision B's
final stage and the hand-off's typical corner) now sets Via3 to 20 ohm first,
through one procedure in flow/common.tcl. The route repair therefore sees the
clock and signal delays that sign-off sees, and the delivered SPEF files are
the ones that the views' read-back uses.

The hand-off check now fails when the read-back of any mode and corner shows
negative setup or hold slack, where before it only required the views to link
and constrain every endpoint. It was seen to fail on release 1.0's views::

   handoff: FAIL netlist_shift_fast_1p32V_m40C: linked, every endpoint constrained, setup WNS   8.333 ns TNS     0.000 ns, hold WNS  -0.008 ns TNS    -0.016 ns, clk 0.877 ns at u_vector_unit.g_lane[1].u_lane.reference[2]$_DFF_P_/CLK
   [ERROR FLW-0131] 1 hand-off checks failed

Because that check can now fail on timing, make signoff builds the views
first (make handoff-views) and runs the check with the project's other checks
after the sign-off runs, so that a miss there does not stop revision B's build
or the sign-off runs. The figures of both readings on release 1.1 are in
runs/16.

============================================== =============== ===============
reading of revision A's run 13 views           shift fast hold TNS
============================================== =============== ===============
flow's SPEF (Via3 as a short)                  -0.0076 ns      -0.016 ns
flow's extraction with Via3 at 20 ohm          +0.0158 ns      0.000 ns
sign-off's SPEF                                +0.0260 ns      0.000 ns
============================================== =============== ===============
