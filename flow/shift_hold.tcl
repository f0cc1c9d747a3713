# Mooring-QP hold repair in scan shift mode
# Shift mode times every port against clk, the AXI4-Lite ports too, whose registers the functional session
# holds to axil_clk. Their hold is repaired here, on the stage's own database.
source flow/common.tcl
set stage $::env(FLOW_STAGE)
read_stage $stage
read_wire_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints shift
set_dont_use $repair_dont_use
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin -verbose
detailed_placement
check_placement
global_connect
check_supplies
write_scan_chains $stage
save_stage $stage
