Run 11: revision B by make eco, and its first sign-off runs
===========================================================

`make eco` took revision B from revision A's final database (the build of
runs/10) to its own final database, netlist and GDS in build/eco/flow, and the
sign-off command ran on signoff/mooring_qp_eco.toml. Each row below is one
`make eco`, which takes about 20 minutes, most of it in detailed route and
antenna repair.

================================================ ========= ============ ======================================
variant                                          cells     cycle B      result
                                                 added     (flow)
================================================ ========= ============ ======================================
taps through buf_1, selects where result bit 0   126       +0.015 ns    sign-off -0.011 ns; equivalence
takes them                                                              failed on read_data[15]
new wires over 400 um buffered                   170       (flag D      34 size-1 buffers drove up to 0.21 pF
                                                           -1.502 ns)
taps of dlygate4sd1_1, selects on their most     133       -0.012 ns    the tap on the NAND3 ahead of the
strongly driven copy                                                    select's buffer chain cost 0.03 ns
taps of dlygate4sd1_1, selects on the last       125       +0.008 ns    the delay cells' larger footprint put
buffer of each chain                                                    the taps further from their drivers
taps through buf_1, read bit enters only where   133       +0.015 ns    sign-off: see below
read_data loads
================================================ ========= ============ ======================================

The equivalence check found the first STATUS change wrong. read_data[15]'s D
in revision A is A21OI(A1, A2, B1), where A1 is the inverted loaded value and
A2 = NAND2(hold, Q) keeps the register. The flag had been ANDed into A1 alone,
so with the STATUS address selected and the flag set the register took 1 while
it should have held. It now enters as NAND3B(hold, status, flag), only where
the register loads. The bench had not shown it, because read data is only
seen after a load.

The sign-off run of the last variant gave these misses (the other checks
passed, equivalence, frozen and the bench on the netlist among them):

::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.013553 ns, product_carry[0][3] to
                      broadcast[0][137]; 4 of 11849 endpoints miss, by 0.02829 ns in all
   FAIL  electrical   fanout: 21 pins over; worst _42349_/Y 9 (at most 8)
   FAIL  routing      opens: 124 of 48270 signal nets open: eco_tie_bit3_net (eco_tie_group0/D
                      on Metal1 ... does not reach eco_tie_bit3/Y) and 119 more
   FAIL  lvs          opens: 124 opens
   FAIL  parasitics   124 of 48266 loaded nets have no or partial parasitics

The fanout misses were taps on lane selects and on !saturate_high that
already drove eight loads. Such a tap now takes one of the eight loads over (a
scan input where there is one), and !saturate_high is tapped on a copy with
five. repair_design now holds the fanout limit too: one of its buffers had 13
loads. With that, the next sign-off run passed electrical, and read setup at
-0.009 ns, but the opens stayed (144 nets, every new one).

We first took the opens for a side effect of the antenna repair, whose diodes
went in with the new cells free to move, and locked every placed cell around
it. They were not: the new nets had never been routed. eco_place.tcl makes
them in a session of its own, and the incremental global route that
eco_route.tcl started on the routed database routed only the nets that
changed inside it, the destroyed ones. The new nets had no guides, so the
detailed router skipped them and reported no violation, and the flow's own
timing, which read the extracted parasitics, saw pin loads only on them. A
plain global route of the routed database takes exactly the nets without
wires, and eco_route.tcl now runs that in place of the incremental one.

The setup miss is cycle B. Sign-off's extraction reads revision A's cycle B
at +0.041 ns, 0.028 ns under the flow's +0.069 ns, and revision B costs it
0.054 ns in the flow, so the reserve does not cover the change at sign-off.
The cost lies in the taps on the carry chain of the lower adder (about
0.035 ns) and on the saturation selects (about 0.01 ns). Four ways of placing
lighter taps, above, did not bring it under 0.041 ns. The remaining way is
the one that E1's fix names, recovering slack in revision A at its cause: the
result of cycle B is distributed to the 40 registers of each bit by size-1
and size-2 buffers (place9048, 0.53 ns into 0.06 pF on the worst path), which
driver sizing in revision A's route repair can shorten. That needs a new
revision A database and a new one-commit sign-off, and is left open.

With the new nets routed, the flow's own timing of the next build read the
real wires: the flag's D input at -3.088 ns, through eco_no_vector_event
(nor4_2 into 0.22 pF, 2.38 ns) and a lane's cost event gate (and2_1 into
0.14 pF), whose repair had seen only pin loads. `make eco` therefore runs the
route twice, as revision A's route repair does: the second pass starts from
the first one's extraction, so repair_design and repair_timing see the new
wires. Its fill is taken out first; with it in place every site was taken and
legalization stopped (DPL-0036). The sign-off run of that build had not been
made when this record was written.

The second pass did not close it. With the new wires extracted, repair_design
fixed two capacitance misses and repair_timing took the flag's D input from
-3.088 ns to -1.967 ns (13 resized, 3 buffered), then stopped: it could not
buffer the lanes' taps (RSZ-0075, makeBufferedNet failed for
eco_tap_lane__10323_/X and eco_tap_lane__07040_/X). The selects arrive at up
to 7.3 ns and the vector event crosses about 1 mm to the flag, so the OR tree
needs strong gates and planned repeaters on its long wires rather than a
repair after the fact. That, and cycle B, are open:

=========================================== ============================
revision B, last build                       figure
=========================================== ============================
cycle B setup, sign-off (routing fixed)      -0.009 ns
flag D setup, flow, after the second pass    -1.967 ns
cells added (eco-count, first build)         126
=========================================== ============================
