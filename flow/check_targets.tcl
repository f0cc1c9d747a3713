# Floorplan and scan targets of the placed design
source flow/common.tcl
read_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/3_floorplan.odb
if {[info exists ::env(CHECK_TARGETS_CASE)]} {
    source $::env(CHECK_TARGETS_CASE)
}

set failures 0
proc verdict {name ok detail} {
    global failures
    puts "check_targets: [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# Settings
verdict settings [expr {$core_utilization == 0.54 && $aspect_ratio == 1.25 && $keepout_size == 160.0 &&
    $scan_chain_count == 8}] \
    "utilization $core_utilization, aspect $aspect_ratio, keep-out $keepout_size um, $scan_chain_count chains"

# Utilization at the first floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {$area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
verdict utilization [expr {abs($utilization - 0.54) <= 0.005}] [format "%.2f %% at the first floorplan" [expr {100 * $utilization}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 1.25) <= 0.005}] [format "die %.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]

# Keep-out
set keepout [list [$die xMin] [expr {[$die yMax] - round(160 * $dbu)}] [expr {[$die xMin] + round(160 * $dbu)}] [$die yMax]]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend intruders [$inst getName]
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3] && ![$blockage isSoft]} {
        set blocked 1
    }
}
set open_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        set open_layers [lsearch -all -inline -not -exact $open_layers [[$box getTechLayer] getName]]
    }
}
set supply_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape {*}$keepout]} {
                incr supply_shapes
            }
        }
    }
}
verdict keepout [expr {![llength $intruders] && $blocked && ![llength $open_layers] && !$supply_shapes}] \
    "[llength $intruders] instances inside ([lrange $intruders 0 2]), placement blockage [expr {$blocked ? "present" : "missing"}], layers without obstruction: [expr {[llength $open_layers] ? $open_layers : "none"}], $supply_shapes grid shapes"

# Macros
proc find_macro {wrapper master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "*$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set wrong {}
foreach {wrapper master_name orientation} {
    u_mem_r RM_IHPSG13_1P_256x64_c2_bm_bist R0
    u_mem_m0 RM_IHPSG13_1P_512x64_c2_bm_bist R0
    u_mem_m1 RM_IHPSG13_1P_512x64_c2_bm_bist R0
    u_mem_m2 RM_IHPSG13_1P_512x64_c2_bm_bist MX
    u_mem_m3 RM_IHPSG13_1P_512x64_c2_bm_bist MX
    u_mem_p RM_IHPSG13_1P_256x64_c2_bm_bist MX
    u_mem_d RM_IHPSG13_1P_256x64_c2_bm_bist MX
} {
    set found [find_macro $wrapper $master_name]
    if {[llength $found] != 1} {
        lappend wrong "$wrapper: [llength $found] found"
        continue
    }
    set macro($wrapper) [[lindex $found 0] getBBox]
    if {[[lindex $found 0] getOrient] ne $orientation} {
        lappend wrong "$wrapper [[lindex $found 0] getOrient]"
    }
}
if {![llength $wrong]} {
    set halos [expr {round(80 * $dbu)}]
    set gap [expr {[$macro(u_mem_m1) xMin] - [$macro(u_mem_m0) xMax]}]
    if {[$core yMax] - [$macro(u_mem_r) yMax] >= [[[lindex [$block getRows] 0] getSite] getHeight] ||
        [$macro(u_mem_r) xMin] < [lindex $keepout 2] - $halos / 2} {
        lappend wrong "R not at the top beside the keep-out"
    }
    if {[$macro(u_mem_r) yMin] - [$macro(u_mem_m0) yMax] < $halos} {
        lappend wrong "R too close to M0 and M1"
    }
    if {[$macro(u_mem_m0) yMin] != [$macro(u_mem_m1) yMin] || [$macro(u_mem_m2) yMin] != [$macro(u_mem_m3) yMin] ||
        [$macro(u_mem_p) yMin] != [$macro(u_mem_d) yMin]} {
        lappend wrong "rows not level"
    }
    if {[$macro(u_mem_m0) yMin] - [$macro(u_mem_m2) yMax] <= $halos || [$macro(u_mem_m2) yMin] - [$macro(u_mem_p) yMax] <= $halos} {
        lappend wrong "no cell band between the rows"
    }
    if {[$macro(u_mem_m0) xMin] != [$macro(u_mem_m2) xMin] || [$macro(u_mem_m2) xMin] != [$macro(u_mem_p) xMin] ||
        [$macro(u_mem_m1) xMin] != [$macro(u_mem_m3) xMin] || [$macro(u_mem_m3) xMin] != [$macro(u_mem_d) xMin] || $gap < $halos} {
        lappend wrong "columns or channel g not aligned"
    }
}
verdict orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "R, M0, M1 R0 pins down; M2, M3, P, D MX pins up; rows and channel as planned"}]

# Pins
set misplaced {}
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [$die yMax]} {
        lappend north $name
        continue
    }
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match s_axis_* $name]} {
        set ok [expr {$side eq "west" && [info exists macro(u_mem_m0)] && $y > [$macro(u_mem_m2) yMax] && $y < [$macro(u_mem_m0) yMin]}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {$side eq "east" && [info exists macro(u_mem_p)] && $y > [$macro(u_mem_p) yMax] && $y < [$macro(u_mem_m2) yMin]}]
    } else {
        set ok [expr {$side eq "south"}]
    }
    if {!$ok} {
        lappend misplaced "$name $side"
    }
}
verdict north [expr {![llength $north]}] "[llength $north] pins on the north edge [lrange $north 0 4]"
verdict pins [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge or band [lrange $misplaced 0 4]"

# Layers
lassign [split $signal_layers -] bottom_layer top_layer
set stack {Metal1 Metal2 Metal3 Metal4 Metal5}
set topmetal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                incr topmetal2
            }
        }
    }
}
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND} ? $layer ne "TopMetal1" : $layer ni $stack} {
                lappend high_pins "[$bterm getName] $layer"
            }
        }
    }
}
verdict layers [expr {$bottom_layer in $stack && $top_layer eq "Metal5" && [lindex [split $clock_layers -] 1] eq "Metal5" &&
    ![llength $high_pins] && !$topmetal2}] \
    "signals $signal_layers, clock $clock_layers, [llength $high_pins] pins off their layers [lrange $high_pins 0 2], $topmetal2 shapes on TopMetal2"

# Scan chains
set scan_masters [dict values $scan_flops]
set flops [dict create]
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set flops $inst 1
    } elseif {[dict exists $scan_flops $master]} {
        lappend plain [$inst getName]
    }
}
set sync_first {}
foreach scope [split [string trim [read [open $build/1_synth_sync.txt]]] "\n"] {
    foreach inst [dict keys $flops] {
        if {![string match "$scope.*" [$inst getName]]} {
            continue
        }
        lassign [source_through_buffers [[$inst findITerm D] getNet]] kind driver
        if {$kind ne "pin" || ![string match "$scope.*" [$driver getName]] || ![dict exists $flops $driver]} {
            lappend sync_first $inst
        }
    }
}
set problems {}
set unreset {}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        lappend problems "chain $chain has no ports"
        continue
    }
    lassign [source_through_buffers [$port_out getNet]] kind inst
    set length 0
    if {$kind eq "pin" && $inst in $sync_first} {
        lappend problems "chain $chain ends on synchronizer stage [$inst getName]"
    }
    if {$kind eq "pin" && [dict exists $flops $inst] && ![has_reset $inst]} {
        lappend unreset "chain $chain on [$inst getName]"
    }
    while {$kind eq "pin"} {
        if {![dict exists $flops $inst] || [dict exists $visited $inst]} {
            lappend problems "chain $chain runs through [$inst getName]"
            break
        }
        if {[source_through_buffers [[$inst findITerm $scan_enable_pin] getNet]] ne [list port $scan_enable_port]} {
            lappend problems "[$inst getName] has no scan enable"
        }
        dict set visited $inst $chain
        incr length
        lassign [source_through_buffers [[$inst findITerm $scan_data_pin] getNet]] kind inst
    }
    if {$kind ne "port" || $inst ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain does not start at its scan input"
    }
    lappend lengths $length
}
set unchained [expr {[dict size $flops] - [dict size $visited]}]
set spare_flops 0
set spare_chained 0
foreach inst [dict keys $flops] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        incr spare_chained [dict exists $visited $inst]
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict chains [expr {![llength $problems] && !$unchained && ![llength $plain] && [llength $lengths] == 8 && $spread <= $sync_stages}] \
    "lengths $lengths ($spare_chained of $spare_flops spare flops chained), $unchained scan flops outside a chain, [llength $plain] plain flops, [lrange $problems 0 2]"
verdict chain_ends [expr {![llength $unreset]}] \
    "[llength $unreset] chains end on a flop without reset [lrange $unreset 0 2]"

puts "check_targets: $failures failed"
if {$failures} {
    exit 1
}
