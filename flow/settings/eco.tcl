# Mooring-QP revision B (ECO) settings

# Each net of revision A that gains a load gets it through this cell, placed beside the net's driver. Of the
# kit's cells it has the smallest input (1.4 fF, against 2.1 fF for buf_1), and its delay falls on the
# new paths, which keep over 0.6 ns of slack.
set eco_tap_cell sg13g2_dlygate4sd1_1
