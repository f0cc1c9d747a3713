# Setup slack that a metal-only fix needs, and the share of register endpoints that have it, by unit
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
set database $::env(SLACK_SHARE_DB)
set spef $::env(SLACK_SHARE_SPEF)
set report_file $::env(SLACK_SHARE_FILE)
foreach path [list $database $spef] {
    if {![file isfile $path]} {
        utl::error FLW 311 "slack share: $path not found"
    }
}

# Design and parasitics
# Slow corner alone, in a session of its own as sign-off times it
set ::env(FLOW_CORNERS) slow
read_kit
read_db $database
read_spef -corner slow $spef
set ::clock_tree_built 1
read_constraints func

# Endpoints
# The D pins of the flops by unit, the first part of the instance name, and the SRAM inputs as a unit of
# their own. Scan data and enable pins are left out, because a functional fix never reaches them. Pins
# without a timed path (tied inputs) are counted apart.
set slacks [dict create]
set untimed 0
foreach pin [all_registers -edge_triggered -data_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        set unit sram
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
        set name [$inst getName]
        set unit [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
    } else {
        continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        continue
    }
    dict lappend slacks $unit $slack
}
if {[dict size $slacks] == 0} {
    utl::error FLW 312 "slack share: no register endpoint has a timed path"
}

# Wire
# The flow's signal wire at the slow spread, as read_constraints set it
set wire_resistance [est::wire_signal_resistance slow]
set wire_capacitance [est::wire_signal_capacitance slow]
if {!($wire_resistance > 0 && $wire_capacitance > 0)} {
    utl::error FLW 313 "slack share: no signal wire values at the slow corner"
}

# Test circuit
# A fix through a spare at distance d taps a net with d of wire and the spare's input, and the spare, a
# size-1 NAND2, drives d of wire back to one input. The tapped net's driver is taken as a size-1 buffer,
# the worst case. Each chain starts at a port of its own through a size-1 buffer, so that the tapped
# driver sees a real slew, and the reference chain has no tap. The wires are lumped on their nets and
# their Elmore delays annotated, so that the timer applies the derates to every part.
set spare_gate sg13g2_nand2_1
set tap_driver sg13g2_buf_1
set reaches {100 150}
set block [ord::get_db_block]
set pin_capacitance [sta::capacitance_ui_sta [get_property [get_lib_pins */$spare_gate/A] capacitance]]

proc add_cell {master name} {
    global block
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 314 "slack share: no cell $master"
    }
    return [odb::dbInst_create $block $cell $name]
}

proc add_net {name args} {
    global block
    set net [odb::dbNet_create $block $name]
    foreach {inst pin} $args {
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc add_wire {net length from to} {
    global wire_resistance wire_capacitance pin_capacitance
    set capacitance [expr {$wire_capacitance * $length * 1e-6}]
    set elmore [expr {$wire_resistance * $length * 1e-6 * ($capacitance / 2 + $pin_capacitance)}]
    set_load [sta::capacitance_sta_ui $capacitance] [get_nets [$net getName]]
    set_assigned_delay -net -from $from -to $to [sta::time_sta_ui $elmore]
}

proc add_chain {name reach} {
    global block tap_driver spare_gate
    set port_net [odb::dbNet_create $block ${name}_in]
    set port [odb::dbBTerm_create $port_net ${name}_in]
    $port setIoType INPUT
    set source [add_cell $tap_driver ${name}_source]
    set driver [add_cell $tap_driver ${name}_driver]
    set load [add_cell $spare_gate ${name}_load]
    [$source findITerm A] connect $port_net
    add_net ${name}_source_out $source X $driver A
    set tapped [add_net ${name}_tapped $driver X $load A]
    if {$reach > 0} {
        set spare [add_cell $spare_gate ${name}_spare]
        set sink [add_cell $spare_gate ${name}_sink]
        [$spare findITerm A] connect $tapped
        set back [add_net ${name}_back $spare Y $sink A]
        add_wire $tapped $reach ${name}_driver/X ${name}_spare/A
        add_wire $back $reach ${name}_spare/Y ${name}_sink/A
    }
    set_input_delay 0.0 -clock clk [get_ports ${name}_in]
}

proc arrival {pin edge} {
    return [get_property [get_pins $pin] arrival_max_$edge]
}

add_chain slack_share_reference 0
foreach reach $reaches {
    add_chain slack_share_$reach $reach
}

# Need at each reach
# The worse output edge of the spare, from the tapped net's arrival without the tap to the far input. The
# load each is the wire and input pin on the tapped net and on the spare's output.
set text "Setup slack that a metal-only fix needs, functional mode, slow corner\n"
append text "database    $database\nparasitics  $spef\n"
append text [format "wire        %.3f ohm/um, %.3f fF/um (the flow's signal wire); spare %s, tapped driver %s\n\n" \
    [expr {$wire_resistance * 1e-6}] [expr {$wire_capacitance * 1e9}] $spare_gate $tap_driver]
append text [format "%-8s %12s %10s %10s %10s %10s\n" reach "load each" "tap delay" "wire delay" "gate delay" need]
set opposite {rise fall fall rise}
foreach reach $reaches {
    set chain slack_share_$reach
    set need($reach) ""
    foreach out {rise fall} {
        set in [dict get $opposite $out]
        set reference [arrival slack_share_reference_load/A $in]
        set tapped [arrival ${chain}_load/A $in]
        set spare_in [arrival ${chain}_spare/A $in]
        set spare_out [arrival ${chain}_spare/Y $out]
        set far [arrival ${chain}_sink/A $out]
        set total [expr {$far - $reference}]
        if {$need($reach) eq "" || $total > $need($reach)} {
            set need($reach) $total
            set tap [expr {$tapped - $reference}]
            set wire [expr {$spare_in - $tapped + $far - $spare_out}]
            set gate [expr {$spare_out - $spare_in}]
        }
    }
    append text [format "%-8s %9.1f fF %7.3f ns %7.3f ns %7.3f ns %7.3f ns\n" "$reach um" \
        [expr {1e15 * ($wire_capacitance * $reach * 1e-6 + $pin_capacitance)}] $tap $wire $gate $need($reach)]
}

# Table
proc share {values limit} {
    set count 0
    foreach value $values {
        if {$value >= $limit} {
            incr count
        }
    }
    return [expr {100.0 * $count / [llength $values]}]
}

set columns [lmap reach $reaches {format ">= need %s um" $reach}]
append text [format "\n%-16s %9s %12s %16s %16s\n" unit endpoints "worst slack" {*}$columns]
set units [lsort [lsearch -all -inline -not -exact [dict keys $slacks] sram]]
if {[dict exists $slacks sram]} {
    lappend units sram
}
set all {}
foreach unit [concat $units block] {
    if {$unit eq "block"} {
        set values $all
    } else {
        set values [dict get $slacks $unit]
        lappend all {*}$values
    }
    append text [format "%-16s %9d %9.3f ns" $unit [llength $values] [tcl::mathfunc::min {*}$values]]
    foreach reach $reaches {
        append text [format " %15.1f%%" [share $values $need($reach)]]
    }
    append text "\n"
}
append text "\nD pins of flops and SRAM inputs; $untimed endpoints without a timed path left out\n"
append text "(top): flops that synthesis named after the top level's nets\n"

set file [open $report_file.partial w]
puts -nonewline $file $text
close $file
file rename -force $report_file.partial $report_file
puts -nonewline $text
