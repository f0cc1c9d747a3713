# Mooring-QP revision B1: slack read-out on revision B's final database, one mode and corner a run
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
source flow/settings/b1.tcl
source flow/b1_find.tcl
source flow/b1_rule.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNERS)
read_kit
read_db $::env(B1_START)

# A bad case plants its fault in the database in memory
if {[info exists ::env(B1_CASE)] && $::env(B1_CASE) ne ""} {
    source $::env(B1_CASE)
}

# B1_BASE_REVISION=A reads the same paths on a revision A database
set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set nets [b1_find $revision 2]
set groups [b1_read_groups $revision]
set plan [b1_read_plan $nets $revision $groups]
set nets [b1_plan_nets $nets $plan]
set spares [b1_tap_spares $groups]
dict for {key way} $plan {
    if {[lindex $way 0] eq "buffer"} {
        dict set spares $key [lindex $way 1]
    }
}

read_wire_rc
read_spef $::env(B1_START_SPEF)_$corner.spef
set ::clock_tree_built 1
read_constraints $mode

set out [open $::env(B1_OUT) w]
puts $out "$mode $corner endpoints: setup and hold slack (ns); a path through a spare 100 um away costs $b1_spare_cost ns"
foreach key {enable0 enable1 request read_data} {
    set d [b1_pin_name [b1_pin [dict get $nets $key] D]]
    puts $out [format "  %-44s setup %7s  hold %7s" $d \
        [b1_slack -to [get_pins $d] -path_delay max] [b1_slack -to [get_pins $d] -path_delay min]]
}
foreach key {enable0 enable1} {
    set reset [b1_pin_name [b1_pin [dict get $nets $key] RESET_B]]
    puts $out [format "  %-44s recovery %4s  removal %4s" $reset \
        [b1_slack -to [get_pins $reset] -path_delay max] [b1_slack -to [get_pins $reset] -path_delay min]]
}
puts $out "$mode $corner tapped nets: worst slack through the net, loads, reach to the spare (um), tap cost (ns)"
foreach key {select write_data reset done idle flag_read address2 frame_term warm_term} {
    if {![dict exists $nets $key]} {
        continue
    }
    # The read select can be the AND of two nets, each a tap
    foreach net [dict get $nets $key] {
        set driver [b1_pin_name [b1_driver $net]]
        set distance [b1_reach $net [b1_inst [dict get $spares $key]]]
        puts $out [format "  %-10s %-40s setup %7s  hold %7s  loads %d  reach %6.1f  cost %.3f" $key [$net getName] \
            [b1_slack -through [get_pins $driver] -path_delay max] [b1_slack -through [get_pins $driver] -path_delay min] \
            [llength [b1_loads $net]] $distance [b1_tap_need $net $distance]]
    }
}

# Loads that move onto a spare buffer, and the distance from the buffer back to each
dict for {key way} $plan {
    if {[lindex $way 0] eq "buffer"} {
        lassign $way kind buffer moved
        set pin [get_pins [b1_pin_name $moved]]
        puts $out [format "  moved %-4s %-40s setup %7s  hold %7s  onto %s, back %.1f um" $key [b1_pin_name $moved] \
            [b1_slack -through $pin -path_delay max] [b1_slack -through $pin -path_delay min] $buffer \
            [b1_spare_distance $buffer [[$moved getInst] getName]]]
    }
}
close $out
