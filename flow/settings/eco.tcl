# Mooring-QP revision B (ECO) settings

# Each net of revision A that gains a load gets it through this cell, placed beside the net's driver
set eco_tap_cell sg13g2_buf_1
