# Mooring-QP hand-off views of the final database
source flow/common.tcl
source flow/settings/handoff.tcl
set_thread_count $thread_count
set view $::env(HANDOFF_VIEW)
set handoff $build/handoff
file mkdir $handoff/work

proc write_file {name text} {
    set file [open $name.partial w]
    puts -nonewline $file $text
    close $file
    file rename -force $name.partial $name
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Abstract and pin order
if {$view eq "abstract"} {
    read_stage final
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout_right [expr {[$die xMin] + round($keepout_size * $dbu)}]
    set keepout_bottom [expr {[$die yMax] - round($keepout_size * $dbu)}]

    # Pin order
    # South and north pins run from west to east, west and east pins from south to north.
    set side_rank {south 0 west 1 east 2 north 3}
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            utl::error FLW 120 "[$bterm getName] has [llength $bpins] pins"
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {[$box yMin] == [$die yMin]} {
            lassign [list south $x] side position
        } elseif {[$box yMax] == [$die yMax]} {
            lassign [list north $x] side position
        } elseif {[$box xMin] == [$die xMin]} {
            lassign [list west $y] side position
        } elseif {[$box xMax] == [$die xMax]} {
            lassign [list east $y] side position
        } else {
            utl::error FLW 121 "[$bterm getName] is not on the die edge"
        }
        if {[$box xMin] < $keepout_right && [$box yMax] > $keepout_bottom} {
            utl::error FLW 122 "[$bterm getName] lies in the keep-out"
        }
        lappend pins [list [dict get $side_rank $side] $position $side [$bterm getName] \
            [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    }
    set text "# $top_module pin order from final.odb, die [um [$die dx]] x [um [$die dy]] um\n"
    append text "# side order pin direction layer x_um y_um\n"
    set order 0
    set previous ""
    foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin rank position side name direction layer x y
        if {$side ne $previous} {
            set order 0
            set previous $side
        }
        incr order
        append text [format "%-5s %4d %-20s %-6s %-7s %8.2f %8.2f\n" $side $order $name $direction $layer $x $y]
    }

    # Supplies
    append text "# supply net layer straps width_um pitch_um first_x_um last_x_um bottom_um top_um\n"
    foreach net {VDD VSS} {
        set centres {}
        set widths {}
        set layers {}
        set bottom {}
        set top {}
        foreach bpin [[$block findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] < $keepout_right && [$box yMax] > $keepout_bottom} {
                    utl::error FLW 123 "a $net pin lies in the keep-out"
                }
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend widths [$box getDX]
                lappend layers [[$box getTechLayer] getName]
                lappend bottom [$box yMin]
                lappend top [$box yMax]
            }
        }
        set centres [lsort -integer $centres]
        set pitches [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
        if {[llength [lsort -unique $layers]] != 1 || [llength [lsort -unique $widths]] != 1 || [llength $pitches] != 1} {
            utl::error FLW 124 "$net pins are not one even set of straps"
        }
        append text [format "supply %s %s %d %.2f %.2f %.2f %.2f %.2f %.2f\n" $net [lindex $layers 0] \
            [llength $centres] [um [lindex $widths 0]] [um [lindex $pitches 0]] [um [lindex $centres 0]] \
            [um [lindex $centres end]] [um [tcl::mathfunc::min {*}$bottom]] [um [tcl::mathfunc::max {*}$top]]]
    }
    write_file $handoff/mooring_qp_pins.txt $text

    # Abstract
    # The database keeps clk as a signal pin. The abstract marks it USE CLOCK for the chip top's clock router.
    [$block findBTerm $clock_port] setSigType CLOCK
    write_abstract_lef -bloat_occupied_layers $handoff/work/abstract.lef
    set text [read [set file [open $handoff/work/abstract.lef]]]
    close $file

    # Keep-out
    # write_abstract_lef covers every layer that the block uses over the whole die. We cut the keep-out
    # out of those obstructions and give the block an L-shaped outline on the overlap layer, so that the
    # top can place the fuse bank in the corner and route to it.
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
        utl::error FLW 125 "write_abstract_lef wrote no obstructions"
    }
    set layers [regexp -all -inline -line {^\s*LAYER (\S+) ;} $obstructions]
    set layers [lmap {match layer} $layers {set layer}]
    if {"TopMetal2" in $layers} {
        utl::error FLW 126 "the block uses TopMetal2"
    }
    lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] x1 y1 x2 y2
    set right [um $keepout_right]
    set bottom [um $keepout_bottom]
    set cut "  OBS\n    LAYER OVERLAP ;\n"
    append cut "      POLYGON $x1 $y1 $x2 $y1 $x2 $y2 $right $y2 $right $bottom $x1 $bottom ;\n"
    foreach layer $layers {
        append cut "    LAYER $layer ;\n"
        append cut "      RECT $x1 $y1 $x2 $bottom ;\n"
        append cut "      RECT $right $bottom $x2 $y2 ;\n"
    }
    append cut "  END\n"
    regsub {\n  OBS\n.*?\n  END\n} $text "\n$cut" text
    write_file $handoff/mooring_qp.lef $text
}

# SDC of one mode
# The reference pins of the port budgets are chosen with the slow and fast parasitics loaded.
# read_constraints times scan_en and test_mode as clk inputs in func mode for the flow's own repairs, so
# the views read the file under another key and keep the case analysis that sign-off uses.
if {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_stage final
    foreach corner {slow fast} {
        read_spef -corner $corner $build/final_$corner.spef
    }
    set ::clock_tree_built 1
    set sdc_files(handoff) $sdc_files($mode)
    read_constraints handoff
    check_constraints
    write_sdc -no_timestamp $handoff/work/$mode.sdc
    file rename -force $handoff/work/$mode.sdc $handoff/mooring_qp_$mode.sdc
}

# Parasitics of one corner
if {$view eq "spef"} {
    set corner $::env(FLOW_CORNERS)
    read_stage final
    extract_nominal
    adjust_rc -res_factor $rc_spread($corner) -cc_factor $rc_spread($corner) -gndc_factor $rc_spread($corner)
    write_spef $handoff/work/$corner.spef
    file rename -force $handoff/work/$corner.spef $handoff/mooring_qp_$::env(HANDOFF_CORNER).spef
}

# Timing model of one corner
# With slow and fast loaded in one session, the fast model's clock-to-output arcs took the slow corner's
# clock arrival at the output flops, so every corner is modelled in a session of its own.
if {$view eq "model"} {
    set corner_name $::env(HANDOFF_CORNER)
    read_stage final
    read_spef $handoff/mooring_qp_$corner_name.spef
    set ::clock_tree_built 1

    # Model constraints
    # write_timing_model adds the delay of a port's driving cell into every arc from that port, and the chip
    # top adds its own driver again, so the model is made without set_driving_cell. It also drops the arcs
    # of a clock whose pin is not a port, so axil_clk is replaced by clk, whose rising edges it shares.
    set text [read [set file [open $sdc_files(func)]]]
    close $file
    regsub -all {\\\n\s*} $text { } text
    set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(#|$)}]
    set masters {}
    foreach line $lines {
        if {[regexp {^create_clock .*-name (\S+) .*\[get_ports (\S+)\]} $line -> name port]} {
            dict set masters $port $name
        }
    }
    set kept {}
    set generated {}
    foreach line $lines {
        if {[regexp {^create_generated_clock .*-name (\S+) .*-source \[get_ports (\S+)\]} $line -> name port]} {
            lappend generated $name [dict get $masters $port]
        } elseif {![string match set_driving_cell* $line]} {
            lappend kept $line
        }
    }
    set text "[join $kept "\n"]\n"
    foreach {name master} $generated {
        regsub -all "\\m$name\\M" $text $master text
    }
    write_file $handoff/work/model_$corner_name.sdc $text
    set sdc_files(model) $handoff/work/model_$corner_name.sdc
    read_constraints model

    write_timing_model -library_name ${top_module}_$corner_name -cell_name $top_module \
        $handoff/work/$corner_name.lib

    # Supply pins
    # write_timing_model writes the supply ports as signal inputs. They become pg_pins at the library's
    # nominal voltage, so that the top finds no undriven inputs on the block.
    set text [read [set file [open $handoff/work/$corner_name.lib]]]
    close $file
    regexp -line {^\s*nom_voltage\s*:\s*([\d.]+);} $text -> voltage
    set voltage_maps ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        set type [$bterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$bterm getName]
        append voltage_maps "  voltage_map ($net, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
        set pin "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
        set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set pg_pin "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $pg_type;\n    }"
        if {[string first $pin $text] < 0} {
            utl::error FLW 127 "the timing model has no supply pin $net"
        }
        set text [string map [list $pin $pg_pin] $text]
    }
    regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$voltage_maps" text
    write_file $handoff/mooring_qp_$corner_name.lib $text
}

# Netlist, parasitics and SDC of one mode and corner, read back
if {$view eq "netlist"} {
    set mode $::env(HANDOFF_MODE)
    set corner_name $::env(HANDOFF_CORNER)
    read_kit
    read_verilog $handoff/mooring_qp.v
    link_design $top_module
    read_spef $handoff/mooring_qp_$corner_name.spef
    set sdc_files(view) $handoff/mooring_qp_$mode.sdc
    read_constraints view
    check_constraints
    set line [format "netlist %-5s %-16s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $mode \
        $corner_name [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        [sta::total_negative_slack -min]]

    # Budget references
    # Every port budget counts from its clock's late arrival at the register pin that the SDC names.
    set text [read [set file [open $sdc_files(view)]]]
    close $file
    set references {}
    foreach {match clock pin} [regexp -all -inline -- \
        {-clock \[get_clocks \{(\S+)\}\] -m(?:in|ax) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin
    }
    dict for {clock pin} $references {
        append line [format ", %s %.3f ns at %s" $clock [get_property [get_pins $pin] arrival_max_rise] $pin]
    }
    write_file $handoff/work/netlist_${mode}_$corner_name.txt "$line\n"
}

# Checks of the views
if {$view eq "check"} {
    set failures 0
    set report ""
    proc verdict {name ok detail} {
        global failures report
        set line "handoff: [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
        puts $line
        append report "$line\n"
        if {!$ok} {
            incr failures
        }
    }

    # Pin order
    set text [read [set file [open $handoff/mooring_qp_pins.txt]]]
    close $file
    regexp {die (\S+) x (\S+) um} $text -> die_width die_height
    set ordered_pins {}
    set sides {}
    set straps {}
    foreach line [split $text "\n"] {
        if {[regexp {^(south|west|east|north)\s+\d+\s+(\S+)} $line -> side name]} {
            lappend ordered_pins $name
            dict incr sides $side
        } elseif {[regexp {^supply (\S+) (\S+) (\d+)} $line -> net layer count]} {
            dict set straps $net [list $layer $count]
        }
    }
    verdict pin_order [expr {[llength $ordered_pins] > 0 && ![dict exists $sides north]}] \
        "[llength $ordered_pins] signal pins, [join [lmap {side count} $sides {list $side $count}] {, }]"

    # Abstract
    # The abstract is read into a database of its own with the kit's technology only.
    read_lef $tech_lef
    read_lef $handoff/mooring_qp.lef
    set master [[ord::get_db] findMaster $top_module]
    if {$master eq "NULL"} {
        verdict lef_macro 0 "no macro $top_module in mooring_qp.lef"
        write_file $handoff/work/check.txt $report
        utl::error FLW 130 "mooring_qp.lef holds no $top_module"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    verdict lef_size [expr {$width == $die_width && $height == $die_height}] \
        "$width x $height um, the database's die $die_width x $die_height um"
    set signal_pins {}
    set supplies {}
    set pin_layers {}
    foreach mterm [$master getMTerms] {
        set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
        if {[$mterm getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
            dict set supplies [$mterm getName] [list [$mterm getSigType] $layers [llength $boxes]]
        } else {
            lappend signal_pins [$mterm getName]
            foreach box $boxes {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set clock_use [[$master findMTerm $clock_port] getSigType]
    set layer_counts [join [lmap {layer count} $pin_layers {list $layer $count}] {, }]
    verdict lef_pins [expr {[lsort $signal_pins] eq [lsort $ordered_pins] && $clock_use eq "CLOCK"}] \
        "[llength $signal_pins] signal pins as in the pin order ($layer_counts), $clock_port $clock_use"
    set supply_ok [expr {[dict size $supplies] == 2}]
    set supply_text {}
    dict for {net value} $supplies {
        lassign $value type layers count
        lassign [expr {[dict exists $straps $net] ? [dict get $straps $net] : {none 0}}] order_layer order_count
        if {$layers ne $order_layer || $count != $order_count} {
            set supply_ok 0
        }
        lappend supply_text "$net $type on $layers, $count shapes"
    }
    verdict lef_supplies $supply_ok [join $supply_text {, }]
    set keepout_right [expr {round($keepout_size * $dbu)}]
    set keepout_bottom [expr {round(($die_height - $keepout_size) * $dbu)}]
    set obstruction_layers {}
    set intrusions 0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "OVERLAP"} {
            continue
        }
        dict incr obstruction_layers $layer
        if {[$box xMin] < $keepout_right && [$box yMax] > $keepout_bottom} {
            incr intrusions
        }
    }
    verdict lef_obstructions [expr {$intrusions == 0 && ![dict exists $obstruction_layers TopMetal2]}] \
        "[join [dict keys $obstruction_layers] { }], none on TopMetal2, $intrusions in the keep-out"

    # Timing models
    set corner_names $::env(HANDOFF_CORNERS)
    set arcs_of {}
    set clock_to_output {}
    set insertion {}
    foreach corner_name $corner_names {
        set file_name $handoff/mooring_qp_$corner_name.lib
        read_liberty $file_name
        set library [sta::find_liberty ${top_module}_$corner_name]
        set cell [$library find_liberty_cell $top_module]
        set ports {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend ports [[$members next] bus_name]
                }
                $members finish
            } else {
                lappend ports [$port bus_name]
            }
        }
        $iterator finish
        set arc_sets {}
        set arc_count 0
        # The clock tree path arcs of the clock pin have no from pin.
        foreach arc_set [$cell timing_arc_sets] {
            set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] bus_name]}]
            lappend arc_sets "$from [[$arc_set to] bus_name] [$arc_set role]"
            incr arc_count [llength [$arc_set timing_arcs]]
        }
        dict set arcs_of $corner_name [lsort $arc_sets]
        set roles {}
        foreach arc_set $arc_sets {
            dict incr roles [join [lrange $arc_set 2 end]]
        }
        verdict liberty_$corner_name [expr {[lsort $ports] eq [lsort [concat $ordered_pins [dict keys $supplies]]] &&
            $arc_count > 0}] "[llength $ports] pins, [llength $arc_sets] arc sets, $arc_count arcs\
            ([join [lmap {role count} $roles {string cat $role " " $count}] {, }])"

        # Clock to output and clock insertion
        # OpenSTA has no command that evaluates a library cell's table, so the figures come from the text.
        set text [read [set file [open $file_name]]]
        close $file
        set start [string first "pin(\"$check_output\")" $text]
        set block [string range $text $start [string first "\n    \}" $text $start]]
        if {$start < 0 || ![regexp {rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);} $block \
            -> index values]} {
            verdict clock_to_output_$corner_name 0 "no rising_edge arc on $check_output"
            continue
        }
        set index [split [string map {" " ""} $index] ,]
        set values [split [string map {" " ""} $values] ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$check_load <= [lindex $index $i]} {
                lassign [lrange $index [expr {$i - 1}] $i] c0 c1
                lassign [lrange $values [expr {$i - 1}] $i] d0 d1
                set delay [expr {$d0 + ($d1 - $d0) * ($check_load - $c0) / ($c1 - $c0)}]
                break
            }
        }
        dict set clock_to_output $corner_name $delay
        set start [string first "pin(\"$clock_port\")" $text]
        set block [string range $text $start [string first "\n    \}" $text $start]]
        if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);} $block -> latency]} {
            dict set insertion $corner_name $latency
        }
    }
    # The corners run from slow to fast, so each figure must fall from one corner to the next.
    proc falling {figures} {
        set names $::env(HANDOFF_CORNERS)
        set values [lmap name $names {expr {[dict exists $figures $name] ? [dict get $figures $name] : 0}}]
        set ok 1
        foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
            set ok [expr {$ok && $a > $b}]
        }
        return [list $ok [join [lmap name $names value $values {format "%.3f ns %s" $value $name}] {, }]]
    }
    lassign [falling $clock_to_output] ok figures
    verdict clock_to_output $ok "$check_output rise at $check_load pF: $figures"
    lassign [falling $insertion] ok figures
    verdict clock_insertion $ok "$clock_port max_clock_tree_path rise: $figures"
    set same 1
    foreach name [lrange $corner_names 1 end] {
        set same [expr {$same && [dict get $arcs_of $name] eq [dict get $arcs_of [lindex $corner_names 0]]}]
    }
    verdict liberty_arcs $same "every corner has the same arcs"

    # Netlist read back
    set text [read [set file [open $handoff/work/netlist.txt]]]
    close $file
    set modes {}
    foreach line [split [string trim $text] "\n"] {
        regexp {^(\S+) +(\S+) +(\S+) +(.*)$} $line -> kind mode corner_name figures
        dict incr modes $mode
        set read [regexp {setup WNS +(\S+) ns .*hold WNS +(\S+) ns} $figures -> setup hold]
        verdict netlist_${mode}_$corner_name [expr {$read && $setup >= 0.0 && $hold >= 0.0}] \
            "linked, every endpoint constrained, $figures"
    }
    verdict netlist_modes [expr {[lsort [dict keys $modes]] eq [lsort [array names sdc_files]]}] \
        "[join [dict keys $modes] { and }] read back"

    append report "handoff: $failures failed\n"
    write_file $handoff/work/check.txt $report
    if {$failures} {
        utl::error FLW 131 "$failures hand-off checks failed, report in $handoff/work/check.txt"
    }
    file copy -force $handoff/work/check.txt $handoff/check.txt
}
