# Fault that the revision B1 finder must refuse: IRQ_ENABLE bit 0's write select and read select swapped
set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set found [b1_find $revision 2]
set enable0_q [b1_pin_net [dict get $found enable0] Q]
set write_select [dict get $found select]
set read_select [lindex [dict get $found address2] 0]

# Bit 0's pins on each select: the write select's loads in bit 0's D cone, the read select's loads on a gate
# that also takes bit 0
lassign [b1_cone [b1_pin_net [dict get $found enable0] D]] write_cone
set write_pins {}
foreach load [b1_loads $write_select] {
    foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] in $write_cone} {
            lappend write_pins $load
        }
    }
}
set read_pins {}
foreach load [b1_loads $read_select] {
    foreach iterm [[$load getInst] getITerms] {
        if {[$iterm getNet] eq $enable0_q} {
            lappend read_pins $load
        }
    }
}
if {![llength $write_pins] || ![llength $read_pins]} {
    utl::error FLW 374 "bad case: IRQ_ENABLE bit 0 has no pin on its write select or its read select"
}
foreach pin $write_pins {
    $pin disconnect
    $pin connect $read_select
}
foreach pin $read_pins {
    $pin disconnect
    $pin connect $write_select
}
utl::info FLW 375 "bad case: [b1_names $write_pins] on [$read_select getName], [b1_names $read_pins] on [$write_select getName]"
