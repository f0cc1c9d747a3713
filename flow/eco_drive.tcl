# Revision B, last stage: drivers of revision A near their capacitance limit, sized up in place
# The ECO's new wires couple into revision A's nets. On run 26, revision A's place12630 (sg13g2_buf_2, a net
# of 0.59 pF from band 1 across the u_mem_m2 row to lane 1) read 0.5975 pF in the flow after the third
# repair pass and 602.7 fF at sign-off, over its limit of 600 fF. Every driver of revision A whose
# capacitance slack is under eco_drive_margin of its limit at the slow corner takes the smallest larger
# size of its kind that fits at the same origin, and the nets of the sized cells are routed again.
source flow/common.tcl
source flow/settings/eco.tcl
source flow/settings/eco_drive.tcl
set from $::env(ECO_DRIVE_FROM)
set stage $::env(ECO_DRIVE_STAGE)
read_stage $from
foreach corner {slow fast} {
    read_spef -corner $corner $build/${from}_$corner.spef
}
read_wire_rc
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# Capacitance slack of every driver, worst first
utl::teeStringBegin
report_check_types -max_capacitance -max_count 100000 -digits 4 -corner slow
set text [utl::teeStringEnd]
set heavy {}
set rows 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit cap slack]} {
        continue
    }
    incr rows
    if {$slack < $eco_drive_margin * $limit} {
        lappend heavy [list $pin $limit $cap $slack]
    }
}
if {$rows == 0} {
    utl::error FLW 230 "no capacitance check read from report_check_types"
}

proc row_free {inst master} {
    # The sites from the cell's origin to its new width lie in one row, and no other cell or macro covers them
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set left [$box xMin]
    set right [expr {$left + [$master getWidth]}]
    set bottom [$box yMin]
    set top [$box yMax]
    set inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $bottom && $left >= [$row_box xMin] && $right <= [$row_box xMax]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top &&
            [$other_box yMax] > $bottom} {
            return 0
        }
    }
    return 1
}

set diodes_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell} {
        dict set diodes_before [$inst getName] 1
    }
}
set report [open $build/${stage}_report.txt w]
puts $report "capacitance checks read  $rows"
set changed_nets [dict create]
set sized 0
foreach entry $heavy {
    lassign $entry pin limit cap slack
    set sta_pin [sta::find_pin $pin]
    set inst [expr {$sta_pin eq "" ? "NULL" : [sta::sta_to_db_inst [$sta_pin instance]]}]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match eco_* [$inst getName]]} {
        puts $report [format "%-40s %.4f of %.4f pF, not a cell of revision A" $pin $cap $limit]
        continue
    }
    set original [$inst getMaster]
    set chosen ""
    if {[regexp {^(sg13g2_.*_)(\d+)$} [$original getName] -> family size]} {
        foreach larger {2 4 8 16} {
            set candidate [[ord::get_db] findMaster $family$larger]
            if {$larger > $size && $candidate ne "NULL" && [row_free $inst $candidate]} {
                set chosen $candidate
                break
            }
        }
    }
    if {$chosen eq ""} {
        puts $report [format "%-40s %.4f of %.4f pF, no larger %s fits in place" $pin $cap $limit [$original getName]]
        utl::error FLW 231 "$pin: [format %.4f $cap] of [format %.4f $limit] pF and no larger size fits in place"
    }
    $inst swapMaster $chosen
    incr sized
    puts $report [format "%-40s %.4f of %.4f pF, %s to %s" $pin $cap $limit [$original getName] [$chosen getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
puts $report "drivers sized up        $sized"
close $report
puts [read [open $build/${stage}_report.txt]]

# Route of the sized cells' nets, as in the ECO's route, with the SRAMs obstructed on Metal4 and Metal5
set violations 0
set antennas 0
if {$sized > 0} {
    foreach net [dict values $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set obstructions_before [llength [$block getObstructions]]
    set macro_obstructions {}
    set edge [expr {round($eco_macro_edge * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach layer {Metal4 Metal5} {
            set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] [expr {[$box xMax] - $edge}] \
                [expr {[$box yMax] - $edge}]]
            $obstruction setExceptPGNetsObstruction
            lappend macro_obstructions $obstruction
        }
    }
    utl::teeStringBegin
    global_route -congestion_iterations $eco_congestion_iterations -allow_congestion -verbose
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
        utl::error FLW 232 "no overflow total in the global route report"
    }
    if {$overflow > 0} {
        utl::error FLW 233 "the global route left an overflow of $overflow"
    }
    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    proc antenna_nets {} {
        utl::teeStringBegin
        check_antennas -report_file $::build/${::stage}_antennas.rpt
        set text [utl::teeStringEnd]
        if {![regexp {Found (\d+) net violations} $text -> count]} {
            utl::error FLW 234 "check_antennas gave no count"
        }
        return $count
    }
    # Antenna diodes as in the ECO's route, every routed cell locked while they go in
    set antennas [antenna_nets]
    for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
        remove_fillers
        set statuses {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend statuses $inst
                $inst setPlacementStatus LOCKED
            }
        }
        global_route -start_incremental -allow_congestion
        repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
        global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion
        foreach inst $statuses {
            $inst setPlacementStatus PLACED
        }
        filler_placement $filler_cells
        global_connect
        detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
        set antennas [antenna_nets]
    }
    # The diodes take the ECO's prefix, as in the ECO's route
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $diode_cell && ![string match eco_* $name] &&
            ![dict exists $diodes_before $name]} {
            if {![$inst rename ${stage}_$name]} {
                utl::error FLW 237 "cannot rename $name"
            }
        }
    }
    if {[file exists $build/${stage}_drc.rpt]} {
        set violations [regexp -all -line {^violation type:} [read [open $build/${stage}_drc.rpt]]]
    }
    foreach obstruction $macro_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    if {[llength [$block getObstructions]] != $obstructions_before} {
        utl::error FLW 235 "obstructions left after the route"
    }
} else {
    filler_placement $filler_cells
    global_connect
}
check_supplies
set report [open $build/${stage}_report.txt a]
puts $report "nets routed again       [dict size $changed_nets]"
puts $report "router violations       $violations"
puts $report "antenna nets            $antennas"
write_stage_summary $report
close $report
if {$violations > 0 || $antennas > 0} {
    save_stage ${stage}_violations
    utl::error FLW 236 "$violations routing violations and $antennas antenna nets after the route"
}
save_stage $stage
