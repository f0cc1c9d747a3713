Run 12: revision B closes timing, and make signoff from a clean clone
=====================================================================

The flag's D input missed by 1.97 ns because every select was qualified on its
own, ORed lane by lane in weak gates, and the vector event crossed about 1 mm
to the flag from a NOR4. eco_place.tcl now qualifies and ORs each lane's
selects in two AOI levels beside them (A22OI, O21AI, NAND2, then NAND3), the
qualifiers carry !solve_start, each lane event and each linear cost event
reaches the flag from a size-8 buffer, and the next state is one NAND4 beside
the flop. The flag's read path leaves through a size-4 buffer.

Cycle B lost 0.054 ns to the taps. eco_route.tcl now sizes up gates of
revision A on the worst cycle B paths where the larger cell fits at the same
origin, so no cell of revision A moves (eco_route_sizing.txt and
eco_repair_sizing.txt in the build). The repair's cells and antenna diodes
take the stage's name as prefix; the second pass had stopped on a diode of
the first (RSZ-3006) and then on a name taken twice (FLW-0217).

=================================== ============ ===================
figure (sign-off, slow, func)        run 11       run 12
=================================== ============ ===================
setup slack                          -0.009 ns    +0.011 ns
flag D (flow)                        -1.967 ns    +1.35 ns
hold slack (fast, shift)             n/a          +0.013 ns
cells added / resized / moved        126 / - / -  148 / 16 / 0
=================================== ============ ===================

The development build's sign-off of revision B passed every check but one:
the pending row for its slack, which no longer matched a failure, and which
was then removed. `make signoff SIGNOFF_RECORD=--record` in a fresh clone
beside the repository built revision A from commit 5cfb955 (`make final`,
whose inputs are unchanged since 4d93eea), then ran at commit 64f69e1: it
made revision B and the hand-off views of both and ran the command on both.
Revision A gave SIGNOFF PASS (29 passed). Revision B gave SIGNOFF FAIL on
that same stale row alone (29 passed, setup +0.011448 ns, hold +0.013041 ns,
DRC and LVS clean). The project's own checks did not run in that make,
because it stopped on that failure, and neither `make signoff` at the commit
that drops the row nor `signoff run --release` on revision B has been run.
`signoff run --release` on revision A (the clone of 4d93eea) gave SIGNOFF
PASS with 30 checks passed.
