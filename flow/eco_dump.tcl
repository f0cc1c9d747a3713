read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    set pins {}
    foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL"} continue
        set mt [$it getMTerm]
        if {[$mt getSigType] in {POWER GROUND}} continue
        lappend pins [$mt getName] [$mt getIoType] [$net getName]
    }
    set loc [$inst getLocation]
    puts $out [list I [$inst getName] [$master getName] [lindex $loc 0] [lindex $loc 1] $pins]
}
foreach bt [$block getBTerms] {
    set net [$bt getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out [list B [$bt getName] [$bt getIoType] [$net getName]]
}
close $out
exit
