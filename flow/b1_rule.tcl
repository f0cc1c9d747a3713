# Mooring-QP revision B1: the parts of the change, the spare groups that carry them and what each new path needs

# Parts
# Each part takes these spares from one group, wired as b1_connect wires them. The flag buffer exists on
# revision B only.
set b1_parts {
    register {flop mux2}
    interrupt {nand2_0 nand2_1 nor2_0 inv_0 nor2_1}
    read_back {inv_1 a21oi}
    flag {buf2_0}
}

# The spare that each tap of b1_find feeds
set b1_tap_inputs {
    select {register mux2}
    write_data {register mux2}
    reset {register flop}
    done {interrupt nand2_0}
    idle {interrupt nand2_1}
    frame_term {interrupt inv_0}
    address2 {read_back a21oi}
    warm_term {read_back inv_1}
    flag_read {flag buf2_0}
}

# New nets from one part to another: driving part and spare, loading part and spare
set b1_links {
    enable_interrupt {register flop interrupt nand2_0}
    enable_read_back {register flop read_back a21oi}
    flag {flag buf2_0 interrupt nand2_1}
}

# Endpoints of the new paths, with the taps and links on them
# The new flop's write path is that of IRQ_ENABLE bits 0 and 1, through the write select.
set b1_endpoints {
    enable0 {IRQ_ENABLE bit 0 D} {select}
    enable1 {IRQ_ENABLE bit 1 D} {select}
    read_data {read_data[2] D} {warm_term address2 enable_read_back}
    request {irq_request D} {frame_term done idle flag_read enable_interrupt flag}
}

# Cost of a path through a spare at a reach in um
# Measured at 100 and 150 um. Between and beyond, it is taken as linear in the reach, and under 100 um as
# the 100 um figure, since nothing shorter was measured.
proc b1_reach_cost {reach} {
    global b1_spare_cost
    return [expr {$b1_spare_cost + [b1_reach_slope] * max(0.0, $reach - 100.0)}]
}

proc b1_reach_slope {} {
    global b1_spare_cost b1_spare_cost_150
    return [expr {($b1_spare_cost_150 - $b1_spare_cost) / 50.0}]
}

# What keeps a spare from being used as it stands, as a message number and text, or nothing. Every input
# but the flop's clock and scan pins must be on a tie, and every gate output open.
proc b1_spare_fault {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $pin ni {CLK SCE SCD}} {
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                return [list 321 "revision B1: [$inst getName]/$pin is not on a tie"]
            }
        }
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && $net ne "NULL"} {
            return [list 322 "revision B1: [$inst getName]/$pin is not open"]
        }
    }
    return {}
}

proc b1_revision_parts {revision} {
    return [expr {$revision eq "B" ? {register interrupt read_back flag} : {register interrupt read_back}}]
}

# The groups chosen for this build by b1_choose, with one for each part of the revision
proc b1_read_groups {revision} {
    global b1_groups
    set file $::env(FLOW_BUILD)/b1_groups.tcl
    if {![file exists $file]} {
        utl::error FLW 380 "revision B1: no choice of spare groups in $file, which b1_choose writes"
    }
    uplevel #0 [list source $file]
    set groups {}
    foreach part [b1_revision_parts $revision] {
        if {![dict exists $b1_groups $part]} {
            utl::error FLW 380 "revision B1: $file chooses no group for the $part part of revision $revision"
        }
        dict set groups $part [dict get $b1_groups $part]
    }
    return $groups
}

proc b1_spare {groups part function} {
    return [dict get $groups $part]_$function
}

# The spare that each tap feeds, by key of b1_find's dict
proc b1_tap_spares {groups} {
    global b1_tap_inputs
    set spares [dict create]
    dict for {key input} $b1_tap_inputs {
        lassign $input part function
        if {[dict exists $groups $part]} {
            dict set spares $key [b1_spare $groups $part $function]
        }
    }
    return $spares
}

# Distances in um, kept for the search over every group
proc b1_tap_reach {net spare} {
    global b1_reaches
    set key "[$net getName] $spare"
    if {![info exists b1_reaches($key)]} {
        set b1_reaches($key) [b1_reach $net [b1_inst $spare]]
    }
    return $b1_reaches($key)
}

proc b1_spare_distance {from to} {
    global b1_reaches
    set key "$from $to"
    if {![info exists b1_reaches($key)]} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [b1_centre [b1_inst $from]] from_x from_y
        lassign [b1_centre [b1_inst $to]] to_x to_y
        set b1_reaches($key) [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($dbu)}]
    }
    return $b1_reaches($key)
}

# Setup slack at the slow corner of each endpoint and of every path through each tapped net's driver
proc b1_read_setup {nets} {
    global b1_endpoints b1_tap_inputs
    set slacks [dict create]
    foreach {key label elements} $b1_endpoints {
        set d [b1_pin_name [b1_pin [dict get $nets $key] D]]
        dict set slacks $key [b1_slack -to [get_pins $d] -path_delay max]
    }
    foreach key [dict keys $b1_tap_inputs] {
        if {[dict exists $nets $key]} {
            foreach net [dict get $nets $key] {
                set driver [b1_pin_name [b1_driver $net]]
                dict set slacks "$key [$net getName]" [b1_slack -through [get_pins $driver] -path_delay max]
            }
        }
    }
    return $slacks
}

# Hold figures at the fast corner, as b1_choose_hold wrote them for this build
proc b1_read_hold {} {
    set file $::env(FLOW_BUILD)/b1_choose_hold.txt
    if {![file exists $file]} {
        utl::error FLW 381 "revision B1: no hold figures in $file, which b1_choose_hold writes"
    }
    set channel [open $file]
    set figures [dict create {*}[read $channel]]
    close $channel
    foreach key {enable0 enable1 launch clock.enable0 clock.enable1} {
        if {![dict exists $figures $key]} {
            utl::error FLW 381 "revision B1: $file has no figure for $key"
        }
    }
    return $figures
}

# Reach of every tap and link for one choice of groups, as {key net-or-spare distance spare}
proc b1_reaches {nets groups} {
    global b1_tap_inputs b1_links
    set reaches {}
    foreach key [dict keys $b1_tap_inputs] {
        if {![dict exists $nets $key] || ![dict exists $groups [lindex [dict get $b1_tap_inputs $key] 0]]} {
            continue
        }
        set spare [b1_spare $groups {*}[dict get $b1_tap_inputs $key]]
        foreach net [dict get $nets $key] {
            lappend reaches [list $key $net [b1_tap_reach $net $spare] $spare]
        }
    }
    foreach {link ends} $b1_links {
        lassign $ends from_part from_function to_part to_function
        if {[dict exists $groups $from_part] && [dict exists $groups $to_part]} {
            set from [b1_spare $groups $from_part $from_function]
            set to [b1_spare $groups $to_part $to_function]
            lappend reaches [list $link $from [b1_spare_distance $from $to] $to]
        }
    }
    return $reaches
}

# Needs of every new path for one choice of groups, a row {label name slack need how} each
# Endpoints need the spare cost at the farthest reach of the taps and links on their new paths, or the
# specification's need where that is larger. Each tapped net needs its tap's load on every path through
# it. The new flop's D must hold as IRQ_ENABLE bits 0 and 1 do, less the later clock of its leaf, and the
# paths it launches as those of bit 0, plus that difference; the new wire's own delay is left out.
proc b1_rows {nets groups setup hold {detail 1}} {
    global b1_endpoints b1_tap_inputs b1_tap_cost b1_spare_cost readout_needs
    set reaches [b1_reaches $nets $groups]
    set rows {}
    foreach {key label elements} $b1_endpoints {
        set flop [dict get $nets $key]
        set reach 0.0
        set farthest ""
        foreach element $reaches {
            lassign $element element_key object distance spare
            if {$element_key in $elements && $distance >= $reach} {
                set reach $distance
                set farthest $element
            }
        }
        set need [b1_reach_cost $reach]
        set how ""
        if {$detail} {
            lassign $farthest element_key object distance spare
            set from [expr {[string match *dbNet* $object] ? [$object getName] : $object}]
            set farthest "$element_key $from to $spare"
            set how [format "spare cost at %.1f um (%s) = %.3f" $reach $farthest $need]
            if {$reach < 100.0} {
                set how [format "spare cost at 100 um (%s is %.1f um) = %.3f" $farthest $reach $need]
            } elseif {$reach > 100.0} {
                set how [format "%.3f + (%.1f - 100) x %.5f per um (%s) = %.3f" $b1_spare_cost $reach [b1_reach_slope] \
                    $farthest $need]
            }
        }
        foreach {prefix floor} $readout_needs {
            if {[string first $prefix [$flop getName]] == 0 && $floor > $need} {
                set need $floor
                append how ", held at the specification's $floor"
            }
        }
        lappend rows [list $label [b1_pin_name [b1_pin $flop D]] [dict get $setup $key] [format %.3f $need] $how]
    }

    foreach element $reaches {
        lassign $element key net distance spare
        if {![dict exists $b1_tap_inputs $key]} {
            continue
        }
        set need [format %.3f [expr {$b1_tap_cost * $distance / 100.0}]]
        set how [expr {$detail ? [format "%.3f per 100 um x %.1f um to %s" $b1_tap_cost $distance $spare] : ""}]
        lappend rows [list "tap $key" [$net getName] [dict get $setup "$key [$net getName]"] $need $how]
    }

    if {[dict exists $groups register]} {
        set flop [b1_spare $groups register flop]
        if {![dict exists $hold clock.$flop]} {
            utl::error FLW 381 "revision B1: the hold figures have no clock arrival for $flop"
        }
        set clock [dict get $hold clock.$flop]
        set worst {}
        foreach bit {0 1} {
            set later [expr {$clock - [dict get $hold clock.enable$bit]}]
            set slack [b1_shift [dict get $hold enable$bit] [expr {-$later}]]
            if {![llength $worst] || [b1_below $slack [lindex $worst 0]]} {
                set worst [list $slack $bit $later]
            }
        }
        lassign $worst slack bit later
        set how [expr {$detail ? [format "IRQ_ENABLE bit %d D holds %s ns, and the clock of %s is %+.3f ns from bit %d's" \
            $bit [dict get $hold enable$bit] $flop $later $bit] : ""}]
        lappend rows [list "hold IRQ_ENABLE.sat D" $flop/D $slack 0.000 $how]
        set later [expr {$clock - [dict get $hold clock.enable0]}]
        set how [expr {$detail ? [format "bit 0's paths to read_data\[0\] and irq_request hold %s ns, and the new\
flop launches %+.3f ns from bit 0" [dict get $hold launch] $later] : ""}]
        lappend rows [list "hold from the new flop" $flop/Q [b1_shift [dict get $hold launch] $later] 0.000 $how]
    }
    return $rows
}

# A slack moved by a time, and the order of two slacks, where a missing path is the worst
proc b1_shift {slack time} {
    if {$slack eq "none"} {
        return none
    }
    return [format %.3f [expr {$slack + $time}]]
}

proc b1_below {slack other} {
    return [expr {$slack eq "none" || ($other ne "none" && $slack < $other)}]
}

# Faults of a set of rows, as text
proc b1_faults {rows} {
    set faults {}
    foreach row $rows {
        lassign $row label name slack need
        if {$slack eq "none"} {
            lappend faults "$label has no timed path"
        } elseif {$slack < $need} {
            lappend faults "$label has $slack ns, under its need of $need ns"
        }
    }
    return $faults
}

proc b1_row_lines {rows} {
    set lines [list [format "  %-22s %-40s %7s %7s %7s  %-3s  %s" "" "endpoint, net or pin" slack need margin met \
        "how the need is reached"]]
    foreach row $rows {
        lassign $row label name slack need how
        set margin [b1_shift $slack [expr {-$need}]]
        set met [expr {$slack ne "none" && $slack >= $need ? "yes" : "no"}]
        lappend lines [format "  %-22s %-40s %7s %7s %7s  %-3s  %s" $label $name $slack $need $margin $met $how]
    }
    return $lines
}
