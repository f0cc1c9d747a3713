# Tap that revision B1's choice must refuse: STATUS.done's net loaded to the fanout limit and every part pinned to the
# group nearest the done flop, whose size-2 buffers are taken away
set block [ord::get_db_block]
set done [b1_register u_regs.done]
set net [b1_pin_net $done Q]
lassign [b1_centre $done] x y

# Group nearest the flop
set group ""
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        lassign [b1_centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$group eq "" || $distance < $nearest} {
            set group [string range [$inst getName] 0 end-5]
            set nearest $distance
        }
    }
}
set b1_pinned_groups [list register $group interrupt $group read_back $group]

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
