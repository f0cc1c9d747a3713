# Mooring-QP global route
source flow/common.tcl
read_stage 6_cts
read_wire_rc

# Antenna diodes at the SRAMs, before the first route and the first parasitics estimate (see the antennas
# below), their supply pins joined at the end of the stage. A pin whose diode a round leaves out of reach
# gets another in the next.
source flow/macro_diodes.tcl
for {set round 1} {$round <= $macro_diode_rounds} {incr round} {
    if {[llength [place_macro_diodes macro_diode]] == 0} {
        break
    }
    detailed_placement
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# Layer adjustments
# Crowding Metal2 slows detailed routing most, so its capacity is cut furthest.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
proc route_and_count {name args} {
    global build
    utl::teeStringBegin
    global_route -congestion_iterations $::congestion_iterations -allow_congestion \
        -congestion_report_file $build/${name}_congestion.rpt {*}$args
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
        utl::error FLW 81 "no overflow total in the global route report"
    }
    return $overflow
}
set overflow [route_and_count 7_global_route -verbose]
utl::info FLW 82 "global route overflow $overflow"
if {$overflow > 0} {
    utl::error FLW 83 "global route left an overflow of $overflow"
}

# Repair with route parasitics
# Nets between the bands run around the macro rows through g, longer than placement estimated them.
# repair_design runs again after repair_timing, whose buffer removal can leave a long net undriven.
# The incremental route of the repairs' changes may leave overflow, which the full route at the end of the
# stage clears (GRT-0116 stopped the stage on the hold buffers of the AXI4-Lite reset change).
proc route_changes {} {
    global build
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $build/7_global_route_incremental.rpt
}

estimate_parasitics -global_routing
report_stage_timing 7_global_route_before_repair
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
route_changes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
route_changes
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
route_changes
estimate_parasitics -global_routing
set buffered [buffer_weak_drivers $route_weak_slew $weak_driver_buffer route_weak $build/7_global_route_slew.rpt]
utl::info FLW 99 "$buffered weak drivers buffered"
route_changes

# Antennas
# A diode or a jumper can push a long net over its slew limit, and the buffers that repair_design and
# repair_timing then add can break an antenna rule again, so they take turns until both are clean.
proc antenna_nets {} {
    utl::teeStringBegin
    check_antennas
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 84 "check_antennas gave no count"
    }
    return $count
}

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    route_changes
    estimate_parasitics -global_routing
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$electrical == 0 && [antenna_nets] == 0} {
        break
    }
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    route_changes
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
    route_changes
    estimate_parasitics -global_routing
    utl::info FLW 85 "antenna round $round: $electrical slew and capacitance violations repaired"
}
# The repairs' new cells on SRAM outputs get their diodes here, where no resizer step follows: diodes that
# odb adds after a parasitics estimate leave the resizer's parasitics out of date, and its next repair stops
# with EST-0104. The cells are legal by now, and a diode takes free sites where there are any within reach,
# so that legalisation moves no cell away from its diode.
for {set round 1} {$round <= $macro_diode_rounds} {incr round} {
    if {[llength [place_macro_diodes macro_diode free_first]] == 0} {
        break
    }
    route_changes
}
estimate_parasitics -global_routing
check_placement
global_connect
set antennas [antenna_nets]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$antennas || $electrical} {
    utl::error FLW 86 "$antennas antenna nets and $electrical slew or capacitance violations after $antenna_rounds rounds"
}
check_antennas -report_file $build/7_global_route_antennas.rpt
if {[catch {check_macro_diodes $build/7_global_route_diodes.rpt} message]} {
    save_stage 7_global_route_violations
    error $message
}

# Full route of the repaired design, whose guides detailed routing follows
set overflow [route_and_count 7_global_route_final -verbose]
utl::info FLW 93 "global route overflow $overflow after the repairs"
if {$overflow > 0} {
    utl::error FLW 94 "global route left an overflow of $overflow after the repairs"
}

# Checks
check_constraints
check_supplies
estimate_parasitics -global_routing -spef_file $build/7_global_route.spef
set report [open $build/7_global_route_report.txt w]
if {[report_reserved_leaf $report] eq ""} {
    close $report
    utl::error FLW 75 "no ungated leaf of $leaf_sinks sinks or fewer within $leaf_reach um of the saturation logic"
}
report_stage_timing 7_global_route
puts $report "overflow           $overflow"
write_stage_summary $report
close $report
puts [read [open $build/7_global_route_report.txt]]
write_stage_image 7_global_route_congestion congestion
write_scan_chains 7_global_route
save_stage 7_global_route
