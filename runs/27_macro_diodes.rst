Run 27: antenna diodes at the SRAMs
===================================

The kit's GDS of all three revisions of run 26 showed two SRAM address inputs
over the cumulative antenna limit, measured with the metal and gates inside
the macros and with a driver or diode counted only from the metal that joins
it: u_matrix_mem.u_mem_m1.u_macro/A_ADDR[7] (net12536) at 227 on Metal4 and
u_mem_r.u_macro/A_ADDR[4] (net13145) at 222, against 200. check_antennas found
no fault there, since it sees neither the SRAM's own wire behind a pin (up to
70.2 of the ratio on an address input, the ANTENNAMAXAREACAR of the SRAM
views) nor the layer at which a driver joins. The kit's own antenna deck
passes them, since it counts a driver that only a higher metal joins.

This run builds revision A again from the global route stage with the diodes
of flow/macro_diodes.tcl, makes revisions B and B1 on it, and runs the
sign-off command, the project's own checks and the strict antenna check
(make antenna-strict) on each. Every figure below is from the repository's
build (flow at 7 threads, sign-off at 8, the strict check at 4).

The diodes
----------

Every SRAM input (1,982 pins on the seven macros, tied inputs included) and
every cell input on a net that an SRAM output drives (448 pins) has an
sg13g2_antennanp of its own, set FIRM on the sites nearest its pin in the
first rows outside the 40 um halo, or beside the cell. A probe on the tree's
database first let the placer legalise diodes put at the pins: the rows along
the pin edges are full, and 364 pins were left without a diode of their own
within 40 um beyond the halo (40 um of a cell's pin); some diodes lay 150 um
beyond it. With the diodes fixed on their sites and
the placer moving the cells they overlap, every SRAM pin's diode lay within
20 um beyond the halo and every cell's within 40 um, with an average
displacement of 0.7 um.

Three faults of the first tries, each fixed before this run's stages:

- Diodes that odb adds after a parasitics estimate stopped the next
  repair_design with EST-0104 (inconsistent parasitics state). The global
  route stage places them before its first estimate, and its top-up for the
  repairs' new cells after its last resizer step.
- In that top-up, four wire buffers on u_mem_m2's read data had no free site
  within 40 um; the diode now overlaps other cells there and the placer moves
  them, the pin's own cell held.
- In the first route repair pass, fill went over the four diodes added after
  the placer's last run (DPL-0005), since the placer keeps its grid, and a
  wire buffer at the crowded west edge had no free site. The stages after
  routing now run the placer once more with every cell held but those under a
  new diode (flow/diode_legalise.tcl).

Course of the flow
------------------

=================== ============ ==================================
stage               ended        slow setup after (ns), flow
=================== ============ ==================================
synthesis to CTS    23:48        -0.147 at the tree
global route        01:15        -0.232; 2,430 + 63 diodes
detailed route      02:58        -0.763 (extracted); 156, 24, 7, 1
                                 antenna nets over four rounds
route repair 1      03:55        -0.689; 5 diodes added
=================== ============ ==================================
route repair 2      04:26        +0.059; 3 diodes added
route repair 3      04:52        -0.011
route repair 4      05:08        +0.074
=================== ============ ==================================

shift-mode hold     05:35        +0.074, shift hold at fast +0.028
recovery            05:39        +0.074
port skew           06:07        +0.074; 93 cells added, 1 diode
final               06:08        +0.074, hold +0.029 (shift, fast)
=================== ============ ==================================

The slack in each row is that of the stage's database as the next stage's
timing reports read it. Revision A's final database has 54,141 cells and
802,400 um2 of cell area (run 26: 51,631 and 787,564 um2), and its final
stage found a diode of its own beside each of the 2,430 pins. The detailed
route took 1 hour 43 minutes, against 44 minutes in run 25, most of it in its
four antenna rounds.

Revision A's strict antenna check
---------------------------------

make antenna-strict on revision A's final GDS (19 minutes at 3 threads)
found no marker at any SRAM pin, and eight gates of four standard cells over
200, each on a net that check_antennas passes:

- _49376_/B1 on p_read_data[12], 200.6 at Metal4 (driven by a weak-driver
  buffer);
- hold14373/A on net15973, 203.5 at Metal4, and hold14553/A on net13371,
  201.2 at Metal3, hold delay cells in the south band;
- hold15106/A on the input s_axis_tdata[25], 200.1 at Metal5, a net with no
  driver inside the block.

The check therefore fails on revision A. The four are below the 220 that the
kit's measure allows to stand, and above the technology LEF's 200.

Revision A's sign-off
---------------------

make signoff-a-side SIGNOFF_RECORD=--record (sign-off at 6 threads, beside
the strict check and revision B's ECO) failed parasitics on one net of the
49,824 loaded: net9531, a size-1 buffer (place9531) driving eight nand2
inputs in the vector band. In the command's SPEF of the slow corner the net's
resistors form two parts: _44140_/A and _44144_/A are joined to each other
but not to the driver and the other six loads. The command's routing, LVS,
antenna, electrical, slack, corners, power, IR, gate-level simulation and
the other checks that finished passed. The run was stopped by hand during
its DRC, together with revision B's ECO (in its route stage), to free the
machine, so it printed no SIGNOFF line and recorded nothing; runs/signoff.csv
keeps run 26's figures. The cause of the split is not yet found, and
revisions B and B1 are not made again in this record.
