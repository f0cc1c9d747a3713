# Mooring-QP repair with extracted parasitics
# Nets that cross a macro row came out of detailed routing up to twice as heavy as global route had
# estimated them, from detours and coupling in g. They are repaired here on the extracted parasitics, and
# only the nets that the repair touched are routed again.
source flow/common.tcl
set source_stage $::env(REPAIR_FROM)
set stage $::env(FLOW_STAGE)
read_stage $source_stage
foreach corner {slow fast} {
    read_spef -corner $corner $build/${source_stage}_$corner.spef
}
read_wire_rc
set ::clock_tree_built 1
# REPAIR_MODE=shift repairs only shift-mode hold, which the clock-tree stage alone repairs otherwise
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
read_constraints $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Revision B1's read-out endpoints
# Each endpoint's clock pin gets a setup uncertainty larger by its need while the pass repairs, so that the
# repair holds the endpoint at its need. A pin's uncertainty replaces its clock's, whose value is read from
# the slack that a probe value gives.
proc readout_pin {prefix pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 337 "read-out endpoint $prefix: expected one flop, found [llength $found]"
    }
    return [sta::find_pin "[[lindex $found 0] getName]/$pin"]
}

proc hold_readout_needs {} {
    global readout_needs
    set held {}
    foreach {prefix need} $readout_needs {
        set clock_pin [readout_pin $prefix CLK]
        set d_pin [readout_pin $prefix D]
        set probe 1.0
        set slack [get_property $d_pin slack_max]
        set_clock_uncertainty -setup $probe $clock_pin
        set probed [get_property $d_pin slack_max]
        set uncertainty [expr {$probe - ($slack - $probed)}]
        set_clock_uncertainty -setup [expr {$uncertainty + $need}] $clock_pin
        utl::info FLW 338 [format "read-out endpoint %s: %.3f ns, held at %.3f ns (clock uncertainty %.3f ns)" \
            [get_full_name $d_pin] $slack $need $uncertainty]
        lappend held $clock_pin
    }
    return $held
}

# Power recovery sizing
proc clock_network_insts {} {
    set insts {}
    set pending [list [[[ord::get_db_block] findBTerm $::clock_port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $insts [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {$master in $::buffer_cells} {
                dict set insts [$inst getName] 1
                lappend pending [[$inst findITerm X] getNet]
            } elseif {$master eq $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set insts [$inst getName] 1
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $insts
}

proc pin_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Repair
# Buffer removal is left out: a net that loses its buffer keeps a wire that no longer reaches its loads.
remove_fillers
global_route -start_incremental
report_stage_timing ${stage}_before
if {$mode eq "func"} {
    set held_pins [hold_readout_needs]
    repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
    set buffered [buffer_weak_drivers $route_repair_slew $route_repair_buffer ${stage}_weak $build/${stage}_slew.rpt]
    utl::info FLW 97 "$buffered weak drivers buffered"

    # Size-1 drivers near their limit
    # repair_design, even with its margin, left a size-1 flop driving 0.295 pF in the flow's extraction, which
    # the sign-off command's read as 302.7 fF against the cell's 300 fF (runs/08). Buffering every driver over
    # 0.27 pF instead rerouted 1,033 nets, and the next repair's buffers came out of routing at 0.40 pF. A
    # size-1 cell whose output net is over route_repair_cap is therefore given its size-2 twin in place, which
    # doubles the limit and moves no other cell.
    proc size_up_loaded_drivers {cap report_file} {
        set_max_capacitance $cap [current_design]
        report_check_types -max_capacitance -violators > $report_file
        set_max_capacitance 100.0 [current_design]
        set text [read [set channel [open $report_file]]]
        close $channel
        set block [ord::get_db_block]
        set sized 0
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
            $inst swapMaster $twin
            incr sized
        }
        return $sized
    }
    set sized [size_up_loaded_drivers $route_repair_cap $build/${stage}_cap.rpt]
    utl::info FLW 116 "$sized size-1 drivers over $route_repair_cap pF sized up"

    # Far macro inputs
    # The write data of R are registered in the MAC band, 535 um below R's pins. A buf_8 beside the register
    # drove 0.35 pF of wire, and the wire's own resistance left 0.61 to 0.65 ns of slew at A_DIN, over the
    # SRAM's 0.595 ns, which no driver can mend and repair_design did not (runs/08). A macro input that slews
    # over macro_input_slew gets a buffer beside the pin, and the driver then drives the long wire into it.
    proc buffer_far_macro_inputs {buffer_cell prefix report_file} {
        global macro_input_slew
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set report [open $report_file w]
        set buffered 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set name [$inst getName]/[[$iterm getMTerm] getName]
                set slew [get_property [get_pins $name] slew_max]
                if {$slew <= $macro_input_slew} {
                    continue
                }
                set driver [net_driver_pin $net]
                if {$driver eq "NULL"} {
                    continue
                }
                set master [[$driver getInst] getMaster]
                puts $report [format "%-40s %6.3f ns  driver %s (%s)" $name $slew [[$driver getInst] getName] \
                    [$master getName]]
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    utl::error FLW 115 "$name has no pin shape"
                }
                insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${prefix}_$buffered
                incr buffered
            }
        }
        close $report
        return $buffered
    }
    set buffered [buffer_far_macro_inputs $route_repair_buffer ${stage}_far $build/${stage}_macro_slew.rpt]
    utl::info FLW 114 "$buffered far macro inputs buffered"
    # The last pass works to a wider setup margin, because the nets it routes again are timed on estimates
    # until the final stage extracts them, and those read up to 0.09 ns low (runs/15).
    set repair_setup_margin [expr {$stage eq $last_repair_stage ? $last_repair_setup_margin : $setup_margin}]

    # Weak drivers on failing paths
    # In the new base the register read mux ends in a chain of nand4_1 and a221oi_1 gates, which the kit has
    # in no larger size, each driving 0.04 pF of routed wire in 0.8 ns. repair_timing resized what it could
    # and left read_data[2] at -0.22 ns after three passes (RSZ-0075 on the mux's rebuffering). A driver on a
    # path under the pass's setup margin whose output slews over route_path_slew gets a buffer beside it,
    # which then drives the wire.
    proc buffer_weak_path_drivers {margin slew buffer_cell prefix report_file} {
        set report [open $report_file w]
        set done [dict create]
        set buffered 0
        set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
        foreach path_end $paths {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [$pin is_top_level_port] || [$pin net] eq "NULL"} {
                    continue
                }
                set net [sta::sta_to_db_net [$pin net]]
                set name [get_full_name $pin]
                set pin_slew [get_property $pin slew_max]
                if {$pin_slew <= $slew || [dict exists $done [$net getName]] || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                dict set done [$net getName] 1
                set iterm [net_driver_pin $net]
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    utl::error FLW 335 "$name has no pin shape"
                }
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                puts $report [format "%-40s %6.3f ns  %s  endpoint %s slack %.3f ns" $name $pin_slew \
                    [[[$iterm getInst] getMaster] getName] [get_full_name [get_property $path_end endpoint]] \
                    [get_property $path_end slack]]
                insert_buffer -buffer_cell $buffer_cell -net [get_full_name [$pin net]] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${prefix}_$buffered
                incr buffered
            }
        }
        puts $report "[llength $paths] paths under $margin ns, $buffered drivers buffered"
        close $report
        return $buffered
    }
    set buffered [buffer_weak_path_drivers $repair_setup_margin $route_path_slew $route_path_buffer \
        ${stage}_path $build/${stage}_path_slew.rpt]
    utl::info FLW 336 "$buffered weak drivers on failing paths buffered"
    repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
    if {$stage eq $recover_stage} {
        # Power recovery sizing
        # A cell off the clock network goes down one drive strength at a time while every path through it keeps
        # recover_margin ns at the slow corner, on the first pass's extraction. At the clock tree the placement
        # estimate missed the routed wires by up to 0.6 ns across the macro rows, and the register read mux lost
        # 1 ns. Cycle B, the vector lanes and revision B1's read-out cones are left alone.
        set kept [clock_network_insts]
        set recover_ends [get_pins -of_objects [get_cells $recover_excluded_registers] -filter "name == D"]
        foreach {prefix need} $readout_needs {
            lappend recover_ends [readout_pin $prefix D]
        }
        foreach cell [get_fanin -to $recover_ends -flat -only_cells] {
            dict set kept [get_full_name $cell] 1
        }
        set block [ord::get_db_block]
        set candidates {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $kept $name] || [$inst isDoNotTouch] || [string match $spare_pattern $name] ||
                ![regexp {^(.*)_([0-9]+)$} $master -> base size] || $size < 2} {
                continue
            }
            set smaller {}
            foreach lib_cell [get_lib_cells -quiet ${base}_*] {
                set lib_name [get_name $lib_cell]
                if {[regexp "^${base}_(\\d+)\$" $lib_name -> other] && $other < $size && $lib_name ni $repair_dont_use} {
                    lappend smaller [list $other $lib_name]
                }
            }
            if {[llength $smaller] == 0} {
                continue
            }
            set cell [get_cells $name]
            set slack [pin_slack $cell]
            if {$slack > $recover_margin && $slack < 1e29} {
                lappend candidates [list $slack $name $master [lmap entry [lsort -integer -decreasing -index 0 $smaller] {lindex $entry 1}]]
            }
        }
        set resized [dict create]
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate slack name master smaller
            set cell [get_cells $name]
            foreach lib_name $smaller {
                replace_cell $cell $lib_name
                if {[pin_slack $cell] < $recover_margin} {
                    replace_cell $cell $master
                    break
                }
                set master $lib_name
            }
            if {$master ne [lindex $candidate 2]} {
                dict set resized $name [lindex $candidate 2]
            }
        }

        # A resized driver whose net now breaks a slew or capacitance limit gets its old cell back, so that the
        # sizing adds no repair buffers.
        set restored 0
        for {set round 0} {$round < 5} {incr round} {
            report_check_types -max_slew -max_capacitance -violators > $build/${stage}_recover_drv.rpt
            set text [read [set channel [open $build/${stage}_recover_drv.rpt]]]
            close $channel
            set count 0
            foreach line [split $text "\n"] {
                if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
                    continue
                }
                set pin [sta::find_pin $inst_name/$pin_name]
                if {$pin eq ""} {
                    continue
                }
                set driver [net_driver_pin [[sta::sta_to_db_pin $pin] getNet]]
                if {$driver eq "NULL"} {
                    continue
                }
                set name [[$driver getInst] getName]
                if {[dict exists $resized $name]} {
                    replace_cell [get_cells $name] [dict get $resized $name]
                    dict unset resized $name
                    incr count
                }
            }
            incr restored $count
            if {$count == 0} {
                break
            }
        }
        utl::info FLW 80 "power recovery: [dict size $resized] of [llength $candidates] cells with over $recover_margin ns\
            resized down, $restored restored for slew or capacitance"
    }
    unset_clock_uncertainty -setup $held_pins
} else {
    repair_timing -hold -hold_margin $route_shift_hold_margin -skip_buffer_removal -verbose
}
# Only new and resized cells move
# Legalising around the new cells also moved their neighbours, and every net on a moved cell is routed
# again: in the new base's first pass that was 728 nets for some 80 changed cells, and the router stalled
# near 80 violations, shorts of nets that the incremental route had sent across P into the macro grid's
# Metal5 straps. Cells that kept their master are locked while the placer legalises, and placed again after.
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
utl::info FLW 334 "[llength $locked] unchanged cells held in place while legalising"

# Antenna diodes for new cells on SRAM outputs, and for SRAM pins whose diode a repair put on another net
source flow/macro_diodes.tcl
source flow/diode_legalise.tcl
place_diodes_after_route

# Wires of changed cells
# Every net on a new, moved or resized cell loses its wire, so the router routes it again.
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
# The routed wires leave little room for the nets routed again, and at 3,429 nets the incremental route
# was still resolving congestion after 10 minutes. The detailed router clears what a few rounds leave.
global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion

# Route
filler_placement $filler_cells
global_connect
check_placement
proc route {} {
    global build route_iterations stage
    # A report at every iteration shows early which violations remain.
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

# A pass that changed nothing keeps the routed wires, so the router does not run again.
if {[dict size $changed_nets] > 0} {
    route
} else {
    utl::info FLW 119 "no net to route again"
    file delete -force $build/${stage}_drc.rpt
}
set antennas [antenna_nets]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
    remove_fillers
    # The global route that the diodes update is the congested one from above, which stops
    # repair_antennas with GRT-0232 unless the incremental route allows congestion.
    global_route -start_incremental -allow_congestion
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
    global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion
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
set report [open $build/${stage}_report.txt w]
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
