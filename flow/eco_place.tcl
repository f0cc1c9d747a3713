# Revision B, first stage: new gates on revision A's final database, and their placement
# Every gate attaches to nets that eco_nets.py found by their function. Every cell of revision A stays where
# it is: the new cells are legalized with all others locked.
source flow/common.tcl
source flow/settings/eco.tcl
read_kit
read_db $::env(ECO_START)
# Nets that revision A's final stage wrote as one tree go back to plain paths before the ECO routes
source flow/wire_order.tcl
wire_order_unmark $::env(ECO_START_DIR)/final.def $build/eco_start_wire_order
source $::env(ECO_NETS)
set block [ord::get_db_block]
set added {}
set taps {}
set drives {}
array set skip_pin {}

proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 200 "net $name not found"
    }
    return $net
}

proc register_pin {register pin} {
    set block [ord::get_db_block]
    set matches {}
    foreach inst [$block getInsts] {
        if {[string first "$register\$" [$inst getName]] == 0} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 201 "register $register: [llength $matches] flops"
    }
    return [[lindex $matches 0] findITerm $pin]
}

proc register_net {register} {
    return [[register_pin $register Q] getNet]
}

# A new gate: its output drives a new net of its own name
proc gate {master name inputs} {
    global added
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell eco_$name]
    if {$inst eq "NULL"} {
        utl::error FLW 202 "cannot create eco_$name"
    }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block eco_${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lappend added $inst
    return $output
}

# Signals as {net inverted}; each helper returns a net of positive polarity
proc positive {signal name} {
    lassign $signal net inverted
    if {!$inverted} {
        return $net
    }
    return [gate sg13g2_inv_1 $name [list A $net]]
}

proc either {first second name} {
    lassign $first first_net first_inverted
    lassign $second second_net second_inverted
    if {$first_inverted && $second_inverted} {
        return [gate sg13g2_nand2_1 $name [list A $first_net B $second_net]]
    }
    if {!$first_inverted && !$second_inverted} {
        return [gate sg13g2_or2_1 $name [list A $first_net B $second_net]]
    }
    if {$first_inverted} {
        lassign [list $first_net $second_net] second_net first_net
    }
    # NAND2B: !(!A_N & B) = A_N | !B
    return [gate sg13g2_nand2b_1 $name [list A_N $first_net B $second_net]]
}

# A lane source from eco_nets.py as {net inverted}
proc lane_source {name} {
    global eco_lane
    set entry $eco_lane($name)
    if {[lindex $entry 0] eq "net"} {
        return [list [lane_net [lindex $entry 1]] [lindex $entry 2]]
    }
    set parts {}
    set index 0
    foreach part [lrange $entry 1 2] {
        if {[lindex $part 0] eq "and"} {
            set nand [gate sg13g2_nand2_1 ${name}_[incr index] \
                [list A [lane_net [lindex $part 1]] B [lane_net [lindex $part 2]]]]
            lappend parts [list $nand 1]
        } elseif {[lindex $part 0] eq "product"} {
            # Two to four nets, each through an inverter where it is taken inverted, into one NAND
            set part_name ${name}_[incr index]
            set pins {}
            set input 0
            foreach factor [lrange $part 1 end] {
                lassign $factor factor_net factor_inverted
                set net [lane_net $factor_net]
                if {$factor_inverted} {
                    set net [gate sg13g2_inv_1 ${part_name}_inv$input [list A $net]]
                }
                lappend pins [lindex {A B C D} $input] $net
                incr input
            }
            set nand [gate sg13g2_nand${input}_1 $part_name $pins]
            lappend parts [list $nand 1]
        } else {
            lappend parts [list [lane_net [lindex $part 1]] [lindex $part 2]]
        }
    }
    return [list [either [lindex $parts 0] [lindex $parts 1] $name] 0]
}

proc signal {name} {
    global eco_net eco_inverted
    return [list [existing_net $eco_net($name)] $eco_inverted($name)]
}

# A tap on a net of revision A: a size-1 buffer beside the net's driver, which adds about 2 fF and no wire to
# the net. The tie test's inputs lie on cycle B's carry chain, with 0.07 to 0.3 ns of slack, and taken
# directly they cost that path 0.13 ns (runs/09).
# On a net that already has eco_max_fanout loads the tap takes one of them over, a scan input if there is
# one, so that the net keeps its fanout.
proc tap {net name} {
    global taps eco_max_fanout
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set output [gate $::eco_tap_cell tap_$name [list A $net]]
    lappend taps [net_driver $output]
    if {[llength $loads] >= $eco_max_fanout} {
        set moved [lindex $loads end]
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
                set moved $iterm
            }
        }
        $moved disconnect
        $moved connect $output
    }
    return $output
}

# A lane's select, tapped only where its net is already at the fanout limit, once for all its uses
proc lane_net {name} {
    global eco_max_fanout lane_taps
    if {[info exists lane_taps($name)]} {
        return $lane_taps($name)
    }
    set net [existing_net $name]
    if {[llength [$net getITerms]] - 1 >= $eco_max_fanout} {
        set lane_taps($name) [tap $net lane_$name]
        return $lane_taps($name)
    }
    return $net
}

# A copy of a net in its buffer tree, nearest to a point, with room for one more load and one antenna
# diode. The flag's reset and scan enable are taken this way, because the nets of its neighbours may be
# full: b_valid's reset net had eight loads on the new base, and the flag made it nine. A copy's distance is
# that of its nearest pin, driver or load, since the new branch joins the net's wire there: in run 25 the
# copy with the nearest driver and room for two diodes lay across u_mem_m3's macro row, 398.6 um from the
# flag, while a copy with six loads has one 41.5 um from it, and the route of that branch over the SRAM
# stalled at 64 Metal5 shorts with its supply grid.
proc tree_copy {net x y} {
    global eco_max_fanout
    set root $net
    while {1} {
        set driver [net_driver $root]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $::buffer_cells} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }
    set best ""
    set best_distance 1e9
    set pending [list $root]
    while {[llength $pending]} {
        set copy [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        set nearest 1e9
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            lassign [inst_centre $inst] pin_x pin_y
            set nearest [expr {min($nearest, hypot($pin_x - $x, $pin_y - $y))}]
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            if {[[$inst getMaster] getName] in $::buffer_cells} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        if {[net_driver $copy] eq "NULL" || $loads > $eco_max_fanout - 2} {
            continue
        }
        if {$nearest < $best_distance} {
            set best $copy
            set best_distance $nearest
        }
    }
    if {$best eq ""} {
        utl::error FLW 206 "no copy of [$net getName] with [expr {$eco_max_fanout - 2}] loads or fewer"
    }
    return $best
}

proc tapped {name} {
    lassign [signal $name] net inverted
    return [list [tap $net $name] $inverted]
}

# Tie test
# Each mismatch term is 1 where the low 12 bits of the sum cannot be zero: sum bits 0 and 1, the propagate
# of bit 2, and each propagate of bits 3..11 against the OR of the pair one place below.
set mismatches {}
foreach bit {0 1 2} {
    if {[info exists eco_net(low$bit)]} {
        lappend mismatches [positive [tapped low$bit] tie_low$bit]
        continue
    }
    set master [expr {$eco_inverted(low${bit}_b) ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}]
    lappend mismatches [gate $master tie_low$bit \
        [list A [tap [existing_net $eco_net(low${bit}_a)] low${bit}_a] B [tap [existing_net $eco_net(low${bit}_b)] low${bit}_b]]]
}
array set computed {}
if {![info exists eco_net(or3)]} {
    set eco_net(or3) [[either [tapped sum3] [tapped carry3] tie_or3] getName]
    set eco_inverted(or3) 0
    set computed(or3) 1
}
for {set bit 3} {$bit < 12} {incr bit} {
    lassign [tapped propagate$bit] propagate propagate_inverted
    set below [expr {$bit - 1}]
    if {[info exists computed(or$below)]} {
        lassign [signal or$below] lower lower_inverted
    } else {
        lassign [tapped or$below] lower lower_inverted
    }
    set master [expr {$propagate_inverted == $lower_inverted ? "sg13g2_xor2_1" : "sg13g2_xnor2_1"}]
    lappend mismatches [gate $master tie_bit$bit [list A $propagate B $lower]]
}
set groups {}
foreach {first last} {0 3 4 7 8 11} {
    set inputs {}
    foreach pin {A B C D} net [lrange $mismatches $first $last] {
        lappend inputs $pin $net
    }
    lappend groups [gate sg13g2_nor4_1 tie_group[llength $groups] $inputs]
}
set not_tie [gate sg13g2_nand3_1 tie_not [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2]]]

# Result LSB: cleared on a tie where the result does not saturate
set total12 [positive [signal total12] total12]
set rounded12 [gate sg13g2_and2_1 result_lsb [list A $total12 B $not_tie]]
set result_gate [$block findInst $eco_net(result0_gate)]
set result_pin [$result_gate findITerm $eco_net(result0_pin)]
$result_pin disconnect
$result_pin connect $rounded12

# Rounding constant: bit 11 of the accumulator's initial value
set accumulator11 [register_pin {u_mac_engine.accumulator\[11\]} D]
set old_d [$accumulator11 getNet]
if {[$old_d getName] ne $eco_net(accumulator11_d)} {
    utl::error FLW 203 "accumulator\[11\] D is [$old_d getName], not $eco_net(accumulator11_d)"
}
set new_d [gate sg13g2_or2_1 round_constant [list A $old_d B [positive [signal load_init] load_init]]]
$accumulator11 disconnect
$accumulator11 connect $new_d

# Vector lane events
# The lanes' selects arrive late in the cycle (up to about 7.8 ns at the slow corner, gates of the sources
# included) and lie up to 1.7 mm from the flag, so an OR tree that qualifies each select on its own and ORs
# the lanes in the band missed the flag's setup by 1.97 ns (runs/11). Each lane qualifies and ORs its own
# selects in two AOI levels beside them. The qualifiers are shared by the four lanes and carry the solve's
# start, so that the flag's next state is one NAND of the events. Each lane's event then reaches the flag
# from a size-8 buffer, and each cost event, the latest, as a NAND2 into a size-8 inverter (runs/22 missed
# by 0.129 ns on lane 2's cost event through an AND2 and a buffer).
# Every qualifier net keeps four loads at most, since the route's antenna diodes count as loads too: the
# stage-2 qualifier of all four lanes had eight loads and three diodes, and the repair's fanout buffer that
# took them over ended with eleven.
set clear [tap [register_net solve_start] solve_start]
set not_clear [gate sg13g2_inv_1 not_clear [list A $clear]]
set flag_not_clear [gate sg13g2_inv_1 flag_not_clear [list A $clear]]
set word [tap [register_net u_sequencer.vector_word] word]
set project [tap [register_net u_sequencer.vector_project] project]
set stage2 [tap [register_net u_sequencer.vector_load_ref] stage2]
set stage1_project [tap [register_net {u_vector_unit.g_lane\[0\].u_lane.stage1_project}] stage1_project]
set stage3 [tap [register_net {u_vector_unit.g_lane\[0\].u_lane.feed_weighted}] stage3]
set load_cost [tap [register_net {u_vector_unit.g_lane\[0\].u_lane.load_cost}] load_cost]
set word_qualifier [gate sg13g2_and3_1 word_qualifier [list A $word B $project C $not_clear]]
set stage2_qualifiers {}
foreach half {0 1} {
    lappend stage2_qualifiers [gate sg13g2_and3_1 stage2_qualifier$half [list A $stage2 B $stage1_project C $not_clear]]
}
set stage3_qualifier [gate sg13g2_and2_1 stage3_qualifier [list A $stage3 B $not_clear]]
set cost_qualifier [gate sg13g2_and2_1 cost_qualifier [list A $load_cost B $not_clear]]

# A gate whose output crosses to the flag drives it through a size-8 buffer or inverter beside it
proc drive {net name {master sg13g2_buf_8}} {
    global drives
    set output [gate $master drive_$name [list A $net]]
    lappend drives [net_driver $output]
    return $output
}

set lane_events {}
set cost_events {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach source {sum dual_update primal change penalty cost} {
        set select($source) [positive [lane_source lane${lane}_$source] lane${lane}_${source}_positive]
    }
    # A22OI: !(A1 & A2 | B1 & B2); O21AI: !((A1 | A2) & B1)
    set stage2_qualifier [lindex $stage2_qualifiers [expr {$lane / 2}]]
    set first [gate sg13g2_a22oi_1 lane${lane}_events_first [list A1 $word_qualifier A2 $select(sum) \
        B1 $stage2_qualifier B2 $select(dual_update)]]
    set skip_pin([net_driver $first]) {A1 B1}
    set second [gate sg13g2_o21ai_1 lane${lane}_events_second [list A1 $select(primal) A2 $select(change) \
        B1 $stage2_qualifier]]
    set skip_pin([net_driver $second]) {B1}
    set third [gate sg13g2_nand2_1 lane${lane}_events_third [list A $stage3_qualifier B $select(penalty)]]
    set skip_pin([net_driver $third]) {A}
    set event [gate sg13g2_nand3_1 lane${lane}_event [list A $first B $second C $third]]
    lappend lane_events [drive $event lane${lane}]
    set no_cost [gate sg13g2_nand2_1 lane${lane}_cost_event [list A $cost_qualifier B $select(cost)]]
    set skip_pin([net_driver $no_cost]) {A}
    lappend cost_events [drive $no_cost lane${lane}_cost sg13g2_inv_8]
}

# Saturation flag
# The flop takes the reserved ungated leaf, the core reset of b_valid's flop and the scan enable of the
# chain neighbour that it is placed before, each of the last two from the nearest copy in its buffer tree
# with room. Its next state is flag | MAC event | vector events, each term
# already qualified by !solve_start, as one NAND4 of inverted terms beside the flop.
set report [open $build/eco_place_report.txt w]
set leaf [report_reserved_leaf $report]
if {$leaf eq ""} {
    utl::error FLW 204 "no reserved leaf"
}
lassign $leaf distance sinks leaf_net leaf_driver
set flag_cell [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set flag [odb::dbInst_create $block $flag_cell "u_mac_engine.saturation_flag\$_DFF_PN0_"]
set flag_q [odb::dbNet_create $block u_mac_engine.saturation_flag]
[$flag findITerm Q] connect $flag_q
set saturation_any [gate sg13g2_nand3_1 mac_saturation_any [list A [lindex [tapped select_a] 0] \
    B [lindex [tapped select_b] 0] C [lindex [tapped not_high] 0]]]
set mac_qualifier [gate sg13g2_and3_1 mac_qualifier [list A [tap [register_net u_mac_engine.b_valid] b_valid] \
    B [tap [register_net {u_mac_engine.b_control\[16\]}] last] C $flag_not_clear]]
set no_mac_event [gate sg13g2_nand2_1 no_mac_event [list A $mac_qualifier B $saturation_any]]
set flag_kept [gate sg13g2_nand2_1 flag_kept [list A $flag_q B $flag_not_clear]]
set no_lane_event [gate sg13g2_nor4_1 no_lane_event [list A [lindex $lane_events 0] B [lindex $lane_events 1] \
    C [lindex $lane_events 2] D [lindex $lane_events 3]]]
set no_cost_event [gate sg13g2_nor4_1 no_cost_event [list A [lindex $cost_events 0] B [lindex $cost_events 1] \
    C [lindex $cost_events 2] D [lindex $cost_events 3]]]
# The cost events, the latest term, take the NAND4's fastest input
set flag_d [gate sg13g2_nand4_1 flag_d [list A $no_cost_event B $no_lane_event C $no_mac_event D $flag_kept]]
[$flag findITerm D] connect $flag_d
[$flag findITerm CLK] connect $leaf_net
lassign [inst_centre $leaf_driver] leaf_x leaf_y
set flag_reset [tree_copy [[register_pin u_mac_engine.b_valid RESET_B] getNet] $leaf_x $leaf_y]
[$flag findITerm RESET_B] connect $flag_reset
lappend added $flag
set flag_cells {eco_flag_d eco_no_lane_event eco_no_cost_event eco_no_mac_event eco_flag_kept eco_mac_qualifier
    eco_mac_saturation_any eco_flag_read eco_flag_not_clear}

# STATUS bit 15
# The flag enters bit 15 of the read value at the one pin of read_data[15]'s next-state logic that
# eco_nets.py found. Where that pin also reaches D while the register holds, the term is qualified by the
# load select, which eco_nets.py gives as the hold select or its inverse. The flag reaches the read mux from
# a buffer beside the flop.
set flag_read [gate sg13g2_buf_4 flag_read [list A $flag_q]]
if {![info exists eco_net(read15_hold)]} {
    set status_flag [gate sg13g2_nand2_1 status_flag [list A [lindex [tapped status_read] 0] B $flag_read]]
} elseif {$eco_inverted(read15_hold)} {
    set status_flag [gate sg13g2_nand3_1 status_flag [list A [lindex [tapped read15_hold] 0] \
        B [lindex [tapped status_read] 0] C $flag_read]]
} else {
    # NAND3B: !(!A_N & B & C)
    set status_flag [gate sg13g2_nand3b_1 status_flag [list A_N [lindex [tapped read15_hold] 0] \
        B [lindex [tapped status_read] 0] C $flag_read]]
}

# The read value's net keeps its other loads and leaves the read gate's pin to the new gate
set read_gate [$block findInst $eco_net(read15_gate)]
set read_pins {}
foreach iterm [$read_gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $eco_net(read15_not_value)} {
        lappend read_pins $iterm
    }
}
if {[llength $read_pins] != 1} {
    utl::error FLW 205 "$eco_net(read15_gate) takes $eco_net(read15_not_value) on [llength $read_pins] pins, not one"
}
set read_pin [lindex $read_pins 0]
set value_net [existing_net $eco_net(read15_not_value)]
if {$eco_inverted(read15_not_value)} {
    # The net carries the value itself. NAND2B: !(!A_N & B) = value | (status_read & flag)
    set read_value [gate sg13g2_nand2b_1 read_value15 [list A_N $value_net B $status_flag]]
} else {
    set read_value [gate sg13g2_and2_1 read_value15 [list A $value_net B $status_flag]]
}
$read_pin disconnect
$read_pin connect $read_value

# Scan: the flop goes into the chain ahead of the scan flop nearest to the leaf's driver
set next ""
set best 1e9
foreach inst [$block getInsts] {
    if {$inst eq $flag || [$inst findITerm $scan_data_pin] eq "NULL"} {
        continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
    if {$distance < $best} {
        set best $distance
        set next $inst
    }
}
# The flop is clocked from the ungated leaf, ahead of its neighbour's gated clock, so its scan output
# reaches the neighbour through a delay cell, which keeps shift hold met without a repair on revision A's
# cells.
set next_scan [$next findITerm $scan_data_pin]
set chain_net [$next_scan getNet]
$next_scan disconnect
$next_scan connect [gate sg13g2_dlygate4sd3_1 scan_delay [list A $flag_q]]
[$flag findITerm $scan_data_pin] connect $chain_net
set flag_enable [tree_copy [[$next findITerm $scan_enable_pin] getNet] $leaf_x $leaf_y]
[$flag findITerm $scan_enable_pin] connect $flag_enable
puts $report [format "saturation flag    before %s in its chain, %.1f um from the leaf driver" [$next getName] $best]
foreach {pin net} [list RESET_B $flag_reset $scan_enable_pin $flag_enable] {
    lassign [inst_centre [net_driver $net]] x y
    set nearest 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $flag} {
            lassign [inst_centre [$iterm getInst]] pin_x pin_y
            set nearest [expr {min($nearest, hypot($pin_x - $leaf_x, $pin_y - $leaf_y))}]
        }
    }
    puts $report [format "flag %-13s %s, %d loads, driver %.1f um and nearest pin %.1f um from the leaf driver" \
        $pin [$net getName] [expr {[llength [$net getITerms]] - 1}] [expr {hypot($x - $leaf_x, $y - $leaf_y)}] $nearest]
}

# Placement
# Each new cell starts at the centre of the drivers of its inputs and of the cells that its output already
# reaches. Nets of more than 16 pins (the qualifiers) are left out of the centre, and new cells are visited
# in the order they were made, so that a gate follows the new gates that drive it. The flop and its next
# state sit beside the leaf driver. All are then legalized with every other cell locked.
remove_fillers
set dbu [$block getDbUnitsPerMicron]
array set position {}
foreach inst $added {
    set points {}
    set iterms [$inst getITerms]
    if {$inst eq $flag || [$inst getName] in $flag_cells} {
        lappend points [list $leaf_x $leaf_y]
        set iterms {}
    }
    if {[$inst getName] in {eco_read_value15 eco_status_flag}} {
        lappend points [inst_centre $read_gate]
        set iterms {}
    }
    if {$inst in $taps} {
        lappend points [inst_centre [net_driver [[$inst findITerm A] getNet]]]
        set iterms {}
    }
    if {$inst in $drives} {
        lappend points $position([net_driver [[$inst findITerm A] getNet]])
        set iterms {}
    }
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ni $added} {
                    lappend points [inst_centre [$other getInst]]
                }
            }
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ([info exists skip_pin($inst)] && [[$iterm getMTerm] getName] in $skip_pin($inst))} {
            continue
        }
        if {[info exists position($driver)]} {
            lappend points $position($driver)
        } elseif {$driver ni $added && [llength [$net getITerms]] <= 16} {
            lappend points [inst_centre $driver]
        }
    }
    if {[llength $points] == 0} {
        set points [list [list $leaf_x $leaf_y]]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set position($inst) [list $x $y]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set statuses {}
foreach inst [$block getInsts] {
    if {$inst ni $added} {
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
check_placement
global_connect

puts $report "added cells        [llength $added]"
foreach inst $added {
    lassign [inst_centre $inst] x y
    puts $report [format "  %-40s %-18s (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $report
puts [read [open $build/eco_place_report.txt]]
save_stage eco_place
