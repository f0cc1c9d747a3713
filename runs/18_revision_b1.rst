Run 18: revision B1, a metal-only change on revision B's spares
================================================================

Revision B1 lets STATUS.sat raise the interrupt through IRQ_ENABLE bit 2
(specification, Revision B1). It was made by ``make b1`` on revision B's
final database of the repository's build (the build of runs/16 and 17), and
signed off there with ``make b1-signoff-run``, from the scripts of commit
ef976f4. The whole ``make b1`` took
13 minutes at 8 threads (18:31 to 18:44 by the build's file times):
synthesis of the reference 1, the slack read-out 2 (beside it), the
connections 1, the held copy 1, the route 7, the splice and the final
database 2, timing 2 and the GDS 1.

Slack before the change
-----------------------

``make b1-readout`` on revision B's final database, func mode, slow corner
for setup and fast for hold, from build/b1/flow/b1_readout.txt::

   u_regs.irq_enable\[0\]$_DFFE_PN0P_/D         setup   1.667  hold   0.293
   u_regs.irq_enable\[1\]$_DFFE_PN0P_/D         setup   1.650  hold   0.273
   irq_request$_SDFF_PN0_/D                     setup   6.242  hold   0.234
   read_data\[2\]$_SDFFE_PN0P_/D                setup   0.595  hold   0.266
   select     _09762_             setup   1.650  hold   0.492  loads 3  reach   55.3  cost 0.058
   done       u_regs.done         setup   3.290  hold   0.209  loads 4  reach   73.6  cost 0.077
   idle       _08340_             setup   3.591  hold   0.584  loads 1  reach  311.4  cost 0.327
   warm_term  _09650_             setup   1.741  hold   1.010  loads 1  reach   42.1  cost 0.044

Every tapped net and the write path had several times the cost of its tap or
spare, so no buffer beside a driver and no staging flop was needed. The
choice of spares, taps and the read-back point is in the specification.

The change
----------

The first try routed the touched nets with every other net held as special
wiring, and kept the four tapped nets that reach Metal4 as they were. The
router kept their wiring but never joined the new loads to them, and left a
short where a held Metal2 wire of net10071 covers the output pin of the
group's OAI gate. The second try branched each tapped net from its nearest
existing pin, which put the branch's Via1 on top of or beside the net's own
via on that pin (cut shorts and cut spacing, real errors once merged). The
third and kept form cuts each branch's pin out of the tapped net's own
straight Metal2 or Metal3 wire, lets the nets on Metal1 to Metal3 that cross
a used spare move (27 nets), and uses the two NOR gates and an inverter in
place of the covered OAI gate::

   [INFO FLW-0324] revision B1: 10 spares used, 25 nets touched
   b1_hold: 49169 nets held; 27 moved aside, 4 branches, 52 nets to route
   b1_route_check: PASS 6 violations, all at branch pins against their own nets
   b1_splice: 52 of 49221 nets spliced, 4 branches
   antenna nets       0

The six router violations are the abutments of the four branch pins with the
held pieces of their own nets, which merge into one wire in the splice. The
sign-off routing and DRC checks below read the merged layout.

Before the whole sign-off run, ``signoff run --only`` structure, equiv, rtl,
frozen and electrical were run on the first result, each with its own
``--out``, and all five passed (equiv 6 of 6 in 30 s, rtl 6 of 6 in 177 s,
frozen 13 of 13 with 0 cells changed and 51 nets rerouted).

Sign-off
--------

``make b1-signoff-run`` without ``--record`` passed every check but the
record, which has no row for a new configuration::

   PASS  frozen       13 of 13 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  rtl          6 of 6 items passed, 908 s
   PASS  routing      6 of 6 items passed, 699 s
   PASS  lvs          11 of 11 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 2777 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mooring_qp_b1: run once with --record, and commit it
   SIGNOFF FAIL mooring_qp_b1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The same target with ``SIGNOFF_RECORD=--record`` then wrote revision B1's
rows into runs/signoff.csv::

   PASS  slack        39 of 39 items passed, 206 s
   PASS  frozen       13 of 13 items passed, 490 s
   PASS  drc          3 of 3 items passed, 2741 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mooring_qp_b1: 30 passed; not applicable: rebuilt, levels, faults, record

It ran from 19:52 to 20:38. The DRC deck, which runs beside the other checks,
ended last at 2,741 s. The figures equal those of the run before it.

The frozen check held base_layers, clock_tree, pins, pin_order, outline and
ports with 0 changes each, and Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 with 0 changes each. Worst paths: setup +0.1166 ns
(vector lane 0 feed_weighted to lane 2 held_sum, as in revision B), hold
+0.0296 ns (shift, fast, s_axil_wdata[12] to its input flop, 1.5 ps below
revision B's +0.0311 ns).

Slack through the used spares on the final database (``make b1-paths``, the
flow's extraction), worst over both modes: the load mux 1.572 ns setup, the
read-back pair (inv_1, a21oi) 1.287 ns, which is the CTRL.warm term's
1.741 ns less 0.454 ns, and the interrupt gates 5.1 ns or more. Hold on the new
paths is 0.252 ns or more.

Own checks
----------

``make b1-own-checks`` in the repository's build:

- ``make b1-handoff``: every view read back, ``handoff: 0 failed``, hold
  +0.013 ns at worst (shift, fast).
- ``make b1-scan-flush``: ``scan-flush: PASS 8 chains, 5339 flops, 1368 shift
  cycles at 40 ns``.
- ``make b1-reset-x``: ``reset-x: PASS 17 control outputs known for 200
  cycles after reset``.
- ``make b1-spare-check``: ``spare-check: PASS used: 10 used spares hold the
  connections that the change listed``, with the other 1,655 spare gates,
  640 ties and 128 flops as the base planned them.
- ``make b1-spare-check-fails``: the check failed on the spare a21oi left off
  the list (``gates: 4 faults: spare_south_03_a21oi/A1 on
  spare_south_03_flop_scan_q not a tie of spare_south_03``) and on a listed
  XOR still on its tie (``used: 3 faults: ... spare_south_03_xor2/A is still
  on the tie spare_south_03_tielo_0``).

Mask list
---------

``make b1-mask-list`` compares the top cell's shapes, via cells included,
layer by layer, between revision B's and revision B1's GDS
(build/b1/flow/mask_list.txt)::

   layer datatype  shapes in base  shapes in change  removed  added
       8        0          169066            169073       17     24
      10        0          602885            603115      334    564
      19        0          233656            233663       17     24
      29        0          237082            237192      114    224
      30        0          329189            329427      227    465
   cell placements: 112229 in base, 112229 in change, 0 removed, 0 added
   layers that differ: 8/0 10/0 19/0 29/0 30/0

The change needs five masks: Metal1 (8), Via1 (19), Metal2 (10), Via2 (29)
and Metal3 (30). Every other layer and every cell placement is revision B's.

Revision B against B1
---------------------

From the sign-off reports of runs/16 (revision B) and this run (B1):

============================== ============== ==============
figure                         revision B     revision B1
============================== ============== ==============
setup slack, slow, func        +0.1166 ns     +0.1166 ns
hold slack, worst              +0.0311 ns     +0.0296 ns
hold slack, func, fast         +0.0527 ns     +0.0533 ns
cells placed                   50,602         50,602
cells added, removed, resized  149, 0, 4      0, 0, 0
spares used                    0              10 (two groups)
nets rerouted (frozen check)   469            51
wire, total                    3.489 m        3.491 m
wire, Metal2                   757,138 um     757,658 um
wire, Metal3                   1,331,111 um   1,332,503 um
wire, Metal4                   494,588 um     494,588 um
wire, Metal5                   906,468 um     906,468 um
vias                           364,657        364,774
power                          38.97 mW       38.94 mW
IR drop, VDD and VSS           0.0247, 0.025% 0.0247, 0.0251%
DRC, LVS                       clean          clean
make time                      58 min (eco)   13 min (b1)
============================== ============== ==============

Not run
-------

``signoff run signoff/mooring_qp_b1.toml --release`` then passed in the
same build (20:40 to 21:02)::

   PASS  mutants      2 of 2 items passed, 907 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mooring_qp_b1: 31 passed; not applicable: rebuilt, levels, faults

Its mutant draw left the three survivors of revision B's release draws
(upper_ones bit 4, the core reset copy's first stage stuck at 1, bit 1 of
issue_next.read stuck at 1), all in the verification document's list.

The one-make sign-off of revisions A, B and B1 from a fresh clone (make
signoff at one commit) has not been run, nor make release on all three
there, so release 1.2 is not cut. The side-by-side schedule of make signoff
is therefore untimed.
