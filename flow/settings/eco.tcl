# Mooring-QP revision B (ECO) settings

# Longest new wire without a buffer, in um
set eco_max_wire 400
