# Power of a routed database on the sign-off command's workload activity, and what each measure of the
# next base would change in it
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
set database $::env(WHATIF_DB)
set signoff_dir $::env(WHATIF_SIGNOFF)
set report_file $::env(WHATIF_REPORT)
set activity_file $signoff_dir/activity/activity.tcl
set spef(slow) $signoff_dir/parasitics/slow_1p08V_125C.spef
set spef(typ) $signoff_dir/parasitics/typ_1p20V_25C.spef
foreach path [list $database $activity_file $spef(slow) $spef(typ)] {
    if {![file isfile $path]} {
        utl::error FLW 340 "power what-if: $path not found"
    }
}

# Design
# Sign-off times one corner a session. The slow session decides which cells each measure changes, with the
# flow's own rules, and the typical session reads the power with and without the changes.
set phase $::env(WHATIF_PHASE)
set changes_file $::env(WHATIF_CHANGES)
if {$phase eq "decide"} {
    set corner slow
} elseif {$phase eq "power"} {
    set corner typ
    set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $macro_masters {
        lappend corner_libs(typ) $platform_dir/lib/${master}_typ_1p20V_25C.lib
    }
    set rc_spread(typ) 1.0
} else {
    utl::error FLW 341 "power what-if: unknown phase $phase"
}
set ::env(FLOW_CORNERS) $corner
read_kit
read_db $database
read_spef $spef($corner)
set ::clock_tree_built 1
read_constraints func
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Clock network: every buffer that the clock reaches from its port, above or below a gate
set clock_above {}
set clock_below {}
set pending [list [list [[$block findBTerm $clock_port] getNet] 0]]
set seen [dict create]
while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master in $buffer_cells} {
            dict set seen [$inst getName] 1
            if {$gated} {
                lappend clock_below [$inst getName]
            } else {
                lappend clock_above [$inst getName]
            }
            lappend pending [list [[$inst findITerm X] getNet] $gated]
        } elseif {$master eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set seen [$inst getName] 1
            lappend pending [list [[$inst findITerm GCLK] getNet] 1]
        }
    }
}

if {$phase eq "decide"} {
    proc sink_slew {name} {
        set worst 0.0
        foreach iterm [[[[[ord::get_db_block] findInst $name] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set worst [expr {max($worst, [get_property [sta::find_pin [string map {\\ ""} $pin]] slew_max])}]
            }
        }
        return $worst
    }

    proc output_slack {cell} {
        set worst 1e30
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }

    proc margin_endpoints {margin} {
        set count 0
        foreach pin [all_registers -edge_triggered -data_pins] {
            if {[get_property $pin lib_pin_name] ne "D"} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack >= $margin && $slack < 1e6} {
                incr count
            }
        }
        return $count
    }

    set changes [open $changes_file w]

    # Tree leaves: a buffer above the gates that drives no other buffer, made smaller where its sinks'
    # slew stays within leaf_slew_limit
    set leaves 0
    set smaller_leaves 0
    foreach name $clock_above {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $leaf_buffer} {
            continue
        }
        set leaf 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $buffer_cells} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        incr leaves
        replace_cell [get_cells $name] $tree_leaf_buffer
        if {[sink_slew $name] > $leaf_slew_limit} {
            replace_cell [get_cells $name] $leaf_buffer
        } else {
            puts $changes [list leaves $name $leaf_buffer $tree_leaf_buffer]
            incr smaller_leaves
        }
    }
    puts "power what-if: $smaller_leaves of $leaves tree leaves to $tree_leaf_buffer"

    # Power recovery sizing, by the flow's rule
    set before_endpoints [margin_endpoints $recover_margin]
    set kept [dict create]
    foreach name [concat $clock_above $clock_below] {
        dict set kept $name 1
    }
    foreach cell [get_fanin -to [get_pins -of_objects [get_cells $recover_excluded_registers] -filter "name == D"] \
            -flat -only_cells] {
        dict set kept [get_full_name $cell] 1
    }
    set resized [dict create]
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
        set cell [get_cells $name]
        set slack [output_slack $cell]
        if {[llength $smaller] == 0 || $slack <= $recover_margin || $slack > 1e29} {
            continue
        }
        set chosen $master
        foreach entry [lsort -integer -decreasing -unique -index 0 $smaller] {
            replace_cell $cell [lindex $entry 1]
            if {[output_slack $cell] < $recover_margin} {
                replace_cell $cell $chosen
                break
            }
            set chosen [lindex $entry 1]
        }
        if {$chosen ne $master} {
            dict set resized $name [list $master $chosen]
        }
    }
    for {set round 0} {$round < 5} {incr round} {
        report_check_types -max_slew -max_capacitance -violators > $changes_file.drv
        set text [read [set channel [open $changes_file.drv]]]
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
            if {$driver ne "NULL" && [dict exists $resized [[$driver getInst] getName]]} {
                set name [[$driver getInst] getName]
                replace_cell [get_cells $name] [lindex [dict get $resized $name] 0]
                dict unset resized $name
                incr count
            }
        }
        if {$count == 0} {
            break
        }
    }
    dict for {name masters} $resized {
        puts $changes [list sizing $name {*}$masters]
    }
    set after_endpoints [margin_endpoints $recover_margin]
    close $changes
    puts "power what-if: [dict size $resized] cells resized, flop D endpoints with $recover_margin ns or more\
        $before_endpoints before and $after_endpoints after"
    exit
}

# Power at the typical corner
namespace eval ::so {}
source $activity_file
set scene [sta::cmd_scene]

proc total_mw {} {
    return [expr {1e3 * [lindex [sta::design_power $::scene] 3]}]
}

proc insts_mw {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [lindex [sta::instance_power [sta::find_instance $name] $::scene] 3]}]
    }
    return [expr {1e3 * $total}]
}

set changes {}
foreach line [split [read [open $changes_file]] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni {leaves sizing}} {
        utl::error FLW 342 "power what-if: unreadable change: $line"
    }
    lappend changes $line
}
set report [open $report_file w]
set base_mw [total_mw]
puts $report [format "database              %s" $database]
puts $report [format "total                 %8.3f mW at typ" $base_mw]
puts $report [format "clock buffers above the gates %5d  %8.3f mW" [llength $clock_above] [insts_mw $clock_above]]
puts $report [format "clock buffers below the gates %5d  %8.3f mW" [llength $clock_below] [insts_mw $clock_below]]
foreach measure {leaves sizing} {
    set applied 0
    foreach change $changes {
        lassign $change kind name from to
        if {$kind eq $measure} {
            replace_cell [get_cells $name] $to
            incr applied
        }
    }
    set after [total_mw]
    foreach change $changes {
        lassign $change kind name from to
        if {$kind eq $measure} {
            replace_cell [get_cells $name] $from
        }
    }
    puts $report [format "%-20s %4d cells  %+8.3f mW" $measure $applied [expr {$after - $base_mw}]]
}

# Hold cells on scan paths: a delay cell whose loads are all scan data inputs or scan-out ports
set scan_hold {}
set other_hold {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $delay_cells} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set scan 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            set scan 0
        }
    }
    foreach bterm [$net getBTerms] {
        if {![string match $scan_out_port* [$bterm getName]]} {
            set scan 0
        }
    }
    if {$scan} {
        lappend scan_hold [$inst getName]
    } else {
        lappend other_hold [$inst getName]
    }
}
puts $report [format "hold cells on scan paths %d: %.3f mW; other hold cells %d: %.3f mW" \
    [llength $scan_hold] [insts_mw $scan_hold] [llength $other_hold] [insts_mw $other_hold]]

# Stream-in handshake: the cells that route repair added on the tready flop's D cone
set repair_names {}
foreach cell [get_fanin -to [get_pins -of_objects [get_cells $handshake_register] -filter "name == D"] -flat \
        -only_cells] {
    set name [get_full_name $cell]
    if {[regexp {^(wire|route_weak|i_.*route_repair|rebuffer|split)} $name]} {
        lappend repair_names $name
    }
}
puts $report [format "route repair cells on the tready D cone %d: %.3f mW" [llength $repair_names] \
    [insts_mw $repair_names]]
close $report
puts [read [open $report_file]]
