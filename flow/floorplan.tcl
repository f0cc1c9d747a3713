# Mooring-QP floorplan
source flow/common.tcl
read_stage 2_scan
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The outline is release 1.2's, fixed, and the starting utilization follows from the cells. Sized from the
# cells at core_utilization, a few hundred um2 more would widen the core by a site and put the die over its
# area goal, 11 um2 above release 1.2's die.
lassign $die_outline die_width die_height
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
foreach {length step name} [list $core_width $site_width width $core_height $row_height height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        utl::error FLW 43 "core $name [format %.2f $length] um is not a whole number of sites or rows"
    }
}
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro lookup
proc find_macro {wrapper master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "*$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 40 "[llength $found] instances of $master_name under $wrapper"
    }
    return [lindex $found 0]
}

# Rows of macros
# Macro rows and halos take their heights off the core height, and the cell bands share the rest.
set row_heights {}
set fixed_height 0.0
foreach {row macros} $macro_rows {
    set height 0.0
    foreach {wrapper master_name column orientation} $macros {
        set master [[ord::get_db] findMaster $master_name]
        set height [expr {max($height, double([$master getHeight]) / $dbu)}]
    }
    dict set row_heights $row $height
    set fixed_height [expr {$fixed_height + $height}]
}
set free_height [expr {$core_height - $fixed_height - 7 * $macro_halo}]
if {$free_height <= 0} {
    utl::error FLW 41 "macro rows need [format %.1f [expr {$fixed_height + 7 * $macro_halo}]] um of the core's [format %.1f $core_height] um"
}
foreach {band share} $band_shares {
    set band_height($band) [expr {$share * $free_height}]
}
set row_bottom(bottom) [expr {$band_height(south_band) + $macro_halo}]
set row_bottom(lower) [expr {$row_bottom(bottom) + [dict get $row_heights bottom] + 2 * $macro_halo + $band_height(vector_band)}]
set row_bottom(upper) [expr {$row_bottom(lower) + [dict get $row_heights lower] + 2 * $macro_halo + $band_height(mac_band)}]
set row_bottom(top) [expr {$core_height - [dict get $row_heights top]}]
set master_512 [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set column_x(west) 0.0
set column_x(east) [expr {double([$master_512 getWidth]) / $dbu + $macro_gap}]
set column_x(keepout) [expr {$keepout_size - $core_margin_x}]
if {$column_x(east) + double([$master_512 getWidth]) / $dbu > $core_width} {
    utl::error FLW 42 "two matrix macros and their gap need more than the core's [format %.1f $core_width] um"
}
foreach {row macros} $macro_rows {
    foreach {wrapper master_name column orientation} $macros {
        set inst [find_macro $wrapper $master_name]
        set x [expr {$core_margin_x + ceil($column_x($column) / $site_width) * $site_width}]
        set y [expr {$core_margin_y + floor($row_bottom($row) / $row_height) * $row_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

# Band edges in die coordinates
set mac_band [list [expr {$core_margin_y + $row_bottom(lower) + [dict get $row_heights lower] + $macro_halo}] \
    [expr {$core_margin_y + $row_bottom(upper) - $macro_halo}]]
set vector_band [list [expr {$core_margin_y + $row_bottom(bottom) + [dict get $row_heights bottom] + $macro_halo}] \
    [expr {$core_margin_y + $row_bottom(lower) - $macro_halo}]]

# Keep-out
# Cells are kept out by a placement blockage and wires by obstructions on every layer the block uses.
set keepout [list 0 [expr {$die_height - $keepout_size}] $keepout_size $die_height]
lassign $keepout x1 y1 x2 y2
odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] \
        [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Rows
# cut_rows leaves rows under a blockage, so rows that reach into the keep-out start again at its east edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout_right [expr {round($x2 * $dbu)}]
set keepout_bottom [expr {round($y1 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box xMin] >= $keepout_right} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set first [expr {int(ceil(double($keepout_right - [$box xMin]) / [$site getWidth]))}]
    set sites [expr {[$row getSiteCount] - $first}]
    set x [expr {[$box xMin] + $first * [$site getWidth]}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# Pins
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set_io_pin_constraint -region left:[join [lmap y $mac_band {format %.2f $y}] -] \
    -pin_names [ports_matching {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}]
set_io_pin_constraint -region right:[join [lmap y $vector_band {format %.2f $y}] -] \
    -pin_names [ports_matching {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready}]
set_io_pin_constraint -region bottom:[join [lmap share $pin_centre_span {format %.2f [expr {$share * $die_width}]}] -] \
    -pin_names [ports_matching {clk rst_n axil_rst_n axil_clken test_mode scan_en}]
set_io_pin_constraint -region bottom:[join [lmap share $pin_axil_span {format %.2f [expr {$share * $die_width}]}] -] \
    -pin_names [ports_matching {s_axil_* irq}]

# Each chain fills one eighth of the die from west to east, with its ports under it.
set strip [expr {$die_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set centre [expr {($chain + 0.5) * $strip}]
    set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$centre - 10}] [expr {$centre + 10}]] \
        -pin_names [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude left:[format %.2f $y1]-[format %.2f $die_height]

# Checks
check_macros

# Report
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $build/3_floorplan_report.txt w]
puts $report [format "die            %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "core           %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "cells          %10.0f um2" $cell_area]
puts $report [format "macros         %10.0f um2" $macro_area]
puts $report [format "utilization    %10.1f %%" [expr {100 * $utilization}]]
foreach {band share} $band_shares {
    puts $report [format "%-14s %10.1f um" $band $band_height($band)]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-40s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
close $report
puts [read [open $build/3_floorplan_report.txt]]

save_stage 3_floorplan
