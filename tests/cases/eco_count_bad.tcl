# Changes that eco-count must count, 310 cells over the limit of 300, applied to the ECO database copy
# 120 buffers added, 40 tie cells removed, 80 buffers resized, 40 gates shifted by a site and 30 flipped.
# 150 filler changes (50 added, 50 removed, 50 moved) must stay out of the count.
set db [$block getDb]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

foreach kind {removed resized shifted flipped fill_removed fill_moved} {
    set picked($kind) {}
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    switch [[$inst getMaster] getName] {
        sg13g2_tiehi {set kind removed; set wanted 40}
        sg13g2_buf_1 {set kind resized; set wanted 80}
        sg13g2_nand2_1 {set kind shifted; set wanted 40}
        sg13g2_nor2_1 {set kind flipped; set wanted 30}
        sg13g2_fill_1 {set kind fill_removed; set wanted 50}
        sg13g2_fill_2 {set kind fill_moved; set wanted 50}
        default {continue}
    }
    if {[llength $picked($kind)] < $wanted} {
        lappend picked($kind) $inst
    }
}

for {set index 0} {$index < 120} {incr index} {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_count_bad_added_$index]
    $inst setLocation [expr {[$core xMin] + $index * 4 * $site_width}] [$core yMin]
    $inst setPlacementStatus PLACED
}
for {set index 0} {$index < 50} {incr index} {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_fill_1] eco_count_bad_fill_$index]
    $inst setLocation [expr {[$core xMin] + $index * $site_width}] [$core yMax]
    $inst setPlacementStatus PLACED
}
foreach inst [concat $picked(removed) $picked(fill_removed)] {
    odb::dbInst_destroy $inst
}
foreach inst $picked(resized) {
    $inst swapMaster [$db findMaster sg13g2_buf_2]
}
foreach inst [concat $picked(shifted) $picked(fill_moved)] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
}
foreach inst $picked(flipped) {
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
}
