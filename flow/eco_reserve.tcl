# Cycle B reserve against revision B: the slow corner's worst paths of cycle B, the flag's D input and every
# path through a saturation tap. A routed database is read with its extracted parasitics; one without
# (ECO_RESERVE_SPEF unset) gets a global route of every net and the flow's estimates, the kit's wire values
# scaled by the corner's spread. Both revisions are read the same way.
source flow/common.tcl
read_kit
read_db $::env(ECO_RESERVE_DB)
set name $::env(ECO_RESERVE_NAME)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_RESERVE_SPEF)]} {
    read_spef -corner slow $::env(ECO_RESERVE_SPEF)
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # The detailed routes are dropped in this session, so that the global router takes every net.
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations $congestion_iterations -allow_congestion
    estimate_parasitics -global_routing
}

set block [ord::get_db_block]
proc worst {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts [format "%-44s none" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-44s %8.3f ns  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set broadcast [get_pins -of_objects [get_cells -hierarchical u_mac_engine.broadcast*] -filter "direction == input"]
set accumulator [get_pins -of_objects [get_cells -hierarchical u_mac_engine.accumulator*] -filter "direction == input"]
set words [get_pins -of_objects [get_cells -hierarchical {mac_result_word*}] -filter "direction == input"]
puts "cycle B reserve, $name"
worst "whole block" -corner slow
worst "cycle B into the broadcast registers" -corner slow -to $broadcast
worst "cycle B into the accumulator" -corner slow -to $accumulator
worst "cycle B into the result word" -corner slow -to $words
set flag [get_cells -quiet -hierarchical {u_mac_engine.saturation_flag*}]
if {[llength $flag] > 0} {
    worst "saturation flag D" -corner slow -to [get_pins -of_objects $flag -filter "name == D"]
    worst "through the tie test" -corner slow -through [get_nets eco_tie_not_net]
    worst "through the rounding constant" -corner slow -through [get_nets eco_round_constant_net]
    worst "through the STATUS read bit" -corner slow -through [get_nets eco_read_value15_net]
    worst "through the vector event" -corner slow -through [get_nets eco_no_vector_event_net]
    worst "through the MAC event" -corner slow -through [get_nets eco_no_mac_event_net]
}
if {[info exists ::env(ECO_NETS)]} {
    source $::env(ECO_NETS)
    set taps {}
    foreach {key entry} [array get eco_lane] {
        if {[lindex $entry 0] eq "net"} {
            lappend taps [lindex $entry 1]
        } else {
            foreach part [lrange $entry 1 2] {
                if {[lindex $part 0] eq "product"} {
                    foreach factor [lrange $part 1 end] {
                        lappend taps [lindex $factor 0]
                    }
                } else {
                    lappend taps {*}[lrange $part 1 end]
                }
            }
        }
    }
    foreach net [lsort -unique $taps] {
        if {[string is integer $net]} {
            continue
        }
        set object [get_nets -quiet $net]
        if {[llength $object] > 0} {
            worst "through lane tap $net" -corner slow -through $object
        }
    }
    foreach key {select_a select_b not_high total12} {
        worst "through MAC tap $eco_net($key)" -corner slow -through [get_nets $eco_net($key)]
    }
}
report_checks -corner slow -path_delay max -to $broadcast -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3
if {[llength $flag] > 0} {
    report_checks -corner slow -path_delay max -to [get_pins -of_objects $flag -filter "name == D"] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
