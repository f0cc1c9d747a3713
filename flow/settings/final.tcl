# Mooring-QP final stage settings

set rcx_rules $platform_dir/rcx_patterns.rules
# Via3 as Via1, Via2 and Via4 in the kit's technology LEF
set via_resistance {Via3 20.0}

# Route repair
# At 1.2 ns the repair buffered 912 drivers and at 1.6 ns 233, and in both runs routing the nets that they
# touched had not converged after 20 minutes (runs/07). At 2.2 ns only the worst drivers get a buffer.
set route_repair_slew 2.2
set route_repair_buffer sg13g2_buf_8
# A driver on a path under the pass's setup margin whose output slews over this gets a buffer beside it: the
# read mux's nand4_1 and a221oi_1, which have no larger size, slewed 0.81 and 0.85 ns into 0.04 pF, and the
# next worst on those paths 0.46 ns.
set route_path_slew 0.6
set route_path_buffer sg13g2_buf_4
set repair_congestion_iterations 5
# Slew and capacitance margin in percent. The sign-off command's extraction read up to 7% over the flow's on
# the final database of runs/08 (wire14948/X 320.7 fF against a limit of 300 fF that the flow saw met).
set route_repair_margin 10
# Setup margin of the last repair pass in ns
set last_repair_stage 10_repair_eco
set last_repair_setup_margin 0.15
# 90% of the 300 fF limit of the kit's size-1 cells
set route_repair_cap 0.27
# The SRAM inputs' limit is 0.595 ns in their slow views; route repair keeps the same margin below it.
set macro_input_slew 0.535
# Shift-mode hold on the routed database. Sign-off read it 0.015 ns above the flow on release 1.2's final
# database (runs/19).
set route_shift_hold_margin 0.03

# Power recovery sizing
# The first repair pass sizes down on its extraction. A metal-only fix through a spare 150 um away needs
# 0.545 ns of setup slack. Cycle B ends at the accumulator, the vector lanes' adds at their own registers,
# and revision B1's read-out cones at read_data[2], irq_request and IRQ_ENABLE bits 0 and 1.
set recover_stage 9_route_repair
set recover_margin 0.545
set recover_excluded_registers {u_mac_engine.accumulator* u_vector_unit.g_lane*}
set spare_pattern spare_*

# Revision B1's read-out endpoints and their setup needs in ns (specification, Metal-only changes): the
# read-back and the interrupt through a spare 150 um away, read_data[2] at the 0.595 ns of its read-out
set readout_needs {
    {read_data\[2\]$} 0.595
    {irq_request$} 0.545
    {u_regs.irq_enable\[0\]$} 0.545
    {u_regs.irq_enable\[1\]$} 0.545
}
