# Tap that revision B1's choice must refuse: STATUS.done's net loaded to the fanout limit and the interrupt part,
# which takes the done tap, pinned with the read-back part to the nearest group to the done flop whose spares for
# both have no pin under a held wire (b1_access.txt); that group's size-2 buffers are taken away. The register
# part stays free: with a read select of two nets the read-back part uses the group's MUX2 as well.
set block [ord::get_db_block]
set done [b1_register u_regs.done]
set net [b1_pin_net $done Q]
lassign [b1_centre $done] x y

set blocked_spares {}
set file [open $::env(FLOW_BUILD)/b1_access.txt]
foreach line [split [string trim [read $file]] \n] {
    lappend blocked_spares [lindex $line 0]
}
close $file

# Group nearest the flop
set group ""
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        set candidate [string range [$inst getName] 0 end-5]
        set group_free 1
        foreach function [concat [dict get $b1_parts interrupt] [dict get $b1_parts read_back] mux2] {
            if {"${candidate}_$function" in $blocked_spares} {
                set group_free 0
            }
        }
        lassign [b1_centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$group_free && ($group eq "" || $distance < $nearest)} {
            set group $candidate
            set nearest $distance
        }
    }
}
set b1_pinned_groups [list interrupt $group read_back $group]

# Buffers taken away
foreach function {buf2_0 buf2_1} {
    set inst [$block findInst ${group}_$function]
    $inst setDoNotTouch false
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch false
        }
    }
    odb::dbInst_destroy $inst
}

# Loads up to the limit, placed on the flop, with open outputs so that the net has no copy
set master [[ord::get_db] findMaster sg13g2_buf_1]
set box [$done getBBox]
for {set index [llength [b1_loads $net]]} {$index < $b1_fanout_limit} {incr index} {
    set load [odb::dbInst_create $block $master b1_fanout_bad_$index]
    $load setLocation [$box xMin] [$box yMin]
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
}
