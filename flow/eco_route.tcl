# Revision B, second stage: repair of the new cells, incremental global and detailed route, antennas, fill
# Revision A's cells and nets are dont_touch during the repair, so that only the new cells and nets change.
# Existing nets are timed on revision A's extracted parasitics, new ones on estimates.
# It runs twice, like revision A's route repair: first from eco_place with revision A's parasitics, then
# from its own result with its own extraction, where the new nets are routed and timed as they are.
source flow/common.tcl
source flow/settings/eco.tcl
set from $::env(ECO_ROUTE_FROM)
read_stage $from
remove_fillers
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_ROUTE_SPEF)_$corner.spef
}
read_wire_rc
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set stage $::env(ECO_ROUTE_STAGE)

# Revision A's cells, as placed
set before [dict create]
set old_cells 0
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [string match {u_mac_engine.saturation_flag*} [$inst getName]]} {
        continue
    }
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    $inst setDoNotTouch true
    incr old_cells
}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && [$net getName] ne "u_mac_engine.saturation_flag"} {
        $net setDoNotTouch true
    }
}
utl::info FLW 210 "$old_cells cells of revision A held"

# Repair of the new nets
report_stage_timing ${stage}_before
# The new nets have no parasitics in this session, so repair_design sees only their pin loads. A wire
# length limit of 400 um gave 34 size-1 buffers that drove up to 0.21 pF and left the flag's D at -1.5 ns
# (runs/11), so the new wires are left to the drivers chosen in eco_place.tcl.
set_max_fanout $eco_max_fanout [current_design]
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose

# The repair's buffers take the ECO's prefix, so that every new cell is named eco_*
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match eco_* $name] && ![string match {u_mac_engine.saturation_flag*} $name]} {
        if {![$inst rename eco_repair_$name]} {
            utl::error FLW 214 "cannot rename $name"
        }
    }
}

# Legalization of the new cells, every other cell locked
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        lappend statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch false
}
foreach net [$block getNets] {
    $net setDoNotTouch false
}

# Wires of changed cells
set changed_nets [dict create]
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
            continue
        }
        lappend moved $name
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 211 "[llength $moved] cells of revision A moved or changed: [lrange $moved 0 9]"
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 212 "[dict size $changed_nets] nets to route again"
# The new nets were made in another session, so an incremental route does not know them. A plain global
# route of the routed database takes exactly the nets without wires: the new ones and those destroyed above.
# With the incremental route every new net was left unrouted, and the detailed router reported nothing
# (runs/11).
global_route -congestion_iterations $repair_congestion_iterations -allow_congestion

# Route
filler_placement $filler_cells
global_connect
check_placement
proc route {} {
    global build route_iterations stage
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

proc antenna_nets {} {
    utl::teeStringBegin
    check_antennas -report_file $::build/${::stage}_antennas.rpt
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 92 "check_antennas gave no count"
    }
    return $count
}

route
set antennas [antenna_nets]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
    remove_fillers
    # Every routed cell is locked while the diodes go in, so that no cell moves under its wires.
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend statuses $inst
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental -allow_congestion
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
    global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion
    foreach inst $statuses {
        $inst setPlacementStatus PLACED
    }
    filler_placement $filler_cells
    global_connect
    route
    set antennas [antenna_nets]
}
set violations 0
if {[file exists $build/${stage}_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $build/${stage}_drc.rpt]]]
}
check_supplies
check_constraints
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr added
    }
}
set report [open $build/${stage}_report.txt w]
puts $report "cells added        $added"
puts $report "nets routed again  [dict size $changed_nets]"
puts $report "router violations  $violations"
puts $report "antenna nets       $antennas"
write_stage_summary $report
close $report
puts [read [open $build/${stage}_report.txt]]
if {$violations > 0 || $antennas > 0} {
    save_stage ${stage}_violations
    utl::error FLW 213 "$violations routing violations and $antennas antenna nets after the ECO route"
}
save_stage $stage
