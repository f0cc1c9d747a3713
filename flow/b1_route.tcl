# Mooring-QP revision B1: route of the touched nets on the held copy
source flow/common.tcl
source flow/settings/b1.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build/b1_held.def
set_routing_layers -signal [lindex $b1_layers 1]-[lindex $b1_layers end]
global_route -verbose
detailed_route -output_drc $build/b1_route_drc.rpt -droute_end_iter $b1_route_iterations -verbose 1
write_def $build/b1_routed.def
