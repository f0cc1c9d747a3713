Run 10: revision A signed off at one commit
===========================================

Revision A was built and signed off from a fresh clone of commit 4d93eea,
placed beside the repository so that the locked limits were there to compare,
with an empty build folder, by ``make signoff SIGNOFF_RECORD=--record``.
Nothing in the clone was changed during the run. The flow took 81 minutes to
GDS at 7 threads, the hand-off views 3, the sign-off command 30 at 8 threads
(DRC 30 of them), and the project's own checks 3.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  slack        39 of 39 items passed, 181 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1792 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mooring_qp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the project's copy of the locked limits, now with
size_ratio 1.0 and the die-area goal. The size check read 37,651 synthesized
cells against the limit of 62,000, and the goal read the die at 2.8985e+06
um2 against 2,898,500 um2 (1902.72 x 1523.34 um). The project's own checks
passed in the same run: the scan flush on the final netlist (8 chains, 5,210
flops), its bad case, the four-state reset simulation and its bad case, and
the floorplan and scan target check and its bad case.

The final netlist and DEF are byte for byte those of run 08, and the figures
that the run wrote into runs/signoff.csv equal run 08's, so the file did not
change:

==================================== ================
figure                               run 10
==================================== ================
setup slack, worst                   +0.0175 ns
hold slack, worst                    +0.0129 ns
power                                38.03 mW
die area                             2,898,490 um2
cell area                            749,627 um2
synthesized cells                    37,667
wire length                          3.359 m
==================================== ================

Revision A's netlist is frozen at the database that these scripts build.
