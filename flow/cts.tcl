# Mooring-QP clock tree
source flow/common.tcl
read_stage 5_place
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets
# Placement buffered some long gated clock nets as if they carried data. Those buffers go, and the tree
# builder drives the nets instead.
set clock_net_buffers {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master in $buffer_cells} {
            lappend clock_net_buffers [$inst getName]
            lappend pending [[$inst findITerm X] getNet]
        } elseif {$master eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}
if {[llength $clock_net_buffers]} {
    remove_buffers {*}$clock_net_buffers
}
utl::info FLW 77 "[llength $clock_net_buffers] buffers removed from clock nets"

# Clock gates
# An inferred gate drives registers that can spread over most of the die, such as the 64 capture flops
# along an SRAM's edge, and a sub-tree that wide would clock them over a nanosecond after the ungated
# registers. Each gate is therefore split into copies beside groups of at most gate_group_size of its
# registers within gate_group_span um, so that every copy drives one leaf and the tree delivers every gate
# with the ungated registers. The gate behind axil_clk stays single, because the clock is defined on it.
proc sink_groups {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && max($width, $height) <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {max(2, ([llength $sinks] + $size - 1) / $size)}]
    set first [expr {round(double([llength $sinks]) * (($groups + 1) / 2) / $groups)}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
        [sink_groups [lrange $sorted $first end] $size $span]]
}

set gates_split 0
set gates_added 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell || [string match $axil_gate_pattern [$gate getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]]
        }
    }
    set groups [sink_groups $sinks $gate_group_size $gate_group_span]
    if {[llength $groups] > 1} {
        incr gates_split
    }
    set part 0
    foreach group $groups {
        if {$part == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$part"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_$part"]
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr gates_added
        }
        set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        incr part
    }
}
utl::info FLW 76 "$gates_split clock gates split, $gates_added copies added"

# Clock gate drivers
# The kit's clock gates come in one size only, and a gate that drove its eight registers itself slewed
# 263 ps at their clock pins at the typical corner, against the 150 ps allowed (runs/04). Each gate
# therefore drives one leaf buffer beside it, which drives the registers. The axil_clk gate keeps its tree.
set gate_buffers 0
set gate_buffer_master [[ord::get_db] findMaster $leaf_buffer]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell || [string match $axil_gate_pattern [$gate getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set buffer [odb::dbInst_create $block $gate_buffer_master "clkbuf_gate_$gate_buffers"]
    set net [odb::dbNet_create $block "clknet_gate_$gate_buffers"]
    $net setSigType CLOCK
    $output setSigType CLOCK
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr gate_buffers
}
utl::info FLW 98 "$gate_buffers clock gates drive a leaf buffer"
global_connect
detailed_placement
estimate_parasitics -placement
repair_design

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them ahead of the registers and costs
# hold buffers on every SRAM input. Their clock pins leave the net here and join register leaves later.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
}

# Band taps
# The SRAM rows block Metal2 and Metal4, so a tree built over the whole die runs its branches around them
# through g, and at global route that skewed the clock by up to a nanosecond. Each cell band between the
# macro rows therefore gets a tap buffer in g, on a trunk that runs up g from the clock port, and a tree of
# its own. A sink belongs to the band whose stretch of core, split at the middle of each macro row, holds it.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set rows [$box yMin] [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set core [$block getCoreArea]
set row_boxes [lmap key [lsort -integer [dict keys $rows]] {dict get $rows $key}]
set splits {}
foreach row $row_boxes {
    lassign $row y1 y2
    if {$y1 > [$core yMin] && $y2 < [$core yMax]} {
        lappend splits [expr {($y1 + $y2) / 2}]
    }
}

# g lies between the west column's east edge and the east column's west edge.
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach row $row_boxes {
    lassign $row y1 y2 x1 x2
    if {$x1 <= [$core xMin] + $dbu} {
        set west_edge [expr {min($west_edge, $x2)}]
    } else {
        set east_edge [expr {max($east_edge, $x1)}]
    }
}
set trunk_x [expr {($west_edge + $east_edge) / 2}]

set clock_net [[$block findBTerm $clock_port] getNet]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set trunk [odb::dbInst_create $block $trunk_master clkbuf_trunk]
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $clock_net
[$trunk findITerm X] connect $trunk_net
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
$trunk setLocation [expr {([$port_box xMin] + $trunk_x) / 2}] [expr {[$core yMin] + round(10 * $dbu)}]
$trunk setPlacementStatus PLACED
set band_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $trunk} {
        continue
    }
    set y [lindex [inst_centre $inst] 1]
    set band 0
    foreach split $splits {
        if {$y * $dbu > $split} {
            incr band
        }
    }
    dict lappend band_sinks $band [list $iterm $y]
}
set tree_nets {}
set band_taps {}
foreach band [lsort -integer [dict keys $band_sinks]] {
    set sinks [dict get $band_sinks $band]
    set tap [odb::dbInst_create $block $trunk_master clkbuf_band_$band]
    set net [odb::dbNet_create $block clknet_band_$band]
    $net setSigType CLOCK
    [$tap findITerm A] connect $trunk_net
    [$tap findITerm X] connect $net
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    $tap setLocation $trunk_x [expr {round($y * $dbu)}]
    $tap setPlacementStatus PLACED
    foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
    }
    lappend tree_nets [$net getName]
    lappend band_taps $tap
}
global_connect
detailed_placement

# Tree
# The band nets and axil_clk get a tree. Every other gate drives a single leaf already. With insertion
# delays, the tree builder gave the clock gates a tree of their own and the ungated registers another,
# which came 0.2 to 0.5 ns early in every band; without them one tree reaches both within 0.6 ns.
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] eq $clock_gate_cell && [string match $axil_gate_pattern [$gate getName]]} {
        lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $root_buffer_distance \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $leaf_buffer \
    -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# Band balance
# The trunk reaches the nearer bands first. A band's tap gets buffers ahead of it until its registers'
# mean arrival at the slow corner is within one buffer of the latest band's.
proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [sta::find_pin [string map {\\ ""} $name]] arrival_max_rise]
}

proc band_arrival {net} {
    global buffer_cells clock_gate_cell
    set pending [list $net]
    set sum 0.0
    set count 0
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master getName] in $buffer_cells} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[$master getName] eq $clock_gate_cell} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } else {
                set sum [expr {$sum + [pin_arrival $iterm]}]
                incr count
            }
        }
    }
    return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree leaves
# The tree's own leaves drive clock gates and ungated registers at the full rate. A leaf goes down to
# tree_leaf_buffer where its sinks' slew at the slow corner stays within leaf_slew_limit, ahead of the band
# balance, which then evens out the arrivals.
proc tree_leaves {} {
    set leaves {}
    set pending [list [[[ord::get_db_block] findBTerm $::clock_port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::buffer_cells} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            set leaf 1
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in $::buffer_cells} {
                    set leaf 0
                }
            }
            if {$leaf} {
                lappend leaves $inst
            } else {
                lappend pending $output
            }
        }
    }
    return $leaves
}

proc sink_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set worst [expr {max($worst, [get_property [sta::find_pin [string map {\\ ""} $name]] slew_max])}]
        }
    }
    return $worst
}

set leaves [tree_leaves]
set smaller_leaves 0
foreach leaf $leaves {
    if {[[$leaf getMaster] getName] ne $leaf_buffer} {
        continue
    }
    $leaf swapMaster [[ord::get_db] findMaster $tree_leaf_buffer]
    if {[sink_slew $leaf] > $leaf_slew_limit} {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_buffer]
    } else {
        incr smaller_leaves
    }
}
utl::info FLW 89 "$smaller_leaves of [llength $leaves] tree leaves are $tree_leaf_buffer"
estimate_parasitics -placement

set balance_count 0
for {set round 0} {$round < 3} {incr round} {
    set arrivals [lmap tap $band_taps {band_arrival [[$tap findITerm X] getNet]}]
    utl::info FLW 79 "band arrivals [lmap arrival $arrivals {format %.3f $arrival}] ns"
    set latest [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach tap $band_taps arrival $arrivals {
        set count [expr {int(($latest - $arrival) / $balance_step)}]
        lassign [inst_centre $tap] x y
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$tap getName]/A] \
                -location [list $x [expr {$y - 5.0}]] -buffer_name clkbuf_balance_$balance_count \
                -net_name clknet_balance_$balance_count
            incr balance_count
            incr added
        }
    }
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}

# New leaves
# A leaf buffer of the same size as a sibling's joins that sibling's parent net, so its sinks keep the
# leaf level's latency. A leaf left without sinks loses its buffer.
set leaf_count 0
proc add_leaf {sibling sinks x y} {
    global block dbu leaf_count
    set parent [[$sibling findITerm A] getNet]
    set inst [odb::dbInst_create $block [$sibling getMaster] "clkbuf_leaf_added_$leaf_count"]
    set net [odb::dbNet_create $block "clknet_leaf_added_$leaf_count"]
    incr leaf_count
    $net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $net
    foreach sink $sinks {
        set old [$sink getNet]
        if {$old ne "NULL"} {
            $sink disconnect
        }
        $sink connect $net
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set driver [net_driver $old]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc fanout {net} {
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# A parent that can take one more leaf, from the leaves nearest a point
proc sibling_near {leaves x y} {
    global max_fanout
    set ranked {}
    foreach net $leaves {
        set driver [net_driver $net]
        lassign [inst_centre $driver] driver_x driver_y
        lappend ranked [list [expr {hypot($driver_x - $x, $driver_y - $y)}] $driver]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set driver [lindex $entry 1]
        if {[fanout [[$driver findITerm A] getNet]] < $max_fanout} {
            return $driver
        }
    }
    utl::error FLW 71 "no parent with room for another leaf near ($x, $y)"
}

# SRAM clock pins on register leaves
# Each pin joins the nearest leaf of its old net that has room, or a new leaf beside the pin.
foreach {pin net} $macro_clocks {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    foreach leaf [clock_leaves $net] {
        set driver [net_driver $leaf]
        if {[[$driver getMaster] getName] ni $buffer_cells || [fanout $leaf] >= $max_fanout} {
            continue
        }
        lassign [inst_centre $driver] x y
        set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
        if {$distance <= $macro_leaf_reach && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $leaf]
        }
    }
    set macro [[$pin getInst] getName]
    if {$best ne ""} {
        $pin connect [lindex $best 1]
        utl::info FLW 72 [format "%s on leaf %s at %.1f um" $macro [[lindex $best 1] getName] [lindex $best 0]]
    } else {
        set sibling [sibling_near [clock_leaves $net] $pin_x $pin_y]
        set leaf [add_leaf $sibling [list $pin] $pin_x $pin_y]
        utl::info FLW 73 "$macro on a new leaf [$leaf getName]"
    }
}

# Spare flops on leaves
# The tree builder hangs an isolated sink, such as a spare flop in the east strip, on a branch net. A spare
# flop must sit on a leaf, so such a flop joins the nearest ungated leaf with room, or a new leaf beside it.
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net in [clock_leaves $net]} {
        continue
    }
    lassign [inst_centre $inst] flop_x flop_y
    set best ""
    foreach leaf [clock_leaves [[$block findBTerm $clock_port] getNet]] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ni $buffer_cells || [fanout $leaf] >= $max_fanout} {
            continue
        }
        lassign [inst_centre $driver] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best ne "" && [lindex $best 0] <= $spare_leaf_reach} {
        $clock_pin disconnect
        $clock_pin connect [lindex $best 1]
        utl::info FLW 87 [format "%s moved to leaf %s at %.1f um" [$inst getName] [[lindex $best 1] getName] [lindex $best 0]]
    } else {
        set leaf [add_leaf [sibling_near [clock_leaves $net] $flop_x $flop_y] [list $clock_pin] $flop_x $flop_y]
        utl::info FLW 88 "[$inst getName] on a new leaf [$leaf getName]"
    }
}

# axil_clk branch
# The tree builder finds no timing path behind the axil_clk gate, so it gives the gate no credit for its
# own sub-tree and axil_clk's registers arrive that much after clk's. The gate's clock pin moves up its
# branch to the net that leaves them about axil_lead ns ahead of clk's. Shift mode times the AXI4-Lite
# ports against clk, and the lead keeps their inputs' hold once routing has moved the arrivals (a lag of
# 0.1 ns at global route failed it). What a level's step leaves over goes to hold repair in shift mode.
proc register_lag {} {
    set sum(clk) 0.0
    set sum(axil_clk) 0.0
    set count(clk) 0
    set count(axil_clk) 0
    foreach pin [all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [$master getName] eq $::clock_gate_cell} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set name [get_full_name $clock]
            set sum($name) [expr {$sum($name) + [get_property $pin arrival_max_rise]}]
            incr count($name)
        }
    }
    return [expr {$sum(axil_clk) / $count(axil_clk) - $sum(clk) / $count(clk)}]
}

estimate_parasitics -placement
set lag [register_lag]
set axil_gate_pin ""
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] eq $clock_gate_cell && [string match $axil_gate_pattern [$gate getName]]} {
        set axil_gate_pin [$gate findITerm CLK]
    }
}
set target [expr {[pin_arrival $axil_gate_pin] - $lag - $axil_lead}]
set candidates [list [list [expr {abs($lag + $axil_lead)}] [$axil_gate_pin getNet]]]
set driver [net_driver [$axil_gate_pin getNet]]
while {$driver ne "NULL" && [[$driver getMaster] getName] in $buffer_cells} {
    set net [[$driver findITerm A] getNet]
    set upstream [net_driver $net]
    if {$upstream eq "NULL"} {
        break
    }
    if {[fanout $net] < $max_fanout} {
        lappend candidates [list [expr {abs([pin_arrival [$upstream findITerm X]] - $target)}] $net]
    }
    set driver $upstream
}

# The arrivals only rank the nets; the three best are tried and measured.
set best [list [expr {abs($lag + $axil_lead)}] [$axil_gate_pin getNet] $lag]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
    $axil_gate_pin disconnect
    $axil_gate_pin connect [lindex $candidate 1]
    estimate_parasitics -placement
    set now [register_lag]
    if {abs($now + $axil_lead) < [lindex $best 0]} {
        set best [list [expr {abs($now + $axil_lead)}] [lindex $candidate 1] $now]
    }
}
$axil_gate_pin disconnect
$axil_gate_pin connect [lindex $best 1]
estimate_parasitics -placement
utl::info FLW 78 [format "axil_clk gate on %s, registers %.3f ns after clk's, %.3f before the move" \
    [[lindex $best 1] getName] [lindex $best 2] $lag]

# Leaf for the rounding change
# Without a small ungated leaf near the saturation logic, the ungated sinks nearest that logic move to a
# new leaf placed between them and the logic, within half of leaf_reach. A leaf found here must lie
# leaf_drift inside the reach, because the legalization after timing repair moves it.
set reserved ""
foreach leaf [leaves_by_distance] {
    lassign $leaf distance sinks
    if {$distance > $leaf_reach - $leaf_drift} {
        break
    }
    if {$sinks <= $leaf_sinks} {
        set reserved $leaf
        break
    }
}
if {$reserved eq ""} {
    lassign [saturation_centre] centre_x centre_y
    set root [[$block findBTerm $clock_port] getNet]
    set sinks {}
    foreach leaf [clock_leaves $root] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                lassign [inst_centre [$iterm getInst]] x y
                lappend sinks [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $iterm $leaf $x $y]
            }
        }
    }
    set chosen [lrange [lsort -real -index 0 $sinks] 0 [expr {$reserved_sinks - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $chosen {
        set sum_x [expr {$sum_x + [lindex $sink 3]}]
        set sum_y [expr {$sum_y + [lindex $sink 4]}]
    }
    set toward_x [expr {$sum_x / [llength $chosen] - $centre_x}]
    set toward_y [expr {$sum_y / [llength $chosen] - $centre_y}]
    set length [expr {hypot($toward_x, $toward_y)}]
    set step [expr {$length > 0 ? min(1.0, $leaf_reach / 2 / $length) : 0.0}]
    set x [expr {$centre_x + $step * $toward_x}]
    set y [expr {$centre_y + $step * $toward_y}]
    set sibling [sibling_near [list [lindex $chosen 0 2]] $x $y]
    set leaf [add_leaf $sibling [lmap sink $chosen {lindex $sink 1}] $x $y]
    utl::info FLW 74 "reserved leaf [$leaf getName] with [llength $chosen] sinks"
}
global_connect
detailed_placement
check_placement

# Timing repair against the port budgets
# The SDC is read again with the tree built, so that the port delays count from the registers' mean clock
# arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_stage_timing 6_cts_before_repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

repair_design
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement
global_connect

# Checks
check_constraints
check_supplies
estimate_parasitics -placement
set report [open $build/6_cts_report.txt w]
if {[report_reserved_leaf $report] eq ""} {
    close $report
    utl::error FLW 75 "no ungated leaf of $leaf_sinks sinks or fewer within $leaf_reach um of the saturation logic"
}
report_clock_skew
report_stage_timing 6_cts
write_stage_summary $report
close $report
puts [read [open $build/6_cts_report.txt]]
write_stage_image 6_cts_layout layout
write_scan_chains 6_cts
save_stage 6_cts
