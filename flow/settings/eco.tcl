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

# Long nets on the flag's paths
# A net on a flag path under the target, driven by a size-1 or size-2 cell, gets a buffer beside its driver
# where the driver's stage takes this long and the net's pins span this far (half perimeter, um). The
# paths are the worst eco_flag_paths from each register of the flag's fan-in. The target leaves room for
# the flow's extraction against sign-off's.
set eco_flag_target 0.15
set eco_flag_paths 20
set eco_flag_stage_delay 0.35
set eco_flag_net_span 150
set eco_flag_buffer sg13g2_buf_8

# Setup margin of the repair of the new cells. Only the new cells and nets may change, so the margin binds
# no cell of revision A. With no margin the second pass left the flag at +0.021 ns on its estimates, and the
# final extraction read -0.053 ns through a new gate's wire (lane 1's event gates).
set eco_setup_margin 0.15

# Routing obstructions over the SRAMs during the ECO route keep this many um clear at each edge, in um, for
# the wires at the SRAMs' edge pins
set eco_macro_edge 5.0

# Rounds of the ECO's global route. Its first route of the new nets took 14 rounds to clear the overflow
# over u_mem_m3 on run 25's revision A.
set eco_congestion_iterations 60
