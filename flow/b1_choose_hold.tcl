# Mooring-QP revision B1: hold figures at the fast corner for the choice of spare groups
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
source flow/settings/b1.tcl
source flow/b1_find.tcl
source flow/b1_rule.tcl
set ::env(FLOW_CORNERS) fast
read_kit
read_db $::env(B1_START)
read_wire_rc
read_spef $::env(B1_START_SPEF)_fast.spef
set ::clock_tree_built 1
read_constraints func
set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set nets [b1_find $revision 2]

set enable0 [b1_register {u_regs.irq_enable\[0\]}]
set enable1 [b1_register {u_regs.irq_enable\[1\]}]
set ends {}
foreach flop [list [b1_register {read_data\[0\]}] [b1_register irq_request]] {
    lappend ends [get_pins [b1_pin_name [b1_pin $flop D]]]
}

# Clock arrivals are the early ones, so a difference between two leaves is read on like edges
set lines {}
foreach key {enable0 enable1} flop [list $enable0 $enable1] {
    lappend lines [list $key [b1_slack -to [get_pins [b1_pin_name [b1_pin $flop D]]] -path_delay min]]
    lappend lines [list clock.$key [format %.4f [get_property [get_pins [b1_pin_name [b1_pin $flop CLK]]] arrival_min_rise]]]
}
foreach bit {0 1} flop [list $enable0 $enable1] {
    lappend lines [list removal$bit [b1_slack -to [get_pins [b1_pin_name [b1_pin $flop RESET_B]]] -path_delay min]]
}
lappend lines [list launch [b1_slack -through [get_pins [b1_pin_name [b1_pin $enable0 Q]]] -to $ends -path_delay min]]
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        lappend lines [list clock.[$inst getName] [format %.4f [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]]]
        incr flops
    }
}

# Earliest arrivals at every copy of a tapped net at the fanout limit, and at the net itself
foreach entry [b1_full_taps $nets $revision] {
    set net [lindex $entry 1]
    foreach copy [concat [list $net] [lindex [b1_copies $net] 1]] {
        set pin [get_pins [b1_pin_name [b1_driver $copy]]]
        lappend lines [list arrival.[$copy getName] \
            [format %.4f [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]]]
    }
}

set out [open $build/b1_choose_hold.txt.partial w]
puts $out [join $lines \n]
close $out
file rename -force $build/b1_choose_hold.txt.partial $build/b1_choose_hold.txt
utl::info FLW 382 "revision B1: hold figures of IRQ_ENABLE bits 0 and 1 and the clocks of $flops spare flops"
