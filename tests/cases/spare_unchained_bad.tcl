# Fault that spare-check must find: a spare flop taken out of its chain in the chains file and the
# netlist, with the chain closed around it and its SCD put on its D's tie
set found ""
dict for {chain order} $chains {
    foreach position [lsearch -all -glob $order spare_*_flop] {
        if {$found eq "" && $position > 0 && $position < [llength $order] - 1} {
            set found [list $chain $position]
        }
    }
}
lassign $found chain position
set order [dict get $chains $chain]
set flop [$block findInst [lindex $order $position]]
set next [$block findInst [lindex $order $position+1]]

set scan_input [$flop findITerm SCD]
set previous [$scan_input getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $previous
$scan_input disconnect
set tie [[$flop findITerm D] getNet]
$tie setDoNotTouch false
$scan_input connect $tie
$tie setDoNotTouch true
dict set chains $chain [lreplace $order $position $position]
