# Revision B, second stage: repair of the new cells, incremental global and detailed route, antennas, fill
# Revision A's cells and nets are dont_touch during the repair, so that only the new cells and nets change.
# Existing nets are timed on revision A's extracted parasitics, new ones on estimates.
# It runs twice, like revision A's route repair: first from eco_place with revision A's parasitics, then
# from its own result with its own extraction, where the new nets are routed and timed as they are.
source flow/common.tcl
source flow/settings/eco.tcl
set from $::env(ECO_ROUTE_FROM)
read_stage $from
remove_fillers
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_ROUTE_SPEF)_$corner.spef
}
read_wire_rc
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set stage $::env(ECO_ROUTE_STAGE)

# A cell that the repair adds takes the stage's name as prefix, with a number where the name is taken
proc take_prefix {inst} {
    set name ${::stage}_[$inst getName]
    set base $name
    for {set index 1} {[[ord::get_db_block] findInst $name] ne "NULL"} {incr index} {
        set name ${base}_$index
    }
    return [$inst rename $name]
}

proc new_cell {inst} {
    return [expr {[string match eco_* [$inst getName]] || [string match {u_mac_engine.saturation_flag*} [$inst getName]]}]
}

# Setup of revision A's endpoints: the worst slack, and the sum of what the endpoints lack to the target
proc old_setup {} {
    global eco_size_target
    set worst 1e9
    set shortfall 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $eco_size_target -path_group clk] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string match eco_* $endpoint] || [string match *saturation_flag* $endpoint]} {
            continue
        }
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set shortfall [expr {$shortfall + $eco_size_target - $slack}]
    }
    return [list $worst $shortfall]
}

proc hold_slack {} {
    set paths [find_timing_paths -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 216 "no hold path"
    }
    return [get_property [lindex $paths 0] slack]
}

proc larger_masters {master} {
    if {![regexp {^(sg13g2_.*_)(\d+)$} [$master getName] -> family size]} {
        return {}
    }
    set masters {}
    foreach larger {2 4 8 16} {
        set candidate [[ord::get_db] findMaster $family$larger]
        if {$larger > $size && $candidate ne "NULL"} {
            lappend masters $candidate
        }
    }
    return $masters
}

# A larger master fits where the sites from the cell's origin to its new width lie in one row segment and
# no cell, macro or hard blockage covers them
proc fits {inst master} {
    global row_cells row_spans
    set box [$inst getBBox]
    set left [$box xMin]
    set right [expr {$left + [$master getWidth]}]
    set y [$box yMin]
    if {![info exists row_spans($y)]} {
        return 0
    }
    set inside 0
    foreach span $row_spans($y) {
        if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach cell $row_cells($y) {
        lassign $cell other_left other_right other
        if {$other ne $inst && $other_left < $right && $other_right > $left} {
            return 0
        }
    }
    return 1
}

proc size_cycle_b {} {
    global before row_cells row_spans eco_size_target eco_size_rounds eco_size_window stage build
    set block [ord::get_db_block]
    array unset row_cells
    array unset row_spans
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
        set row_cells([$box yMin]) {}
    }
    set obstacles {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
        } elseif {[info exists row_cells([$box yMin])]} {
            lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blockage]
        }
    }
    foreach y [array names row_cells] {
        foreach obstacle $obstacles {
            lassign $obstacle x1 y1 x2 y2 object
            if {$y >= $y1 && $y < $y2} {
                lappend row_cells($y) [list $x1 $x2 $object]
            }
        }
    }
    set report [open $build/${stage}_sizing.txt w]
    lassign [old_setup] setup shortfall
    set hold [hold_slack]
    puts $report [format "start              setup %.4f ns, %.4f ns short of %.2f ns, hold %.4f ns" $setup \
        $shortfall $eco_size_target $hold]
    set tried {}
    for {set round 1} {$round <= $eco_size_rounds && $shortfall > 0.0} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                          -slack_max [expr {$setup + $eco_size_window}] -path_group clk] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [$block findInst [regsub {/[^/]+$} [get_full_name $pin] {}]]
                if {$inst eq "NULL" || ![dict exists $before [$inst getName]] || [[$inst getMaster] isSequential] ||
                    [[[$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]] getNet] getSigType] eq "CLOCK" ||
                    $inst in $tried || $inst in $candidates} {
                    continue
                }
                lappend candidates $inst
            }
        }
        set sized 0
        foreach inst $candidates {
            lappend tried $inst
            set original [$inst getMaster]
            set best $original
            set best_setup $setup
            set best_shortfall $shortfall
            foreach master [larger_masters $original] {
                if {![fits $inst $master]} {
                    continue
                }
                $inst swapMaster $master
                lassign [old_setup] trial trial_shortfall
                if {$trial_shortfall < $best_shortfall - 0.001 && $trial >= $setup - 0.0005 &&
                    [hold_slack] >= $hold - 0.001} {
                    set best $master
                    set best_setup $trial
                    set best_shortfall $trial_shortfall
                }
            }
            $inst swapMaster $best
            if {$best ne $original} {
                puts $report [format "%-18s %s to %s, setup %.4f to %.4f ns, shortfall %.4f to %.4f ns" \
                    [$inst getName] [$original getName] [$best getName] $setup $best_setup $shortfall $best_shortfall]
                set setup $best_setup
                set shortfall $best_shortfall
                set y [[$inst getBBox] yMin]
                set row_cells($y) [lmap cell $row_cells($y) {
                    expr {[lindex $cell 2] eq $inst ? [list [lindex $cell 0] [[$inst getBBox] xMax] $inst] : $cell}
                }]
                incr sized
            }
        }
        puts $report "round $round            $sized sized"
        if {!$sized} {
            break
        }
    }
    lassign [old_setup] setup shortfall
    if {$shortfall == 0.0} {
        puts $report [format "end                no endpoint under %.2f ns, hold %.4f ns" $eco_size_target [hold_slack]]
    } else {
        puts $report [format "end                setup %.4f ns, %.4f ns short, hold %.4f ns" $setup $shortfall [hold_slack]]
    }
    close $report
    puts [read [open $build/${stage}_sizing.txt]]
}

# Revision A's cells, as placed
set before [dict create]
foreach inst [$block getInsts] {
    if {![new_cell $inst]} {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
}

# Cycle B recovery
# The taps on cycle B's carry chain and selects cost it about 0.054 ns, more than revision A keeps at
# sign-off (runs/09, runs/11). Gates of revision A on the worst cycle B paths are sized up where the larger
# cell fits at the same origin, so that no cell of revision A moves. A size is kept only if it raises the
# worst setup slack outside the ECO's own endpoints and leaves hold no worse.
size_cycle_b
report_stage_timing ${stage}_sized

# Long nets on the flag's paths
# The flag's lane terms come from lane logic that lies on both sides of an SRAM, and some of its nets are
# long wires behind size-1 and size-2 drivers: in run 23 lane 1's product[6] reached its cost select through
# a 310 um net that the global route led round the SRAM's east end (1.64 mm, 3.4 ns through three wire
# buffers), and lane 0's product[2] drove 0.16 pF from its flop (1.05 ns). The flag then missed setup by
# 0.755 ns, and no larger size of those cells fits where it stands. Each such net on a flag path under the
# target, driven by a size-1 or size-2 cell, gets one strong buffer beside its driver, which takes every
# load of the net; the driver then sees only the buffer's input. The new gates' own nets are taken too:
# lane 1's event gates lie up to 400 um apart, and the repair of the new cells, which has no larger
# o21ai, left the flag at -0.053 ns after the final extraction. The nets are chosen on this pass's timing
# before any buffer goes in.
proc buffer_flag_paths {} {
    global eco_flag_target eco_flag_paths eco_flag_stage_delay eco_flag_net_span eco_flag_buffer stage build
    set block [ord::get_db_block]
    set flag [get_cells -quiet -hierarchical {u_mac_engine.saturation_flag*}]
    if {[llength $flag] != 1} {
        utl::error FLW 218 "[llength $flag] saturation flag cells"
    }
    set flag_d [get_pins -of_objects $flag -filter "name == D"]
    set master [[ord::get_db] findMaster $eco_flag_buffer]
    set report [open $build/${stage}_flag_buffers.txt w]
    # The worst paths from each register of the flag's fan-in. The worst paths to the flag alone all ran
    # through one lane's late cost select, and left the next lane's event gates out.
    set starts [dict create]
    set stack [list [[[$block findInst [get_full_name $flag]] findITerm D] getNet]]
    set seen [dict create]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set starts [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    # A path's objects last only to the next search, so each path is read as it is found: its slack and
    # each stage's output pin with the stage's delay.
    set chosen [dict create]
    set count 0
    set worst none
    foreach start [lsort [dict keys $starts]] {
        set clock_pin [get_pins -quiet "$start/CLK"]
        if {[llength $clock_pin] != 1} {
            utl::error FLW 220 "no clock pin CLK on $start in the flag's fan-in"
        }
        # A path's points start at the register's output, so its own stage counts from its clock pin. The
        # arrival is read before the search, since any later query ends the paths found.
        set clock_arrival [get_property $clock_pin arrival_max_rise]
        foreach path [find_timing_paths -path_delay max -from $clock_pin -to $flag_d \
                          -group_path_count $eco_flag_paths -endpoint_path_count $eco_flag_paths \
                          -slack_max $eco_flag_target] {
            incr count
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
            set previous $clock_arrival
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[get_property $pin direction] eq "output" && $previous ne ""} {
                    # The database's names escape the brackets that the timer's names show
                    set iterm [sta::sta_to_db_pin $pin]
                    set delay [expr {$arrival - $previous}]
                    if {$iterm ne "" && $iterm ne "NULL" && [regexp {_[12]$} [[[$iterm getInst] getMaster] getName]] &&
                        $delay >= $eco_flag_stage_delay} {
                        set inst [$iterm getInst]
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $chosen [$net getName]]} {
                            # Half perimeter of the net's pins in um
                            set xs {}
                            set ys {}
                            foreach iterm [$net getITerms] {
                                set box [[$iterm getInst] getBBox]
                                lappend xs [$box xMin] [$box xMax]
                                lappend ys [$box yMin] [$box yMax]
                            }
                            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / \
                                double([$block getDbUnitsPerMicron])}]
                            if {$span >= $eco_flag_net_span} {
                                dict set chosen [$net getName] [list $net $inst $delay $span $slack]
                            }
                        }
                    }
                }
                set previous $arrival
            }
        }
    }
    puts $report "flag fan-in: [dict size $starts] registers; paths under $eco_flag_target ns: $count, worst $worst"
    # Each pass numbers its buffers on from those that the first pass added
    set index 0
    set added 0
    dict for {name entry} $chosen {
        lassign $entry net driver delay span slack
        while {[$block findInst eco_flag_buffer_$index] ne "NULL" || [$block findNet eco_flag_buffer_${index}_net] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master eco_flag_buffer_$index]
        set output [odb::dbNet_create $block eco_flag_buffer_${index}_net]
        if {$buffer eq "NULL" || $output eq "NULL"} {
            utl::error FLW 219 "cannot create eco_flag_buffer_$index"
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set location [$driver getLocation]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        puts $report [format "eco_flag_buffer_%-3d %-40s driver %-30s %-18s %.3f ns, %4.0f um, %d loads, path %.3f ns" \
            $index $name [$driver getName] [[$driver getMaster] getName] $delay $span [llength $loads] $slack]
        incr index
        incr added
    }
    puts $report "buffers added: $added"
    close $report
    puts [read [open $build/${stage}_flag_buffers.txt]]
}
buffer_flag_paths


# Cells and nets that are dont_touch in revision A, the spares and their ties, stay so after the repair.
set held_before {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        lappend held_before $object
    }
}
set old_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch true
        incr old_cells
    }
}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && [$net getName] ne "u_mac_engine.saturation_flag"} {
        $net setDoNotTouch true
    }
}
utl::info FLW 210 "$old_cells cells of revision A held"

# Repair of the new nets
report_stage_timing ${stage}_before
# The new nets have no parasitics in this session, so repair_design sees only their pin loads. A wire
# length limit of 400 um gave 34 size-1 buffers that drove up to 0.21 pF and left the flag's D at -1.5 ns
# (runs/11), so the new wires are left to the drivers chosen in eco_place.tcl.
set_max_fanout $eco_max_fanout [current_design]
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
# The timing repair runs inside an incremental global route. Without it, the third pass (eco_repair2)
# crashed in its setup repair: sizing a cell marked its nets dirty for a global router that had not been
# started (grt::GlobalRouter::addDirtyNet from dbInst::swapMaster, signal 11), the same on a second run.
# No pin swaps: a new cell's inputs on revision A's nets are held, and OpenROAD's swap of two inputs does
# not ask whether the nets are dont_touch (ODB-0372 at eco_lane1_change/B on revision A's _27362_).
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
global_route -end_incremental -congestion_iterations $repair_congestion_iterations -allow_congestion

# The repair's buffers take the ECO's prefix, so that every new cell is named eco_*
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![new_cell $inst]} {
        if {![take_prefix $inst]} {
            utl::error FLW 214 "cannot rename $name"
        }
    }
}

# Legalization of the new cells, every other cell locked
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        lappend statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch false
}
foreach object $held_before {
    $object setDoNotTouch true
}

# Wires of changed cells
set changed_nets [dict create]
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $name
        } elseif {$master eq [[$inst getMaster] getName]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 211 "[llength $moved] cells of revision A moved: [lrange $moved 0 9]"
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 212 "[dict size $changed_nets] nets to route again"
# The new nets were made in another session, so an incremental route does not know them. A plain global
# route of the routed database takes exactly the nets without wires: the new ones and those destroyed above.
# With the incremental route every new net was left unrouted, and the detailed router reported nothing
# (runs/11).
# The SRAMs block Metal2 to Metal4 and carry the macro grid's Metal5 stripes. In run 25 the new nets from
# lane 1's event buffer and from a reset copy below u_mem_m3 were led straight over that SRAM with overflow
# after the five rounds of the repairs' incremental routes, and the detailed route stalled at 64 shorts with
# its supply grid on Metal4 and Metal5. With eco_congestion_iterations rounds the global route leads both
# round the SRAM's east end with no overflow, and any overflow left stops the stage. While the new nets are
# routed, Metal4 and Metal5 over each SRAM, less eco_macro_edge at every side for the pins on its edge, are
# obstructed as well; the obstructions are removed before the database is saved. Revision A has no wire
# there.
set obstructions_before [llength [$block getObstructions]]
set macro_obstructions {}
set edge [expr {round($eco_macro_edge * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {Metal4 Metal5} {
        set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
        # The macro grid's stripes and the SRAM's supply pins lie under it
        $obstruction setExceptPGNetsObstruction
        lappend macro_obstructions $obstruction
    }
}
utl::info FLW 222 "[llength $macro_obstructions] routing obstructions over the SRAMs during the ECO route"
utl::teeStringBegin
global_route -congestion_iterations $eco_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build/${stage}_congestion.rpt
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
    if {[dict size $changed_nets] > 0} {
        utl::error FLW 224 "no overflow total in the ECO's global route report"
    }
    set overflow 0
}
if {$overflow > 0} {
    utl::error FLW 225 "the ECO's global route left an overflow of $overflow"
}
utl::info FLW 226 "ECO global route overflow $overflow"

# Route
filler_placement $filler_cells
global_connect
check_placement
proc route {} {
    global build route_iterations stage
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

proc antenna_nets {} {
    utl::teeStringBegin
    check_antennas -report_file $::build/${::stage}_antennas.rpt
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        utl::error FLW 92 "check_antennas gave no count"
    }
    return $count
}

route
set antennas [antenna_nets]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
    remove_fillers
    # Every routed cell is locked while the diodes go in, so that no cell moves under its wires.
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
    route
    set antennas [antenna_nets]
}
# The antenna diodes take the ECO's prefix too, so that the second pass may buffer the nets they sit on
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![new_cell $inst] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        if {![take_prefix $inst]} {
            utl::error FLW 217 "cannot rename $name"
        }
    }
}
set violations 0
if {[file exists $build/${stage}_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $build/${stage}_drc.rpt]]]
}
foreach obstruction $macro_obstructions {
    odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]] != $obstructions_before} {
    utl::error FLW 223 "[llength [$block getObstructions]] obstructions after the ECO route, $obstructions_before before it"
}
check_supplies
check_constraints
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr added
    }
}
set report [open $build/${stage}_report.txt w]
puts $report "cells added        $added"
puts $report "nets routed again  [dict size $changed_nets]"
puts $report "router violations  $violations"
puts $report "antenna nets       $antennas"
write_stage_summary $report
close $report
puts [read [open $build/${stage}_report.txt]]
if {$violations > 0 || $antennas > 0} {
    save_stage ${stage}_violations
    utl::error FLW 213 "$violations routing violations and $antennas antenna nets after the ECO route"
}
save_stage $stage
