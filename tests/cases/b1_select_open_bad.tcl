# Fault that the revision B1 finder must refuse: IRQ_ENABLE's read select taken off its read gates and tied high
set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set found [b1_find $revision 2]
set enables [list [b1_pin_net [dict get $found enable0] Q] [b1_pin_net [dict get $found enable1] Q]]

set high NULL
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![string match spare_* [$inst getName]]} {
        set high [[$inst findITerm L_HI] getNet]
        break
    }
}

# The read gates are the select's loads that also take an IRQ_ENABLE bit
set moved 0
foreach net [dict get $found address2] {
    foreach load [b1_loads $net] {
        set reads_enable 0
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm getNet] in $enables} {
                set reads_enable 1
            }
        }
        if {$reads_enable && $high ne "NULL"} {
            $load disconnect
            $load connect $high
            incr moved
        }
    }
}
if {!$moved} {
    utl::error FLW 374 "bad case: no read gate of IRQ_ENABLE takes the read select"
}
utl::info FLW 375 "bad case: read select taken off IRQ_ENABLE's read gates at $moved pins and tied to [$high getName]"
