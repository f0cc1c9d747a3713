# Mooring-QP spare cells for metal-only changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Regions
# The bands between the macro rows run the core's whole width. g and the east strip are taken beside each
# macro row, halos included, and the region east of R from R's band to the core's north edge. Each region
# has the reach of the units that sit in it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set row_boxes {}
foreach yMin [lsort -integer -unique [lmap box $macro_boxes {lindex $box 0}]] {
    set x1s {}
    set x2s {}
    foreach box $macro_boxes {
        lassign $box y1 y2 x1 x2
        if {$y1 == $yMin} {
            set yMax $y2
            lappend x1s $x1
            lappend x2s $x2
        }
    }
    lappend row_boxes [list $yMin $yMax [lsort -integer $x1s] [lsort -integer $x2s]]
}
if {[llength $row_boxes] != 4} {
    utl::error FLW 140 "expected four macro rows, found [llength $row_boxes]"
}
set halo [expr {round($macro_halo * $dbu)}]
lassign $row_boxes bottom lower upper top

set spare_regions {}
set band_edges [list [$core yMin] [expr {[lindex $bottom 0] - $halo}] \
    [expr {[lindex $bottom 1] + $halo}] [expr {[lindex $lower 0] - $halo}] \
    [expr {[lindex $lower 1] + $halo}] [expr {[lindex $upper 0] - $halo}] \
    [expr {[lindex $upper 1] + $halo}] [expr {[lindex $top 0] - $halo}]]
foreach band {south vector mac r} {y1 y2} $band_edges {
    lappend spare_regions [list $band [$core xMin] $y1 [$core xMax] $y2 [dict get $spare_reach $band]]
}
lappend spare_regions [list r [expr {[lindex $top 3 end] + $halo}] [expr {[lindex $top 0] - $halo}] \
    [$core xMax] [$core yMax] [dict get $spare_reach r]]
foreach row [list $bottom $lower $upper] {
    lassign $row y1 y2 x1s x2s
    set y1 [expr {$y1 - $halo}]
    set y2 [expr {$y2 + $halo}]
    lappend spare_regions [list g [expr {[lindex $x2s 0] + $halo}] $y1 [expr {[lindex $x1s 1] - $halo}] $y2 \
        [dict get $spare_reach g]]
    lappend spare_regions [list east [expr {[lindex $x2s 1] + $halo}] $y1 [$core xMax] $y2 \
        [dict get $spare_reach east]]
}

# Group layout
# A group's cells are packed into rows no wider than spare_row_width, in the order of spare_group, and the
# group's centre stands on its grid point.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_layout {}
set row 0
set x 0
set group_width 0
foreach {function master_name} $spare_group {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {$x > 0 && $x + $width > round($spare_row_width * $dbu)} {
        incr row
        set x 0
    }
    lappend spare_layout [list $function $master_name $x [expr {$row * $site_height}]]
    incr x $width
    set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {($row + 1) * $site_height}]
set group_extent [expr {($group_width + $group_height) / 2.0 / $dbu + $spare_snap_allowance}]

# Rows by their origin's y, each with its orientation and the x spans it covers
set row_spans [dict create]
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$site_row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Grid
# A region of length L and height h gets k staggered rows of groups, the outer rows a um inside its long
# edges. With the reach cut by the group's own half extent e to r = reach - e, a row covers its edge while
# the pitch p <= 2 (r - a), and two neighbouring rows s apart cover the strip between them while
# p <= 4 r - 2 s. Both bounds meet at a = (h - r (k - 1)) / (k + 1). Rows alternate n + 1 groups (the ends
# on the region's ends) and n groups (midway), with n = ceil(L / p), and the k with the fewest groups wins.
set spare_grid {}
set report [open $build/5_place_spares.txt w]
puts $report [format "%-7s %8s %8s %6s %5s %8s %8s %7s" region length height reach rows edge pitch groups]
set counts [dict create]
foreach region $spare_regions {
    lassign $region band x1 y1 x2 y2 reach
    set width [expr {double($x2 - $x1) / $dbu}]
    set height [expr {double($y2 - $y1) / $dbu}]
    set along_x [expr {$width >= $height}]
    set length [expr {max($width, $height)}]
    set across [expr {min($width, $height)}]
    set range [expr {$reach - $group_extent}]
    set best {}
    for {set rows 1} {$rows <= 4} {incr rows} {
        if {$rows == 1} {
            set edge [expr {$across / 2.0}]
            set pitch [expr {2.0 * ($range - $edge)}]
        } else {
            set edge [expr {max(0.0, ($across - $range * ($rows - 1)) / ($rows + 1))}]
            set spacing [expr {($across - 2.0 * $edge) / ($rows - 1)}]
            set pitch [expr {min(2.0 * ($range - $edge), 4.0 * $range - 2.0 * $spacing)}]
        }
        if {$pitch <= 0} {
            continue
        }
        set pitches [expr {int(ceil($length / $pitch))}]
        set groups [expr {$rows == 1 ? $pitches : (($rows + 1) / 2) * ($pitches + 1) + ($rows / 2) * $pitches}]
        if {![llength $best] || $groups < [lindex $best 3]} {
            set best [list $rows $edge [expr {$length / $pitches}] $groups $pitches]
        }
    }
    lassign $best rows edge pitch groups pitches
    puts $report [format "%-7s %8.1f %8.1f %6.0f %5d %8.1f %8.1f %7d" $band $length $across $reach $rows $edge $pitch $groups]
    for {set row 0} {$row < $rows} {incr row} {
        set offset [expr {$rows == 1 ? $across / 2.0 : $edge + $row * ($across - 2.0 * $edge) / ($rows - 1)}]
        set points [expr {$rows == 1 ? $pitches : ($row % 2 == 0 ? $pitches + 1 : $pitches)}]
        set start [expr {$rows == 1 || $row % 2 == 1 ? $pitch / 2.0 : 0.0}]
        for {set point 0} {$point < $points} {incr point} {
            set along [expr {$start + $point * $pitch}]
            if {$along_x} {
                set gx [expr {$x1 + round($along * $dbu)}]
                set gy [expr {$y1 + round($offset * $dbu)}]
            } else {
                set gx [expr {$x1 + round($offset * $dbu)}]
                set gy [expr {$y1 + round($along * $dbu)}]
            }
            set gx [expr {min(max($gx, $x1 + $group_width / 2), $x2 - $group_width / 2)}]
            set gy [expr {min(max($gy, $y1 + $group_height / 2), $y2 - $group_height / 2)}]
            set index [expr {[dict exists $counts $band] ? [dict get $counts $band] : 0}]
            dict set counts $band [expr {$index + 1}]
            lappend spare_grid [list [format "spare_%s_%02d" $band $index] $gx $gy]
        }
    }
}
puts $report [format "group extent %.1f um, %d groups" $group_extent [llength $spare_grid]]
close $report
utl::info FLW 141 "[llength $spare_grid] spare groups on the grid"

# Legal group origins
# Legalizing the spares with the rest scattered the groups by up to 125 um (runs/15). Each group is
# therefore put on the rows and sites itself, at the origin nearest its grid point where all its rows are
# free of macros and halos, and its cells stay FIRM, so that the legalizer places the other cells around it.
proc group_origin {gx gy} {
    global row_spans site_width site_height group_width group_height
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[$core xMin] + round(double($gx - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($gy - $group_height / 2 - [$core yMin]) / $site_height) * $site_height}]
    foreach shift {0 1 -1 2 -2 3 -3} {
        set bottom [expr {$y + $shift * $site_height}]
        set legal 1
        for {set row_y $bottom} {$row_y < $bottom + $group_height} {incr row_y $site_height} {
            set covered 0
            if {[dict exists $row_spans $row_y]} {
                foreach span [dict get $row_spans $row_y] {
                    lassign $span x1 x2
                    if {$x1 <= $x && $x + $group_width <= $x2} {
                        set covered 1
                    }
                }
            }
            set legal [expr {$legal && $covered}]
        }
        if {$legal} {
            return [list $x $bottom]
        }
    }
    utl::error FLW 146 "no legal place for a spare group near ([expr {double($gx) / $::dbu}], [expr {double($gy) / $::dbu}])"
}

proc place_spare {inst function gx gy} {
    global spare_layout row_spans
    lassign [group_origin $gx $gy] origin_x origin_y
    foreach entry $spare_layout {
        lassign $entry name master_name x y
        if {$name eq $function} {
            set cell_y [expr {$origin_y + $y}]
            $inst setOrient [lindex [dict get $row_spans $cell_y] 0 2]
            $inst setLocation [expr {$origin_x + $x}] $cell_y
            $inst setPlacementStatus FIRM
            return
        }
    }
    utl::error FLW 142 "[$inst getName] has no place in a spare group"
}

# Spare flops
# Each group's flop is a scan flop on ungated clk with scan_en on SCE, made before the chains are stitched
# so that it joins the nearest chain. D and RESET_B go on the group's ties once those exist.
proc create_spare_flops {} {
    global spare_grid spare_group clock_port scan_enable_port
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $spare_group flop]]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    foreach point $spare_grid {
        lassign $point prefix gx gy
        set inst [odb::dbInst_create $block $master ${prefix}_flop]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $enable_net
        place_spare $inst flop $gx $gy
    }
    utl::info FLW 143 "[llength $spare_grid] spare flops on $clock_port"
}

# Spare gates and ties
# Every gate input goes to one of the group's tie-low cells, spare_tie_loads at most to one, and the flop's
# D joins them. RESET_B has a tie-high cell of its own. Outputs stay open. Gates and ties are dont_touch,
# so that repair neither removes nor sizes them.
proc create_spare_gates {} {
    global spare_grid spare_group spare_tie_loads
    set block [ord::get_db_block]
    set ties 0
    set gates 0
    set held {}
    foreach point $spare_grid {
        lassign $point prefix gx gy
        set inputs {}
        set cells {}
        foreach {function master_name} $spare_group {
            if {$function eq "flop" || [string match tie* $function]} {
                continue
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$function]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            lappend cells $inst $function
            incr gates
        }
        set flop [$block findInst ${prefix}_flop]
        lappend inputs [$flop findITerm D]
        set tie_index 0
        foreach {function master_name} $spare_group {
            if {![string match tie* $function]} {
                continue
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$function]
            set net [odb::dbNet_create $block ${prefix}_${function}_net]
            if {$function eq "tiehi"} {
                [$inst findITerm [lindex $::tie_high 1]] connect $net
                [$flop findITerm RESET_B] connect $net
            } else {
                [$inst findITerm [lindex $::tie_low 1]] connect $net
                foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_loads}] \
                        [expr {($tie_index + 1) * $spare_tie_loads - 1}]] {
                    $iterm connect $net
                }
                incr tie_index
            }
            $net setDoNotTouch true
            lappend cells $inst $function
            incr ties
        }
        if {$tie_index * $spare_tie_loads < [llength $inputs]} {
            utl::error FLW 144 "$prefix: [llength $inputs] tied inputs for $tie_index tie-low cells"
        }
        foreach {inst function} $cells {
            place_spare $inst $function $gx $gy
            lappend held $inst
        }
    }

    # global_connect skips dont_touch cells, so their supplies are joined first.
    global_connect
    foreach inst $held {
        $inst setDoNotTouch true
    }
    utl::info FLW 145 "$gates spare gates and $ties spare ties in [llength $spare_grid] groups"
}
