# Mooring-QP port skew and last hold settings

# Registers on port paths
# The sign-off command holds every register on a port path within 0.5 ns of their mean clock arrival at each
# corner. Run 25's tree put the control registers of band 1 0.55 to 0.6 ns before the mean and the stream-in
# registers behind their clock gates 0.45 ns after it, at the slow corner. A register more than
# port_skew_target before the mean gets port_skew_buffers clock buffers in series ahead of its clock pin, one
# chain for each leaf net.
set port_skew_target 0.30
# The flow's functional SDC leaves test_mode and scan_en free, and sign-off's functional mode holds them by
# case analysis, so their paths do not count. The chains' ends on scan_out count: run 25's end of chain 0,
# u_sequencer.p_request[17], was 0.548 ns early at sign-off.
set port_skew_held_ports {test_mode scan_en}
set port_skew_buffer sg13g2_buf_2
set port_skew_buffers 2
# Spare flops on a delayed leaf move behind its chain with the port registers
set port_skew_spare_pattern spare_*

# Hold
# The sign-off command's extraction read lane 2's product[4] to weighted[4] 0.072 ns worse than the flow's at
# the fast corner (a path from band 1 to band 2), where the flow's 0.03 ns margin left -0.022 ns.
set port_skew_hold_margin 0.10
# Half-perimeter of the nets held during that repair, in um
set port_skew_hold_span 150
