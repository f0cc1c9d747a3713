# Fault that the revision B1 spare check must find: a listed spare whose input is still on its tie
set inst [$block findInst spare_south_03_xor2]
set pins {}
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
}
lappend pins X b1_read_term
dict set used spare_south_03_xor2 [list sg13g2_xor2_1 $pins]
