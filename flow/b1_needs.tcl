# Mooring-QP revision B1: setup that the change's paths need, on revision B's final database before the change
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
source flow/settings/b1.tcl
source flow/b1_find.tcl
set ::env(FLOW_CORNERS) slow
read_kit
read_db $::env(B1_START)

# A bad case plants its fault in the database in memory, or raises a need
if {[info exists ::env(B1_CASE)] && $::env(B1_CASE) ne ""} {
    source $::env(B1_CASE)
}

set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set nets [b1_find $revision 2]

read_wire_rc
read_spef $::env(B1_START_SPEF)_slow.spef
set ::clock_tree_built 1
read_constraints func

# Cost of a path through a spare at a reach in um
# Measured at 100 and 150 um. Between and beyond, it is taken as linear in the reach, and under 100 um as
# the 100 um figure, since nothing shorter was measured.
proc spare_cost {reach} {
    global b1_spare_cost b1_spare_cost_150
    set slope [expr {($b1_spare_cost_150 - $b1_spare_cost) / 50.0}]
    return [expr {$b1_spare_cost + $slope * max(0.0, $reach - 100.0)}]
}

set spares [b1_tap_spares]
set lines {}
set faults {}
set count 0
proc judge {what name slack need how} {
    global lines faults count
    incr count
    set need [format %.3f $need]
    if {$slack eq "none"} {
        set met no
        lappend faults "$what has no timed path"
    } elseif {$slack < $need} {
        set met no
        lappend faults "$what has $slack ns, under its need of $need ns"
    } else {
        set met yes
    }
    lappend lines [format "  %-18s %-40s %7s %7s  %-3s  %s" $what $name $slack $need $met $how]
}

# Taps with their nets, the spare they feed and its reach
set taps {}
foreach key {select write_data reset done idle flag_read address2 frame_term warm_term} {
    if {[dict exists $nets $key]} {
        foreach net [dict get $nets $key] {
            set spare [dict get $spares $key]
            lappend taps [list $key $net $spare [b1_reach $net [b1_inst $spare]]]
        }
    }
}

# Endpoints
# Each needs the cost of a spare at the farthest reach of the taps whose new paths end there. The new
# flop's write path is that of IRQ_ENABLE bits 0 and 1, through the write select. Where the specification
# states a larger need, which the flow's route repair holds, that one applies.
set endpoint_taps {
    enable0 {IRQ_ENABLE bit 0 D} {select}
    enable1 {IRQ_ENABLE bit 1 D} {select}
    read_data {read_data[2] D} {warm_term address2}
    request {irq_request D} {frame_term done idle flag_read}
}
foreach {key label keys} $endpoint_taps {
    set flop [dict get $nets $key]
    set reach 0.0
    set farthest ""
    foreach tap $taps {
        lassign $tap tap_key net spare distance
        if {$tap_key in $keys && $distance >= $reach} {
            set reach $distance
            set farthest "$tap_key [$net getName] to $spare"
        }
    }
    set need [spare_cost $reach]
    set how [format "spare cost at %.1f um (%s) = %.3f" $reach $farthest $need]
    if {$reach < 100.0} {
        set how [format "spare cost at 100 um (%s is %.1f um) = %.3f" $farthest $reach $need]
    } elseif {$reach > 100.0} {
        set how [format "%.3f + (%.1f - 100) x %.5f per um (%s) = %.3f" $b1_spare_cost $reach \
            [expr {($b1_spare_cost_150 - $b1_spare_cost) / 50.0}] $farthest $need]
    }
    foreach {prefix floor} $readout_needs {
        if {[string first $prefix [$flop getName]] == 0 && $floor > $need} {
            set need $floor
            append how ", held at the specification's $floor"
        }
    }
    set d [b1_pin_name [b1_pin $flop D]]
    judge $label $d [b1_slack -to [get_pins $d] -path_delay max] $need $how
}

# Tapped nets: every endpoint through the net against the tap's load
foreach tap $taps {
    lassign $tap key net spare distance
    set need [expr {$b1_tap_cost * $distance / 100.0}]
    set how [format "%.3f per 100 um x %.1f um to %s" $b1_tap_cost $distance $spare]
    set driver [b1_pin_name [b1_driver $net]]
    judge "tap $key" [$net getName] [b1_slack -through [get_pins $driver] -path_delay max] $need $how
}

set header [format "  %-18s %-40s %7s %7s  %-3s  %s" "" "endpoint or net" slack need met "how the need is reached"]
set out [open $::env(B1_OUT) w]
puts $out "func slow: setup slack and need (ns) of revision B1's paths on [file normalize $::env(B1_START)]"
puts $out $header
puts $out [join $lines \n]
puts $header
puts [join $lines \n]
if {[llength $faults]} {
    set verdict "b1-needs: FAIL [join $faults {; }]"
} else {
    set verdict "b1-needs: PASS $count endpoints and tapped nets meet their needs"
}
puts $out $verdict
close $out
puts $verdict
if {[llength $faults]} {
    exit 1
}
