# Fault that the revision B1 spare check must find: a listed spare whose input is still on its tie, the
# unused XOR2 of the group that holds the change's read-back gate
set group [string range [lsearch -inline -glob [dict keys $used] spare_*_a21oi] 0 end-6]
set inst [$block findInst ${group}_xor2]
set pins {}
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
}
lappend pins X b1_read_term
dict set used ${group}_xor2 [list sg13g2_xor2_1 $pins {}]
