# Mooring-QP revision B (ECO) settings

# Each net of revision A that gains a load gets it through this cell, placed beside the net's driver. The
# delay cell dlygate4sd1_1 has the smaller input (1.4 fF against 2.1 fF) but a larger footprint, and with it
# cycle B lost 0.009 ns more (runs/11).
set eco_tap_cell sg13g2_buf_1

# Fanout limit of the kit's cells, as the sign-off command applies it
set eco_max_fanout 8

# Cycle B recovery in the ECO
# Sizing stops once revision A's worst setup slack reaches the target, which leaves room for the 0.028 ns
# by which sign-off's extraction reads cycle B lower than the flow's (runs/10). Each round takes the gates of
# the paths within the window of the worst.
set eco_size_target 0.12
set eco_size_rounds 10
set eco_size_window 0.08
