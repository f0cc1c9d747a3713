# Mooring-QP last sizing on the routed database
# repair_timing does not repair recovery checks, and the repair passes' fanout and weak-driver buffers on the
# reset trees are size-1 and size-2 cells. Every buffer and inverter on a path to an asynchronous clear under
# recovery_margin is sized up here, on the last extraction, as is a size-1 driver near its capacitance limit,
# and only the nets that the sizing touched are routed again.
source flow/common.tcl
source flow/settings/recovery.tcl
set source_stage $::env(REPAIR_FROM)
set stage $::env(FLOW_STAGE)
read_stage $source_stage
foreach corner {slow fast} {
    read_spef -corner $corner $build/${source_stage}_$corner.spef
}
read_wire_rc
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
report_stage_timing ${stage}_before

# Sizing
# Each round takes the worst path to every asynchronous clear under the margin and gives each buffer or
# inverter on it the next size up, to at most recovery_max_size.
proc recovery_paths {} {
    global recovery_margin
    return [find_timing_paths -path_group asynchronous -path_delay max -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $recovery_margin -sort_by_slack]
}

set resized [dict create]
for {set round 1} {$round <= $recovery_rounds} {incr round} {
    set paths [recovery_paths]
    if {[llength $paths] == 0} {
        break
    }
    set worst [get_property [lindex $paths 0] slack]
    set sized 0
    set seen [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [get_name [get_lib_cells -of_objects $cell]]
            if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size] || $size >= $recovery_max_size} {
                continue
            }
            set bigger ""
            foreach candidate {2 4 8 16} {
                if {$candidate > $size && $candidate <= $recovery_max_size && "${base}_$candidate" ni $repair_dont_use &&
                    [get_lib_cells -quiet ${base}_$candidate] ne ""} {
                    set bigger ${base}_$candidate
                    break
                }
            }
            if {$bigger eq ""} {
                continue
            }
            replace_cell $cell $bigger
            if {![dict exists $resized $name]} {
                dict set resized $name $master
            }
            incr sized
        }
    }
    utl::info FLW 390 [format "recovery round %d: %d paths under %.3f ns, worst %.3f ns, %d cells sized up" \
        $round [llength $paths] $recovery_margin $worst $sized]
    if {$sized == 0} {
        break
    }
}
set paths [recovery_paths]
set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
utl::info FLW 391 "recovery repair: [dict size $resized] cells sized up, [llength $paths] paths still under\
$recovery_margin ns (worst $worst)"

# Size-1 drivers near their limit
# The repair passes give a size-1 driver over route_repair_cap its size-2 twin, but the fourth pass's own
# fanout buffers are routed after that check: fanout17268 (buf_1) read 313.6 fF in the sign-off command's
# extraction against its 300 fF limit. The same check runs here on the last extraction.
set_max_capacitance $route_repair_cap [current_design]
report_check_types -max_capacitance -violators > $build/${stage}_cap.rpt
set_max_capacitance 100.0 [current_design]
set text [read [set channel [open $build/${stage}_cap.rpt]]]
close $channel
set loaded 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
    }
    set pin [sta::find_pin $inst_name/$pin_name]
    if {$pin eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(.*)_1$} [[$inst getMaster] getName] -> base]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${base}_2]
    if {$twin eq "NULL"} {
        continue
    }
    if {![dict exists $resized [$inst getName]]} {
        dict set resized [$inst getName] [[$inst getMaster] getName]
    }
    $inst swapMaster $twin
    incr loaded
}
utl::info FLW 392 "$loaded size-1 drivers over $route_repair_cap pF sized up"

# Only resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] ||
        [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Antenna diodes for new cells on SRAM outputs, and for SRAM pins whose diode a repair put on another net
source flow/macro_diodes.tcl
source flow/diode_legalise.tcl
place_diodes_after_route

# Wires of changed cells
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 95 "[dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion

# Route
filler_placement $filler_cells
global_connect
check_placement
if {[dict size $changed_nets] > 0} {
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
        -drc_report_iter_step 1
}
utl::teeStringBegin
check_antennas -report_file $build/${stage}_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $text -> antennas]} {
    utl::error FLW 92 "check_antennas gave no count"
}
set violations 0
if {[file exists $build/${stage}_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $build/${stage}_drc.rpt]]]
}
check_supplies
check_constraints
set report [open $build/${stage}_report.txt w]
puts $report "cells sized up     [dict size $resized]"
puts $report "nets routed again  [dict size $changed_nets]"
puts $report "router violations  $violations"
puts $report "antenna nets       $antennas"
write_stage_summary $report
close $report
puts [read [open $build/${stage}_report.txt]]
write_scan_chains $stage
if {$violations > 0 || $antennas > 0} {
    save_stage ${stage}_violations
    utl::error FLW 96 "$violations routing violations and $antennas antenna nets after the repair"
}
save_stage $stage
