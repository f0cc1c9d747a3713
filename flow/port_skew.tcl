# Mooring-QP port register skew and last hold repair on the routed database
# Registers on port paths that the tree clocks well before the others get clock buffers in series ahead of
# their clock pins, then hold is repaired with the stage's margin, and only the nets that changed are routed
# again.
source flow/common.tcl
source flow/settings/port_skew.tcl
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
set dbu [$block getDbUnitsPerMicron]

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# Registers on port paths
# A register is on a port path where the worst path to one of its pins starts at an input, or the worst path to
# an output starts at it. Names are taken from the search at once, since a later timing query invalidates its
# paths.
proc port_held {name} {
    foreach pattern $::port_skew_held_ports {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set pin_names {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0} {
        if {$start ne $clock_port && ![port_held $start]} {
            lappend pin_names $end
        }
    } elseif {[string first / $end] < 0 && ![port_held $end]} {
        lappend pin_names $start
    }
}
set registers [dict create]
foreach name [lsort -unique $pin_names] {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set sta_clock_pin [sta::find_pin [$inst getName]/CLK]
    if {"clk" ni [lmap clock [get_property $sta_clock_pin clocks] {get_name $clock}]} {
        continue
    }
    dict set registers [$inst getName] [list $inst [get_property $sta_clock_pin arrival_max_rise]]
}
if {[dict size $registers] == 0} {
    utl::error FLW 400 "no registers on port paths"
}
set total 0.0
foreach entry [dict values $registers] {
    set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [dict size $registers]}]

# Early registers, by leaf
set early [dict create]
set earliest 1e9
set latest -1e9
foreach {name entry} $registers {
    lassign $entry inst arrival
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival < $mean - $port_skew_target} {
        dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
    }
}
set report [open $build/${stage}_port_registers.txt w]
puts $report [format "%d registers on port paths, mean clock arrival %.3f ns at the slow corner, %+.3f to %+.3f ns" \
    [dict size $registers] $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
set chains 0
foreach {net_name insts} $early {
    set x 0
    set y 0
    set pins {}
    foreach inst $insts {
        lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend pins [sta::find_pin [$inst getName]/CLK]
        puts $report [format "  %-56s %.3f ns  on %s" [$inst getName] [lindex [dict get $registers [$inst getName]] 1] \
            $net_name]
    }
    set location [list [expr {double($x) / [llength $insts] / $dbu}] [expr {double($y) / [llength $insts] / $dbu}]]
    # Spare flops on the leaf go behind the chain too, so that their leaf still drives no buffer and the
    # change that uses them finds them on a plain leaf.
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match $port_skew_spare_pattern [$inst getName]] &&
            [[$inst getMaster] isSequential]} {
            lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            puts $report [format "  %-56s spare    on %s" [$inst getName] $net_name]
        }
    }
    set net $net_name
    for {set index 0} {$index < $port_skew_buffers} {incr index} {
        set buffer_name port_skew_${chains}_$index
        insert_buffer -buffer_cell $port_skew_buffer -net $net -load_pins $pins -location $location \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        set output [[[lindex $insts 0] findITerm CLK] getNet]
        $output setSigType CLOCK
        set net [$output getName]
    }
    incr chains
}
puts $report "[dict size $early] leaf nets with registers more than $port_skew_target ns early, $chains buffer chains"
close $report
utl::info FLW 401 "port registers: [dict size $registers], mean arrival [format %.3f $mean] ns, $chains leaf nets\
delayed by $port_skew_buffers x $port_skew_buffer"

# Hold, then slew and capacitance, then setup on the paths that the later clocks slowed
# A hold buffer in front of a register across a macro row left its driver, a size-1 flop of lane 1, with
# 0.46 pF of wire at sign-off, so the repair of slew and capacitance follows with the route repair's margin.
# The new cells are legalised first, since the placer took some hold buffers far from where the repair put
# them, and the wires they then drove slewed 3.1 ns into lane 1's registers.
proc legalise_new {} {
    global block before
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
}
# A hold buffer on a net that crosses a macro row had the whole net routed again, round the macro: lane 1's
# product[19] then drove 0.46 pF and slewed 3.1 ns at its far loads. Nets longer than port_skew_hold_span are
# held while hold is repaired, so that the buffers go on the short nets of the same paths.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set x_low 1e12
    set y_low 1e12
    set x_high -1e12
    set y_high -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    if {$x_high > $x_low && ($x_high - $x_low) + ($y_high - $y_low) > $port_skew_hold_span * $dbu} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
utl::info FLW 402 "[llength $held_nets] nets over $port_skew_hold_span um held during the hold repair"
repair_timing -hold -hold_margin $port_skew_hold_margin -skip_buffer_removal -verbose
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalise_new
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose

# Only new and resized cells move
legalise_new

# Antenna diodes for new cells on SRAM outputs, and for SRAM pins whose diode a repair put on another net
source flow/macro_diodes.tcl
source flow/diode_legalise.tcl
place_diodes_after_route

# Wires of changed cells
set changed_nets [dict create]
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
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
proc antenna_nets {} {
    utl::teeStringBegin
    check_antennas -report_file $::build/${::stage}_antennas.rpt
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 92 "check_antennas gave no count"
    }
    return $count
}
set antennas [antenna_nets]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
    remove_fillers
    global_route -start_incremental -allow_congestion
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
    global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
        -drc_report_iter_step 1
    set antennas [antenna_nets]
}
set violations 0
if {[file exists $build/${stage}_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $build/${stage}_drc.rpt]]]
}
check_supplies
check_constraints
set report [open $build/${stage}_report.txt w]
puts $report "clock buffer chains $chains"
puts $report "cells added        $added"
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
