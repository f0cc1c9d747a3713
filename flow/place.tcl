# Mooring-QP global placement
source flow/common.tcl
read_stage 4_pdn
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Band above the upper macro row
# The global placer pulled the MAC reduction tree and its product registers across the m0 and m1 row into
# the band under R (runs/06), where every net to the lanes runs round the row through g. During global
# placement that band is therefore blocked, apart from a strip along R's pins for its read capture. The
# blockages go again before legalization, so repair buffers and fill can use the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set r_box [[$block findInst $r_macro] getBBox]
set upper_top [[[$block findInst $upper_row_macro] getBBox] yMax]
set band_bottom [expr {$upper_top + round($macro_halo * $dbu)}]
set strip_bottom [expr {[$r_box yMin] - round(($macro_halo + $r_capture_strip) * $dbu)}]
set band_blockages [list \
    [odb::dbBlockage_create $block [$core xMin] $band_bottom [$r_box xMax] $strip_bottom] \
    [odb::dbBlockage_create $block [$r_box xMax] $band_bottom [$core xMax] [$core yMax]]]
utl::info FLW 61 "band under R blocked from [format %.1f [expr {double($band_bottom) / $dbu}]] um during global placement"

# Global placement
global_placement -timing_driven -density $place_density
foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
}

# Stream-in handshake
# The placer put the tready flop some 350 um from its ports, at the centroid of its loads, and the path from
# s_axis_tvalid through its next-state logic then took four route repair passes (runs/19). The flop and the
# cells of its D cone that the stream ports drive go beside the ports at the core's west edge, and
# legalization later finds their sites. Their other inputs come from registers, with a whole period.
set handshake_flop [get_cells $handshake_register]
set handshake_cone [get_fanin -to [get_pins -of_objects $handshake_flop -filter "name == D"] -flat -only_cells]
set handshake_driven [get_fanout -from [get_ports $handshake_ports] -flat -only_cells]
set handshake_cells [list [get_full_name $handshake_flop]]
foreach cell $handshake_cone {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || $name in $handshake_cells} {
        continue
    }
    foreach driven $handshake_driven {
        if {[get_full_name $driven] eq $name} {
            lappend handshake_cells $name
            break
        }
    }
}
if {[llength $handshake_cells] < 2} {
    utl::error FLW 62 "stream-in handshake: no next-state cell between $handshake_ports and $handshake_register"
}
set port_y {}
foreach port [get_ports $handshake_ports] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend port_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set handshake_y [expr {round(([tcl::mathfunc::min {*}$port_y] + [tcl::mathfunc::max {*}$port_y]) / 2.0)}]
set handshake_x [expr {[$core xMin] + round($handshake_inset * $dbu)}]
set step [expr {round($handshake_pitch * $dbu)}]
set index 0
foreach name $handshake_cells {
    set inst [$block findInst $name]
    $inst setLocation [expr {$handshake_x + ($index % 4) * $step}] [expr {$handshake_y + ($index / 4 - 1) * $step}]
    incr index
}
utl::info FLW 63 "stream-in handshake: [llength $handshake_cells] cells placed beside the ports at\
    [format %.1f [expr {double($handshake_y) / $dbu}]] um: [join $handshake_cells]"

# Spare grid and flops
source flow/spare_cells.tcl
create_spare_flops

# Scan chains
source flow/scan_chains.tcl

# Tie cells
# Synthesis leaves one tie cell of each kind. Its loads are shared out among new tie cells by pin location,
# eight at most to one, in tiles of tie_tile um, so that tied SRAM pins get tie cells along the macro edge.
# repair_tie_fanout gives every load its own cell here, which for the RESET_B pins of flops without a
# reset alone is over 4,000 cells.
proc share_tie_cells {tie} {
    global tie_tile
    lassign $tie master_name pin_name
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    set ports {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend loads [list [expr {int($x / ($tie_tile * $dbu))}] [expr {int($y / ($tie_tile * $dbu))}] $x $y $iterm]
                $iterm disconnect
            }
        }
        lappend ports {*}[$net getBTerms]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set count 0
    set group {}
    for {set index 0} {$index < [llength $loads]} {incr index} {
        set load [lindex $loads $index]
        set next [lindex $loads [expr {$index + 1}]]
        lappend group $load
        if {[llength $group] == 8 || $next eq "" || [lrange $next 0 1] ne [lrange $load 0 1]} {
            set inst [odb::dbInst_create $block $master "${master_name}_$count"]
            set net [odb::dbNet_create $block "${master_name}_${count}_net"]
            [$inst findITerm $pin_name] connect $net
            set x 0
            set y 0
            foreach member $group {
                [lindex $member 4] connect $net
                incr x [lindex $member 2]
                incr y [lindex $member 3]
            }
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            if {$count == 0} {
                foreach port $ports {
                    $port connect $net
                }
            }
            incr count
            set group {}
        }
    }
    utl::info FLW 60 "[llength $loads] loads on $count $master_name cells"
}
share_tie_cells $tie_high
share_tie_cells $tie_low

# Spare gates and their ties, after the sharing so that it leaves them alone
create_spare_gates

# The timer does not see constants on nets that odb created until it is told to find them again. Without
# this, some new tie nets count as unconstrained endpoints.
sta::find_logic_constants

# Ports and design rules
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Checks
global_connect
check_constraints
check_macros
check_supplies -floorplanning

# Timing
estimate_parasitics -placement
report_stage_timing 5_place
set report [open $build/5_place_report.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[$master getName] in $buffer_cells} {
        incr buffers
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "standard cells     %8d (%d buffers)" $cells $buffers]
puts $report [format "cell area          %10.0f um2" $cell_area]
puts $report [format "spare groups       %8d" [llength $spare_grid]]
puts $report [format "setup WNS, slow    %10.3f ns" [sta::worst_slack -max -corner slow]]
puts $report [format "setup TNS, slow    %10.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold WNS, fast     %10.3f ns" [sta::worst_slack -min -corner fast]]
close $report
puts [read [open $build/5_place_report.txt]]
save_stage 5_place
