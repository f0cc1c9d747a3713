# Mooring-QP clock leaves over the fanout limit, on the routed database
# Every SRAM input has an antenna diode of its own (flow/macro_diodes.tcl), its clock pin too, and a diode's
# pin counts one load (the kit's Liberty gives no fanout_load and a default_fanout_load of 1). A leaf that the
# tree filled to max_fanout sinks and that drives an SRAM's clock pin is then one load over the limit. A
# spare flop on such a leaf moves to the nearest ungated leaf with room within leaf_fanout_reach of it
# (flow/settings/leaf_fanout.tcl), and only the two leaves' nets are routed again. A leaf over the limit
# without a spare flop stops the stage.
source flow/common.tcl
source flow/settings/leaf_fanout.tcl
set source_stage $::env(REPAIR_FROM)
set stage $::env(FLOW_STAGE)
read_stage $source_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc leaf_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    return $loads
}

# Leaves over the limit
set leaves {}
foreach net [clock_leaves [[$block findBTerm $clock_port] getNet]] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[$driver getMaster] getName] in $buffer_cells} {
        lappend leaves $net
    }
}
set changed_nets [dict create]
set moved {}
foreach leaf $leaves {
    if {[leaf_loads $leaf] <= $max_fanout} {
        continue
    }
    set spare ""
    foreach iterm [$leaf getITerms] {
        if {[string match spare_*_flop [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set spare $iterm
            break
        }
    }
    if {$spare eq ""} {
        utl::error FLW 440 "leaf [$leaf getName] has [leaf_loads $leaf] loads over the limit of $max_fanout and no spare flop"
    }
    lassign [inst_centre [$spare getInst]] flop_x flop_y
    set best ""
    foreach other $leaves {
        if {$other eq $leaf || [leaf_loads $other] >= $max_fanout} {
            continue
        }
        lassign [inst_centre [net_driver $other]] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    if {$best eq "" || [lindex $best 0] > $leaf_fanout_reach} {
        utl::error FLW 441 "no leaf with room within $leaf_fanout_reach um of [[$spare getInst] getName]"
    }
    set target [lindex $best 1]
    $spare disconnect
    $spare connect $target
    dict set changed_nets [$leaf getName] $leaf
    dict set changed_nets [$target getName] $target
    set line [format "%s moved from %s (%d loads) to %s at %.1f um" [[$spare getInst] getName] [$leaf getName] \
        [expr {[leaf_loads $leaf] + 1}] [$target getName] [lindex $best 0]]
    lappend moved $line
    utl::info FLW 442 $line
}

# Route
set violations 0
set antennas 0
if {[dict size $changed_nets] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach net [dict values $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion
    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
        -drc_report_iter_step 1
    proc antenna_nets {} {
        utl::teeStringBegin
        check_antennas -report_file $::build/${::stage}_antennas.rpt
        set text [utl::teeStringEnd]
        if {![regexp {Found (\d+) net violations} $text -> count]} {
            utl::error FLW 443 "check_antennas gave no count"
        }
        return $count
    }
    set antennas [antenna_nets]
    for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
        remove_fillers
        global_route -start_incremental -allow_congestion
        repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_ratio_margin
        global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion
        filler_placement $filler_cells
        global_connect
        detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1 \
            -drc_report_iter_step 1
        set antennas [antenna_nets]
    }
    if {[file exists $build/${stage}_drc.rpt]} {
        set violations [regexp -all -line {^violation type:} [read [open $build/${stage}_drc.rpt]]]
    }
}
foreach leaf $leaves {
    if {[leaf_loads $leaf] > $max_fanout} {
        utl::error FLW 444 "leaf [$leaf getName] still has [leaf_loads $leaf] loads"
    }
}
check_supplies
set report [open $build/${stage}_report.txt w]
puts $report "spare flops moved  [llength $moved]"
foreach line $moved {
    puts $report "  $line"
}
puts $report "nets routed again  [dict size $changed_nets]"
puts $report "router violations  $violations"
puts $report "antenna nets       $antennas"
write_stage_summary $report
close $report
puts [read [open $build/${stage}_report.txt]]
write_scan_chains $stage
if {$violations > 0 || $antennas > 0} {
    save_stage ${stage}_violations
    utl::error FLW 445 "$violations routing violations and $antennas antenna nets after the move"
}
save_stage $stage
