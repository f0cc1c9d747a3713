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
# Timing at the slow corner decides what a measure may change, and power is read at the typical corner, as
# the sign-off command reads it.
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend corner_libs(typ) $platform_dir/lib/${master}_typ_1p20V_25C.lib
}
set rc_spread(typ) 1.0
set ::env(FLOW_CORNERS) {slow typ}
read_kit
read_db $database
foreach corner {slow typ} {
    read_spef -corner $corner $spef($corner)
}
set ::clock_tree_built 1
read_constraints func
set_dont_use $repair_dont_use
namespace eval ::so {}
source $activity_file
set scene [sta::find_scene typ]
set block [ord::get_db_block]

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

proc worst_clock_pin_slew {} {
    set worst 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    foreach pin [get_pins -hierarchical */A_CLK] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set report [open $report_file w]
set base_mw [total_mw]
puts $report [format "database              %s" $database]
puts $report [format "total                 %8.3f mW at typ" $base_mw]

# Clock network
# Every buffer and gate that the clock reaches from its port, and whether a gate lies above it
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
puts $report [format "clock buffers above the gates %5d  %8.3f mW" [llength $clock_above] [insts_mw $clock_above]]
puts $report [format "clock buffers below the gates %5d  %8.3f mW" [llength $clock_below] [insts_mw $clock_below]]

# Tree leaves as buf_2
# A leaf above the gates is a buffer that drives no other clock buffer.
set leaves {}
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
    if {$leaf} {
        lappend leaves $name
    }
}
set slew_before [worst_clock_pin_slew]
foreach name $leaves {
    replace_cell [get_cells $name] $tree_leaf_buffer
}
set after [total_mw]
set slew_after [worst_clock_pin_slew]
foreach name $leaves {
    replace_cell [get_cells $name] $leaf_buffer
}
puts $report [format "tree leaves %d %s to %s: %+.3f mW, worst clock-pin slew at slow %.3f to %.3f ns" \
    [llength $leaves] $leaf_buffer $tree_leaf_buffer [expr {$after - $base_mw}] $slew_before $slew_after]

# Power recovery sizing
# The flow's rule on the routed database: one size down while every path through the cell keeps
# recover_margin at the slow corner, with cycle B and the vector lanes left alone.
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
set kept [dict create]
foreach name [concat $clock_above $clock_below] {
    dict set kept $name 1
}
foreach cell [get_fanin -to [get_pins -of_objects [get_cells $recover_excluded_registers] -filter "name == D"] \
        -flat -only_cells] {
    dict set kept [get_full_name $cell] 1
}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $kept $name] || [$inst isDoNotTouch] || [string match $spare_pattern $name] ||
        [$inst getPlacementStatus] eq "FIRM" || ![regexp {^(.*)_([0-9]+)$} $master -> base size] || $size < 2} {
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
        lappend resized [list $name $master $chosen]
    }
}
set after [total_mw]
set worst_after [sta::worst_slack -max -scene [sta::find_scene slow]]
foreach entry $resized {
    replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
}
puts $report [format "power recovery sizing %d cells: %+.3f mW, worst setup slack at slow then %.3f ns" \
    [llength $resized] [expr {$after - $base_mw}] $worst_after]

# Hold cells on scan paths
# A delay cell whose loads are all scan data inputs or scan-out ports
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

# Stream-in handshake
# The cells that route repair added on the tready flop's D cone and on its output
set handshake_pins [list [get_pins -of_objects [get_cells $handshake_register] -filter "name == D"]]
set handshake_cells [get_fanin -to $handshake_pins -flat -only_cells]
set repair_names {}
foreach cell $handshake_cells {
    set name [get_full_name $cell]
    if {[regexp {^(wire|route_weak|i_.*route_repair|rebuffer|split)} $name]} {
        lappend repair_names $name
    }
}
puts $report [format "route repair cells on the tready D cone %d: %.3f mW" [llength $repair_names] \
    [insts_mw $repair_names]]
close $report
puts [read [open $report_file]]
