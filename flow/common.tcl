# Mooring-QP shared OpenROAD steps
foreach stage {kit synth scan floorplan pdn place cts global_route detail_route final} {
    source flow/settings/$stage.tcl
}
set build $::env(FLOW_BUILD)
set_thread_count $thread_count

proc read_kit {} {
    global tech_lef cell_lef macro_masters platform_dir corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    set corners {slow fast}
    if {[info exists ::env(FLOW_CORNERS)]} {
        set corners $::env(FLOW_CORNERS)
    }
    define_corners {*}$corners
    set ::flow_corners $corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner [fixed_macro_lib $lib]
        }
    }
}

# The kit's SRAM views give A_DOUT's max_capacitance in farads under a pF unit (6.4e-14), which stops the
# resizer. The flow reads a copy with 0.064 pF, the end of the views' own load tables.
proc fixed_macro_lib {lib} {
    global build macro_masters
    if {![string match RM_IHPSG13_* [file tail $lib]]} {
        return $lib
    }
    file mkdir $build/kit
    set text [read [open $lib]]
    set count [regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"} text]
    if {$count != 1} {
        utl::error FLW 5 "[file tail $lib]: expected one max_capacitance of 6.4e-14, found $count"
    }
    set copy $build/kit/[file tail $lib]
    set file [open $copy.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.[pid] $copy
    return $copy
}

# Extraction at the kit's nominal rules
# The kit's technology LEF leaves Via3's resistance commented out, and extraction then takes every Via3 as
# a short. On the clock trunk to the vector band that read the shift-mode hold at an AXI4-Lite input
# 34 ps below sign-off's extraction (runs/14), so the via takes the value in via_resistance first.
proc extract_nominal {} {
    global via_resistance rcx_rules
    dict for {layer ohms} $via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
}

proc read_stage {name} {
    global build
    read_kit
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb.partial
    file rename -force $build/$name.odb.partial $build/$name.odb
}

# SDC
# OpenSTA only warns about a name that matches nothing, so we read its messages and stop on one.
proc read_constraints {mode} {
    global sdc_files
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc_files($mode)} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$sdc_files($mode): $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no objects)} $text]
    if {$unmatched} {
        utl::error FLW 2 "$sdc_files($mode): $unmatched constraints match nothing"
    }
    read_wire_rc

    # Test inputs
    # Signoff holds scan_en and test_mode by case analysis in each mode. The flow times them as clk inputs
    # instead, so that placement buffers scan_en and hold repair reaches the shift paths. They change only
    # at the shift rate (40 ns), so their paths are bound to four core clock periods.
    if {$mode eq "func"} {
        set test_inputs [get_ports {test_mode scan_en}]
        unset_case_analysis $test_inputs
        set_input_delay 0.0 {*}[at_mean_arrival clk] $test_inputs
        set_max_delay [expr {4 * $::clock_period}] -from $test_inputs
    }
}

# Wire estimates
# The kit's per-unit wire values are nominal, while the extracted parasitics of each corner are rc_spread
# from nominal, as sign-off's are. Estimated at nominal, the slow corner read 0.50 ns better at global route
# than with the spread applied (runs/08), so every estimate takes its corner's spread. Each line of the
# kit's file is read again for each corner with its values scaled; a line of another form stops the flow.
proc read_wire_rc {} {
    global platform_dir rc_spread
    set lines [split [read [open $platform_dir/setRC.tcl]] "\n"]
    foreach corner $::flow_corners {
        set factor $rc_spread($corner)
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set words [split [regsub -all {\s+} $line " "] " "]
            set command [lindex $words 0]
            if {$command ni {set_layer_rc set_wire_rc}} {
                utl::error FLW 110 "setRC.tcl: unexpected line: $line"
            }
            set args {}
            for {set index 1} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                if {$word in {-resistance -capacitance}} {
                    incr index
                    set value [lindex $words $index]
                    if {![string is double -strict $value]} {
                        utl::error FLW 111 "setRC.tcl: no number after $word: $line"
                    }
                    lappend args $word [expr {$value * $factor}]
                } elseif {$word in {-layer -via}} {
                    incr index
                    lappend args $word [lindex $words $index]
                } elseif {$word in {-signal -clock}} {
                    lappend args $word
                } else {
                    utl::error FLW 112 "setRC.tcl: unexpected word $word: $line"
                }
            }
            $command {*}$args -corner $corner
        }
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    if {[regexp -line {There (is|are) (\d+) unconstrained endpoints?} $text -> verb count]} {
        utl::error FLW 3 "$count unconstrained endpoints"
    }
    if {[regexp -line {^Warning: There (is|are) \d+ .*} $text line]} {
        utl::error FLW 4 "check_setup: $line"
    }
}

# Macros must lie in the core on the row grid, overlap nothing, and stay clear of the keep-out.
proc check_macros {} {
    global keepout_size
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set keepout_right [expr {[$die xMin] + round($keepout_size * $dbu)}]
    set keepout_bottom [expr {[$die yMax] - round($keepout_size * $dbu)}]
    set site [[lindex [$block getRows] 0] getSite]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            utl::error FLW 10 "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 11 "macro $name leaves the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            utl::error FLW 12 "macro $name is off the row grid"
        }
        if {[$box xMin] < $keepout_right && [$box yMax] > $keepout_bottom} {
            utl::error FLW 13 "macro $name enters the keep-out"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 14 "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $boxes] != 14} {
        utl::error FLW 15 "expected 7 macros, found [expr {[llength $boxes] / 2}]"
    }
}

# Every supply pin of every cell and macro must sit on its net, and each net must pass the grid check.
# Before legalization, cells are off the rails, and the grid check then covers the grid and the macros.
proc check_supplies {{stage_args {}}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    utl::warn FLW 20 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 21 "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$stage_args} message]} {
            utl::error FLW 22 "grid check of $net: $message"
        }
    }
}

# Nets through buffers
# The source of a net through buffers and delay cells: {port NAME}, {pin INSTANCE} or none.
proc source_through_buffers {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[[[$driver getInst] getMaster] getName] ni [concat $::buffer_cells $::delay_cells]} {
            return [list pin [$driver getInst]]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

# A flop has an asynchronous reset when its RESET_B comes from a port or from logic, not from a tie cell.
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} {
        return 0
    }
    lassign [source_through_buffers [$pin getNet]] kind driver
    if {$kind eq "port"} {
        return 1
    }
    return [expr {$kind eq "pin" && [[$driver getMaster] getName] ni [list [lindex $::tie_high 0] [lindex $::tie_low 0]]}]
}

# Scan chains
# Each chain is traced from its scan_out port back to its scan_in port and written as the placement stage
# wrote it, which it must still equal.
proc write_scan_chains {name} {
    global build scan_chain_count scan_in_port scan_out_port scan_data_pin
    set block [ord::get_db_block]
    set text ""
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set order {}
        lassign [source_through_buffers [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]] kind inst
        while {$kind eq "pin" && [$inst findITerm $scan_data_pin] ne "NULL" && [llength $order] < 100000} {
            set order [linsert $order 0 [$inst getName]]
            lassign [source_through_buffers [[$inst findITerm $scan_data_pin] getNet]] kind inst
        }
        if {$kind ne "port" || $inst ne "$scan_in_port\[$chain\]"} {
            utl::error FLW 57 "chain $chain does not reach $scan_in_port\[$chain\] from $scan_out_port\[$chain\]"
        }
        append text "chain $chain [llength $order]\n"
        foreach inst_name $order {
            append text "  $inst_name\n"
        }
    }
    set placed [read [open $build/5_place_scan_chains.txt]]
    if {$text ne $placed} {
        utl::error FLW 58 "the scan chains differ from $build/5_place_scan_chains.txt"
    }
    set file [open $build/${name}_scan_chains.txt w]
    puts -nonewline $file $text
    close $file
}

# Clock tree
# The leaves below a clock net, through buffers but not through clock gates: nets that drive no buffer.
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set buffers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::buffer_cells &&
                [[$inst findITerm X] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm X] getNet]
                incr buffers
            }
        }
        if {!$buffers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Leaf for the rounding change
# The saturation logic is the set of cells that drive saturation_nets. A leaf qualifies when it hangs on
# ungated clk, has at most leaf_sinks sinks, and its buffer lies within leaf_reach um of the logic's centre.
proc saturation_centre {} {
    global saturation_nets
    set block [ord::get_db_block]
    set points {}
    foreach net [$block getNets] {
        if {[string match $saturation_nets [$net getName]]} {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                lappend points [inst_centre $driver]
            }
        }
    }
    if {[llength $points] == 0} {
        utl::error FLW 70 "no cell drives $saturation_nets"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] [llength $points]]
}

# Ungated leaves by distance from the saturation logic: {distance sinks net buffer}
proc leaves_by_distance {} {
    lassign [saturation_centre] x y
    set root [[[ord::get_db_block] findBTerm $::clock_port] getNet]
    set found {}
    foreach net [clock_leaves $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $::buffer_cells} {
            continue
        }
        lassign [inst_centre $driver] driver_x driver_y
        set sinks [expr {[llength [$net getITerms]] - 1}]
        lappend found [list [expr {hypot($driver_x - $x, $driver_y - $y)}] $sinks $net $driver]
    }
    return [lsort -real -index 0 $found]
}

proc report_reserved_leaf {file} {
    global leaf_sinks leaf_reach
    lassign [saturation_centre] x y count
    puts $file [format "saturation logic   %d cells at (%.1f, %.1f) um" $count $x $y]
    set chosen ""
    set nearest [lrange [leaves_by_distance] 0 4]
    foreach leaf [leaves_by_distance] {
        lassign $leaf distance sinks
        if {$distance > $leaf_reach} {
            break
        }
        if {$sinks <= $leaf_sinks} {
            set chosen $leaf
            break
        }
    }
    foreach leaf $nearest {
        lassign $leaf distance sinks net driver
        puts $file [format "  ungated leaf %-28s %-16s %d sinks at %6.1f um" [$net getName] [[$driver getMaster] getName] $sinks $distance]
    }
    if {$chosen eq ""} {
        puts $file "reserved leaf      none within $leaf_reach um with $leaf_sinks sinks or fewer"
        return ""
    }
    lassign $chosen distance sinks net driver
    puts $file [format "reserved leaf      %s (%s), %d sinks, %.1f um from the saturation logic" [$net getName] \
        [$driver getName] $sinks $distance]
    return $chosen
}

# Weak drivers on long wires
# The resizer buffers a long net from a Steiner point of its own choosing, which on a net that runs around a
# macro row can lie hundreds of um from the driver, and after detailed routing it has no estimate for the
# wire of a buffer that it would add (EST-0027). The driver of a net with a pin that slews over slew ns or
# over its own limit (0.6 ns at the SRAM inputs), or that is over its capacitance limit, therefore gets a
# buffer beside its pin, which takes over its wire. The slew limit holds in the calling session only.
proc buffer_weak_drivers {slew buffer_cell prefix report_file} {
    global strong_drivers
    set_max_transition $slew [current_design]
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set text [read [set channel [open $report_file]]]
    close $channel
    set done [dict create]
    set buffered 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set pin [sta::find_pin $inst_name/$pin_name]
        if {$pin eq "" || [$pin net] eq "NULL"} {
            continue
        }
        set net [sta::sta_to_db_net [$pin net]]
        set iterm [net_driver_pin $net]
        if {$iterm eq "NULL" || [dict exists $done [$net getName]] || [$net getSigType] eq "CLOCK" ||
            [[[$iterm getInst] getMaster] getName] in $strong_drivers} {
            continue
        }
        dict set done [$net getName] 1
        set driver [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {$found} {
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        } else {
            set location [inst_centre $driver]
        }
        insert_buffer -buffer_cell $buffer_cell -net [get_full_name [$pin net]] -location $location \
            -buffer_name ${prefix}_$buffered
        incr buffered
    }
    set_max_transition 100.0 [current_design]
    return $buffered
}

# Stage figures
proc write_stage_summary {file} {
    global buffer_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set buffers 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        incr cells
        if {[$master getName] in $buffer_cells} {
            incr buffers
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $file [format "standard cells     %8d (%d buffers)" $cells $buffers]
    puts $file [format "cell area          %10.0f um2" $cell_area]
    puts $file [format "utilization        %10.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# Pictures
# layout: cells and signal wires without the grid; congestion: the global route's congestion map.
proc write_stage_image {name view} {
    global build
    set options {}
    foreach {control value} {"Nets/Power" false "Nets/Ground" false "Instances/Physical/Fill cell" false} {
        lappend options -display_option [list $control $value]
    }
    if {$view eq "congestion"} {
        lappend options -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false}
        lappend options -display_option {"Heat Maps/Routing Congestion" true}
    }
    save_image -width 800 {*}$options $build/$name.png
}

proc report_stage_timing {name} {
    global build
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $build/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 > $build/${name}_hold.rpt
}
