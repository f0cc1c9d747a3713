# Antenna diodes at the SRAMs
# check_antennas counts the wire of a net up to an SRAM's pin but not the SRAM's own wire behind it, which
# takes up to 35% of the kit's cumulative ratio on an address input (ANTENNAMAXAREACAR up to 70.2 in the
# SRAM views, against 200), and the kit's GDS, with the metal and gates inside the macros, then showed address inputs
# above the limit on Metal4 (227 and 222) where check_antennas found none. Every input of an SRAM, and every
# standard-cell input on a net that an SRAM output drives, therefore has an antenna diode of its own on the
# same net, beside it: at an SRAM the diode stands in the first rows outside the halo, in line with the pin,
# within macro_diode_reach um of the halo's edge; at a standard cell within cell_diode_reach um of the pin.
# A diode that the router joins at the pin's own layer protects the gate from that layer up.

# The pins that need a diode, each as {iterm reach}, reach in database units from the pin's centre
proc macro_diode_pins {} {
    global diode_cell macro_halo macro_diode_reach cell_diode_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macro_reach [expr {round(($macro_halo + $macro_diode_reach) * $dbu)}]
    set cell_reach [expr {round($cell_diode_reach * $dbu)}]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend pins [list $iterm $macro_reach]
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $diode_cell ||
                        [[$load getMTerm] getIoType] ne "INPUT"} {
                        continue
                    }
                    lappend pins [list $load $cell_reach]
                }
            }
        }
    }
    return $pins
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins without a diode of their own within reach. Each diode serves one pin: on each net, pin and diode
# pairs are taken nearest first.
proc macro_diode_misses {} {
    global diode_cell
    set by_net [dict create]
    foreach pin [macro_diode_pins] {
        dict lappend by_net [[lindex $pin 0] getNet] $pin
    }
    set misses {}
    dict for {net pins} $by_net {
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
                lappend diodes [iterm_centre $iterm]
            }
        }
        set pairs {}
        for {set p 0} {$p < [llength $pins]} {incr p} {
            lassign [iterm_centre [lindex $pins $p 0]] x y
            for {set d 0} {$d < [llength $diodes]} {incr d} {
                lassign [lindex $diodes $d] dx dy
                lappend pairs [list [expr {abs($x - $dx) + abs($y - $dy)}] $p $d]
            }
        }
        set served [dict create]
        set used [dict create]
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance p d
            if {[dict exists $served $p] || [dict exists $used $d] || $distance > [lindex $pins $p 1]} {
                continue
            }
            dict set served $p 1
            dict set used $d 1
        }
        for {set p 0} {$p < [llength $pins]} {incr p} {
            if {![dict exists $served $p]} {
                lappend misses [lindex $pins $p 0]
            }
        }
    }
    return $misses
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The slot of whole sites nearest the pin (x, y) for a diode width wide, over the candidate rows, within
# limit of the pin and reach along each row, with no site in any of the taken dictionaries. Returns
# {distance row start bottom sites site_width}, or {} where there is none.
proc diode_slot {rows candidates x y width height reach limit takens} {
    set best {}
    foreach bottom $candidates {
        foreach entry [dict get $rows $bottom] {
            lassign $entry row x_low x_high site_width
            set sites [expr {($width + $site_width - 1) / $site_width}]
            set target [expr {$x_low + (($x - $width / 2 - $x_low) / $site_width) * $site_width}]
            for {set step 0} {$step * $site_width <= $reach} {incr step} {
                if {$best ne "" && $step * $site_width > [lindex $best 0]} {
                    break
                }
                foreach sign {1 -1} {
                    set start [expr {$target + $sign * $step * $site_width}]
                    if {$start < $x_low || $start + $sites * $site_width > $x_high} {
                        continue
                    }
                    set free 1
                    for {set k 0} {$k < $sites && $free} {incr k} {
                        set key "$bottom [expr {$start + $k * $site_width}]"
                        foreach taken $takens {
                            if {[dict exists $taken $key]} {
                                set free 0
                                break
                            }
                        }
                    }
                    if {!$free} {
                        continue
                    }
                    set distance [expr {abs($start + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
                    if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
                        set best [list $distance $row $start $bottom $sites $site_width]
                    }
                }
            }
        }
    }
    return $best
}

# The sites of an instance in the rows, as keys of a dictionary
proc diode_sites {rows inst} {
    set keys {}
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x [lindex [dict get $rows $y] 0 3]} {
            lappend keys "$y $x"
        }
    }
    return $keys
}

# A diode for each pin without one, on a slot of the rows beside the pin: the first rows outside the halo
# across the macro edge that the pin lies on, or the rows round a standard cell's pin. Each diode is set
# FIRM (fixed) on its sites. Legalising the placed database with the diodes free took some of them 150 um
# from their pins, since the rows along the pin edges are full.
# mode overlap: only fixed cells are obstacles, and legalisation then moves the cells that a diode
#   overlaps (before the first route);
# mode free: every placed cell is an obstacle, so the diode needs no legalisation (stages whose other
#   cells stay locked);
# mode free_first: free, and where no free slot is within reach, overlap with the pin's own cell kept.
# Returns the new instances.
proc place_macro_diodes {prefix {mode overlap}} {
    global diode_cell macro_halo macro_diode_reach cell_diode_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $diode_cell]
    set halo [expr {round($macro_halo * $dbu)}]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$mode ni {overlap free free_first}} {
        utl::error FLW 424 "place_macro_diodes: unknown mode $mode"
    }
    set misses [macro_diode_misses]
    if {[llength $misses] == 0} {
        utl::info FLW 420 "0 antenna diodes placed beside SRAM pins and the cells that SRAM outputs drive"
        return {}
    }
    # Rows by their bottom edge, and the sites taken by fixed cells and by the other placed cells
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax] $site_width]
    }
    set fixed_taken [dict create]
    set cell_taken [dict create]
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {[[$inst getMaster] isBlock] || $status eq "NONE" || $status eq "UNPLACED"} {
            continue
        }
        foreach key [diode_sites $rows $inst] {
            if {$status in {FIXED LOCKED FIRM COVER}} {
                dict set fixed_taken $key 1
            } else {
                dict set cell_taken $key 1
            }
        }
    }
    set row_bottoms [lsort -integer [dict keys $rows]]
    set index 0
    set added {}
    set overlapping 0
    set far {}
    foreach iterm $misses {
        lassign [iterm_centre $iterm] x y
        set inst [$iterm getInst]
        # The rows to search, nearest first
        set candidates {}
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set reach [expr {round($macro_diode_reach * $dbu)}]
            set limit [expr {$halo + $reach}]
            if {abs($y - [$box yMin]) <= abs($y - [$box yMax])} {
                set edge [expr {[$box yMin] - $halo}]
                foreach bottom [lreverse $row_bottoms] {
                    set top [expr {$bottom + [[[lindex [dict get $rows $bottom] 0 0] getBBox] dy]}]
                    if {$top <= $edge && $edge - $top <= $reach} {
                        lappend candidates $bottom
                    }
                }
            } else {
                set edge [expr {[$box yMax] + $halo}]
                foreach bottom $row_bottoms {
                    if {$bottom >= $edge && $bottom - $edge <= $reach} {
                        lappend candidates $bottom
                    }
                }
            }
        } else {
            set reach [expr {round($cell_diode_reach * $dbu)}]
            set limit $reach
            set near {}
            foreach bottom $row_bottoms {
                if {abs($bottom - $y) <= $reach} {
                    lappend near [list [expr {abs($bottom - $y)}] $bottom]
                }
            }
            foreach pair [lsort -integer -index 0 $near] {
                lappend candidates [lindex $pair 1]
            }
        }
        if {$mode eq "overlap"} {
            set best [diode_slot $rows $candidates $x $y $width $height $reach $limit [list $fixed_taken]]
        } else {
            set best [diode_slot $rows $candidates $x $y $width $height $reach $limit [list $fixed_taken $cell_taken]]
            if {$best eq "" && $mode eq "free_first"} {
                set own [dict create]
                if {![[$inst getMaster] isBlock]} {
                    foreach key [diode_sites $rows $inst] {
                        dict set own $key 1
                    }
                }
                set best [diode_slot $rows $candidates $x $y $width $height $reach $limit [list $fixed_taken $own]]
                if {$best ne ""} {
                    incr overlapping
                }
            }
        }
        if {$best eq ""} {
            lappend far "[iterm_name $iterm] at ([format %.1f [expr {double($x) / $dbu}]],\
                [format %.1f [expr {double($y) / $dbu}]])"
            continue
        }
        lassign $best distance row start bottom sites site_width
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setOrient [$row getOrient]
        $diode setLocation $start $bottom
        $diode setPlacementStatus FIRM
        for {set k 0} {$k < $sites} {incr k} {
            dict set fixed_taken "$bottom [expr {$start + $k * $site_width}]" 1
        }
        lappend added $diode
    }
    utl::info FLW 420 "[llength $added] antenna diodes placed beside SRAM pins and the cells that SRAM outputs\
        drive ($mode, $overlapping over other cells), [llength $far] pins without a slot within reach"
    foreach pin $far {
        utl::warn FLW 425 "no slot for an antenna diode within reach of $pin"
    }
    return $added
}

# Stops the stage when a pin is left without its diode
proc check_macro_diodes {report_file} {
    set pins [macro_diode_pins]
    set misses [macro_diode_misses]
    set file [open $report_file w]
    puts $file "pins that need a diode  [llength $pins]"
    puts $file "pins without one        [llength $misses]"
    foreach iterm $misses {
        lassign [iterm_centre $iterm] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        puts $file "  [iterm_name $iterm] on [[$iterm getNet] getName] at ([format %.1f [expr {double($x) / $dbu}]],\
            [format %.1f [expr {double($y) / $dbu}]])"
    }
    close $file
    if {[llength $pins] == 0} {
        utl::error FLW 421 "no SRAM pin found for the antenna diodes"
    }
    if {[llength $misses] > 0} {
        utl::error FLW 422 "[llength $misses] SRAM pins or cells that SRAMs drive have no antenna diode within\
            reach, in $report_file"
    }
    utl::info FLW 423 "[llength $pins] SRAM pins and cells that SRAMs drive have an antenna diode beside them"
}
