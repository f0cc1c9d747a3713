Run 09: cycle B reserve against revision B
==========================================

Before revision A's netlist was frozen we took revision B into a copy of
revision A's routed database and timed it, to see whether the reserve that
cycle B keeps covers what the change costs. Revision B's gates were added on
existing nets by flow/eco_place.tcl (with the nets that flow/eco_nets.py found
by function), repaired, routed and extracted by flow/eco_route.tcl and
flow/eco_final.tcl, and timed at the slow corner by flow/eco_reserve.tcl on
the flow's extracted parasitics (the kit's rules scaled by the corner's
spread), as cycle B was measured in runs/08. The start was run 08's final
database. The one-commit run of run 10 rebuilt it with the same netlist and
DEF, byte for byte, so the figures hold for the frozen revision A.

The first trial took every new gate straight onto its net. Cycle B lost
0.135 ns and went to -0.066 ns, and the block's worst path went to -1.316 ns:
the stage-3 qualifier of the four lanes (the flop feed_weighted, which also
selects the lanes' multiplier operands) drove four new gates across the
vector band.

::

   _52160_/Y     6.108 ns -> 6.130 ns   (drives the propagate of bit 7, slack 0.069)
   _52169_/Y     6.392    -> 6.422
   _52308_/Y     7.540    -> 7.580      (carry into bit 27)
   _52586_/Y     8.967    -> 9.019      (result select, bit 9)
   slack         +0.069   -> -0.066 ns  into u_mac_engine.broadcast[0][137]

The tie test's inputs lie on the lower adder's carry chain, with 0.07 to
0.3 ns of slack, and a 2-input XOR with its wire adds about 9 fF to each. In
the second trial every net of revision A that gains a load gets it through a
size-1 buffer placed beside the net's driver (about 2 fF and no wire), and
the STATUS read gates sit beside the read mux. That is 123 cells, 130 after
the repair's buffers, and the loss fell to 0.054 ns:

::

   whole block                             +0.015 ns  product_carry[0][3] -> broadcast[0][137]
   cycle B into the broadcast registers    +0.015 ns
   cycle B into the accumulator            +0.168 ns
   cycle B into the result word            +0.299 ns
   saturation flag D                       +0.733 ns  via eco_tap_select_a, eco_mac_saturation_any
   through the tie test                    +1.715 ns
   through the vector event                +1.528 ns
   through the STATUS read bit             +0.925 ns

The worst path through a vector-lane tap keeps +1.06 ns (lane 1, cost).

=============================== ============ ============ ============
slow corner, extracted          revision A   trial 1      trial 2
=============================== ============ ============ ============
cycle B (broadcast registers)   +0.069 ns    -0.066 ns    +0.015 ns
cycle B (accumulator)           +0.209 ns    +0.081 ns    +0.168 ns
saturation flag D                            +0.610 ns    +0.733 ns
whole block                     +0.030 ns    -1.316 ns    +0.015 ns
cells added                                  94           130
=============================== ============ ============ ============

Revision B needs 0.054 ns of cycle B, and revision A keeps 0.069 ns, so in
the flow's timing the reserve covers the need with 15 ps to spare. Sign-off's
extraction reads revision A's cycle B 0.028 ns lower, at +0.041 ns (runs/10),
and there the reserve does not cover the need: revision B's first sign-off
read cycle B at -0.011 to -0.014 ns (runs/11). The recovery in revision A has
not been made yet.

The trial's own reports in both modes read setup +0.015 ns (func, slow), hold
+0.032 ns (func, fast) and hold -0.008 ns (shift, fast, the s_axil_wstrb input
that revision A's flow reads the same way and sign-off passes). The trial was
not checked for equivalence with revision B's RTL; that belongs to revision
B's own sign-off.
