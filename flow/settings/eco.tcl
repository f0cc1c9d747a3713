# Mooring-QP revision B (ECO) settings

# Each net of revision A that gains a load gets it through this cell, placed beside the net's driver. The
# delay cell dlygate4sd1_1 has the smaller input (1.4 fF against 2.1 fF) but a larger footprint, and with it
# cycle B lost 0.009 ns more (runs/11).
set eco_tap_cell sg13g2_buf_1

# Fanout limit of the kit's cells, as the sign-off command applies it
set eco_max_fanout 8
