# Mooring-QP clock tree settings

# Clock gates
set gate_group_size 8
set gate_group_span 80.0
set axil_gate_pattern {*u_axil_clock_gate*}
set axil_lead 0.25

# Tree
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set leaf_buffer sg13g2_buf_4
# The tree's own leaves drew 3.1 mW as buf_4 in release 1.2, a third of the clock power (runs/20). Sign-off
# allows 150 ps of clock-pin slew at the typical corner, about 0.24 ns at the slow one, and a leaf is made
# smaller only where its sinks keep a quarter of that.
set tree_leaf_buffer sg13g2_buf_2
set leaf_slew_limit 0.18
set clock_root_buffer sg13g2_buf_16
set cluster_size 8
set cluster_diameter 60
set root_buffer_distance 200
set max_fanout 8

# Band balance
set balance_buffer sg13g2_buf_8
set balance_step 0.12

# SRAM clock pins
set macro_clock_pin A_CLK
set macro_leaf_reach 100.0

# Spare flops
# A spare flop that the tree builder left on a branch joins a leaf with room within this many um, Manhattan.
set spare_leaf_reach 100.0

# Leaf for the rounding change
# The saturation flag's flop joins a leaf of at most leaf_sinks sinks on ungated clk within leaf_reach um
# of the saturation logic, which drives u_mac_engine.result.
set leaf_sinks 7
set leaf_reach 50.0
set saturation_nets {u_mac_engine.result*}
set reserved_sinks 4
# A trial's legalization after timing repair moved the reserved leaf from 49.7 to 51.4 um.
set leaf_drift 10.0

# Timing repair
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set setup_margin 0.0
set hold_margin 0.03

# Shift mode hold
# With 0.03 ns at the clock tree, routing left an AXI4-Lite output at -0.9 ps in shift mode at the fast
# corner (runs/05), so shift mode keeps a wider margin. At 0.12 the repair added 458 hold cells against
# 234 and global route overflowed by the AXI4-Lite pins (runs/21), so the routed database has a shift-mode
# hold pass of its own instead.
set shift_hold_margin 0.08
