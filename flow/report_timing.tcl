# Mooring-QP timing of one stage in one mode at one corner
# Sign-off times each corner in a session of its own. With both corners loaded, OpenSTA gives axil_clk the
# slow corner's source latency at the fast corner too, so the flow's figures come from here.
source flow/common.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNERS)
read_stage $stage

# Parasitics
# The routed design is read with the parasitics that its stage extracted, the globally routed one with
# those that global route estimated, and the others are estimated from placement.
read_wire_rc
if {[file exists $build/${stage}_$corner.spef]} {
    read_spef $build/${stage}_$corner.spef
} elseif {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_constraints $mode
set name ${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${name}_drv.rpt
set report [open $build/$name.txt w]
puts $report [format "%-6s %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
