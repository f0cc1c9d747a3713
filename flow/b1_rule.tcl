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

# A read select of two nets
# Where synthesis has split the IRQ_ENABLE read decode, the select is the AND of two nets. A MUX2 forms it,
# with its A0 left on its tie-low (X = S & A1), and feeds the read gate's A2. It is a part of its own, in the
# group nearest the two nets other than the register's, whose MUX2 is the load mux: the select is decoded
# early, and the read gate must stay near the CTRL.warm term, which may lie far from the decode.
proc b1_select_pair {} {
    global b1_parts b1_tap_inputs b1_links b1_endpoints
    dict set b1_parts read_select {mux2}
    dict set b1_tap_inputs address2 {read_select mux2}
    dict set b1_links read_select {read_select mux2 read_back a21oi}
    set b1_endpoints [lmap item $b1_endpoints {
        expr {$item eq {warm_term address2 enable_read_back} ? {warm_term address2 enable_read_back read_select} : $item}
    }]
}

# Taps whose spare takes over a pin that leaves the net, so that the net's load count stays
set b1_cut_taps {frame_term warm_term}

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
# Given at 100 and 150 um, and linear between. Beyond 150 um the size-1 spares and the size-1 drivers of
# the cut nets load long wires, so the cost rises with the far slope. Under 100 um it is the 100 um figure,
# since nothing shorter was measured.
proc b1_reach_cost {reach} {
    global b1_spare_cost b1_spare_slope_far
    return [expr {$b1_spare_cost + [b1_reach_slope] * min(50.0, max(0.0, $reach - 100.0)) \
        + $b1_spare_slope_far * max(0.0, $reach - 150.0)}]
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
    global b1_parts
    set parts [expr {$revision eq "B" ? {register interrupt read_back flag} : {register interrupt read_back}}]
    if {[dict exists $b1_parts read_select]} {
        lappend parts read_select
    }
    return $parts
}

# The groups chosen for this build by b1_choose, with one for each part of the revision
proc b1_read_groups {revision} {
    global b1_groups b1_full_plan
    set file $::env(FLOW_BUILD)/b1_groups.tcl
    if {![file exists $file]} {
        utl::error FLW 380 "revision B1: no choice of spare groups in $file, which b1_choose writes"
    }
    set b1_full_plan {}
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

    # Recovery of IRQ_ENABLE bits 0 and 1, whose reset the new flop shares
    foreach bit {0 1} {
        set pin [b1_pin_name [b1_pin [dict get $nets enable$bit] RESET_B]]
        set slack [b1_slack -to [get_pins $pin] -path_delay max]
        if {![dict exists $slacks recovery] || [b1_below $slack [dict get $slacks recovery]]} {
            dict set slacks recovery $slack
            dict set slacks recovery.bit $bit
        }
    }
    return $slacks
}

# Setup slack through a net's driver or through a pin, read when first needed, for copies and moved loads
proc b1_setup_of {setup key net} {
    global b1_late_setup
    if {[dict exists $setup "$key [$net getName]"]} {
        return [dict get $setup "$key [$net getName]"]
    }
    if {![info exists b1_late_setup($net)]} {
        set b1_late_setup($net) [b1_slack -through [get_pins [b1_pin_name [b1_driver $net]]] -path_delay max]
    }
    return $b1_late_setup($net)
}

proc b1_pin_setup {iterm} {
    global b1_late_setup
    if {![info exists b1_late_setup($iterm)]} {
        set b1_late_setup($iterm) [b1_slack -through [get_pins [b1_pin_name $iterm]] -path_delay max]
    }
    return $b1_late_setup($iterm)
}

# Latest arrival at a net's driver at the slow corner
proc b1_arrival {net} {
    global b1_arrivals
    if {![info exists b1_arrivals($net)]} {
        set pin [get_pins [b1_pin_name [b1_driver $net]]]
        set b1_arrivals($net) [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    return $b1_arrivals($net)
}

# Cost of a tap on a net's other endpoints at a reach in um
# The specification's figure per 100 um, or the driver's drive resistance times the new wire's capacitance
# where that is more, since a size-1 driver slows much more than that figure under a long tap.
proc b1_tap_need {net reach} {
    global b1_tap_cost b1_tap_wire_cap
    return [expr {max($b1_tap_cost * $reach / 100.0, [b1_drive_resistance $net] * $b1_tap_wire_cap * $reach)}]
}

proc b1_tap_how {net reach} {
    global b1_tap_cost b1_tap_wire_cap
    set resistance [b1_drive_resistance $net]
    if {$resistance * $b1_tap_wire_cap * $reach > $b1_tap_cost * $reach / 100.0} {
        return [format "%.2f kohm (%s) x %.5f pF per um x %.1f um" $resistance \
            [[[b1_driver $net] getInst] getMaster] $b1_tap_wire_cap $reach]
    }
    return [format "%.3f per 100 um x %.1f um" $b1_tap_cost $reach]
}

# Largest drive resistance in kohm of a net's driver in the loaded libraries, 0 for a port
proc b1_drive_resistance {net} {
    global b1_drive_resistances
    if {![info exists b1_drive_resistances($net)]} {
        set driver [b1_driver $net]
        set resistance 0.0
        if {$driver ne "NULL" && [string match *dbITerm* $driver]} {
            set name [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
            foreach port [get_lib_pins -quiet */$name] {
                set resistance [expr {max($resistance, [get_property $port drive_resistance])}]
            }
        }
        set b1_drive_resistances($net) $resistance
    }
    return $b1_drive_resistances($net)
}

# Latest arrival of a tap's net, of a link from a spare flop, whose Q already has its clock, or of a link
# from a spare gate whose inputs are all taps, as the latest tap plus the spare cost at its reach; none
# otherwise
proc b1_element_arrival {element reaches} {
    lassign $element key object distance spare
    if {[string match *dbNet* $object]} {
        return [b1_arrival $object]
    }
    if {[string match *_flop $object]} {
        set q [[b1_inst $object] findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            return [b1_arrival [$q getNet]]
        }
        return ""
    }
    set arrival ""
    foreach other $reaches {
        lassign $other other_key other_object other_distance other_spare
        if {$other_spare eq $object && [string match *dbNet* $other_object]} {
            set tap [expr {[b1_arrival $other_object] + [b1_reach_cost $other_distance]}]
            if {$arrival eq "" || $tap > $arrival} {
                set arrival $tap
            }
        }
    }
    return $arrival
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
    foreach key {enable0 enable1 launch clock.enable0 clock.enable1 removal0 removal1} {
        if {![dict exists $figures $key]} {
            utl::error FLW 381 "revision B1: $file has no figure for $key"
        }
    }
    return $figures
}

# Reach of every tap and link for one choice of groups, as {key net-or-spare distance spare}
# A tap that a spare buffer takes goes to that buffer.
proc b1_reaches {nets groups {plan {}}} {
    global b1_tap_inputs b1_links
    set nets [b1_plan_nets $nets $plan]
    set reaches {}
    foreach key [dict keys $b1_tap_inputs] {
        if {![dict exists $nets $key] || ![dict exists $groups [lindex [dict get $b1_tap_inputs $key] 0]]} {
            continue
        }
        set spare [b1_spare $groups {*}[dict get $b1_tap_inputs $key]]
        if {[dict exists $plan $key] && [lindex [dict get $plan $key] 0] eq "buffer"} {
            set spare [lindex [dict get $plan $key] 1]
        }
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
# paths it launches as those of bit 0, plus that difference; the new wire's own delay is left out. Its
# RESET_B is judged the same way from the recovery and removal of bits 0 and 1. A tap on a copy adds the
# copy's later arrival to the setup needs and its earlier one to the hold, and a tap through a spare
# buffer adds the buffer and puts the moved load's path among the needs.
proc b1_rows {nets groups setup hold {detail 1} {plan {}}} {
    global b1_endpoints b1_tap_inputs b1_tap_cost b1_spare_cost b1_spare_slope_far readout_needs b1_buffer_cost
    global b1_cut_taps
    set reaches [b1_reaches $nets $groups $plan]
    set rows {}
    foreach {key label elements} $b1_endpoints {
        set flop [dict get $nets $key]

        # Where the endpoint's new paths replace a cut net, each path returns from the spares to the cut pin.
        # The spare costs were measured on paths whose way in and way out were equally long, so a path in
        # at one reach and out at the cut tap's costs the mean of the two figures. It is judged against the
        # cut net's arrival: one that arrives earlier has that much more time, one that arrives later less.
        set cut ""
        foreach element $reaches {
            lassign $element element_key object distance spare
            if {$element_key in $elements && $element_key in $b1_cut_taps} {
                set cut $element
            }
        }
        set need ""
        set reach 0.0
        set farthest ""
        set credit 0.0
        foreach element $reaches {
            lassign $element element_key object distance spare
            if {$element_key ni $elements} {
                continue
            }
            set element_cost [b1_reach_cost $distance]
            set element_credit 0.0
            if {$cut ne ""} {
                set element_cost [expr {($element_cost + [b1_reach_cost [lindex $cut 2]]) / 2.0}]
                set arrival [b1_element_arrival $element $reaches]
                if {$arrival ne ""} {
                    set element_credit [expr {[b1_arrival [lindex $cut 1]] - $arrival}]
                }
            }
            set element_need [expr {$element_cost - $element_credit}]
            if {$need eq "" || $element_need > $need} {
                set need $element_need
                set reach $distance
                set farthest $element
                set credit $element_credit
                set cost $element_cost
            }
        }
        if {$need eq ""} {
            set need [b1_reach_cost 0.0]
        }
        set how ""
        if {$detail && $farthest ne ""} {
            lassign $farthest element_key object distance spare
            set from [expr {[string match *dbNet* $object] ? [$object getName] : $object}]
            set farthest "$element_key $from to $spare"
            set how [format "spare cost at %.1f um (%s) = %.3f" $reach $farthest [b1_reach_cost $reach]]
            if {$reach < 100.0} {
                set how [format "spare cost at 100 um (%s is %.1f um) = %.3f" $farthest $reach [b1_reach_cost $reach]]
            } elseif {$reach > 150.0} {
                set how [format "%.3f + 50 x %.5f + (%.1f - 150) x %.5f per um (%s) = %.3f" $b1_spare_cost \
                    [b1_reach_slope] $reach $b1_spare_slope_far $farthest [b1_reach_cost $reach]]
            } elseif {$reach > 100.0} {
                set how [format "%.3f + (%.1f - 100) x %.5f per um (%s) = %.3f" $b1_spare_cost $reach [b1_reach_slope] \
                    $farthest [b1_reach_cost $reach]]
            }
            if {$cut ne "" && $farthest ne $cut} {
                append how [format ", mean with %.3f at the cut's %.1f um = %.3f" [b1_reach_cost [lindex $cut 2]] \
                    [lindex $cut 2] $cost]
            }
            if {$credit != 0.0} {
                append how [format ", %s %.3f ns (arrival against the cut %s) = %.3f" \
                    [expr {$credit > 0.0 ? "-" : "+"}] [expr {abs($credit)}] [[lindex $cut 1] getName] $need]
            }
        }
        set extra 0.0
        foreach element_key $elements {
            if {![dict exists $plan $element_key]} {
                continue
            }
            set way [dict get $plan $element_key]
            switch [lindex $way 0] {
                copy {
                    set later [expr {max(0.0, [b1_arrival [lindex $way 1]] - [b1_arrival [lindex $way 2]])}]
                    set text [format "%s's copy %s arrives %.3f ns later" $element_key [[lindex $way 1] getName] $later]
                }
                buffer {
                    set later $b1_buffer_cost
                    set text [format "%s's spare buffer %s costs %.3f ns" $element_key [lindex $way 1] $later]
                }
                default {
                    continue
                }
            }
            if {$later >= $extra} {
                set extra $later
                set extra_text $text
            }
        }
        if {$extra > 0.0} {
            set need [expr {$need + $extra}]
            if {$detail} {
                append how [format ", + %.3f (%s) = %.3f" $extra $extra_text $need]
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

    set tap_reach [dict create]
    foreach element $reaches {
        lassign $element key net distance spare
        if {![dict exists $b1_tap_inputs $key]} {
            continue
        }
        dict set tap_reach $key $distance
        if {[dict exists $plan $key] && [lindex [dict get $plan $key] 0] eq "full"} {
            lappend rows [list "tap $key" [$net getName] full - [lindex [dict get $plan $key] 2]]
            continue
        }
        set need [format %.3f [b1_tap_need $net $distance]]
        set how [expr {$detail ? "[b1_tap_how $net $distance] to $spare" : ""}]
        lappend rows [list "tap $key" [$net getName] [b1_setup_of $setup $key $net] $need $how]
    }

    # Loads moved onto spare buffers
    dict for {key way} $plan {
        if {[lindex $way 0] ne "buffer"} {
            continue
        }
        lassign $way kind buffer moved net
        set out [b1_tap_reach $net $buffer]
        set back [b1_spare_distance $buffer [[$moved getInst] getName]]
        set need [b1_reach_cost [expr {max($out, $back)}]]
        set how [expr {$detail ? [format "spare cost at %.1f um (from %s to %s, back %.1f um)" [expr {max($out, $back)}] \
            [$net getName] $buffer $back] : ""}]
        lappend rows [list "moved $key" [b1_pin_name $moved] [b1_pin_setup $moved] [format %.3f $need] $how]
    }

    if {[dict exists $groups register]} {
        set flop [b1_spare $groups register flop]
        if {![dict exists $hold clock.$flop]} {
            utl::error FLW 381 "revision B1: the hold figures have no clock arrival for $flop"
        }
        set clock [dict get $hold clock.$flop]

        # Taps of the new flop's D and RESET_B on copies arriving earlier
        set early [dict create data 0.0 reset 0.0]
        set early_text [dict create data "" reset ""]
        set late 0.0
        set late_text ""
        dict for {key way} $plan {
            set input [dict get $b1_tap_inputs $key]
            set kind [expr {$input eq {register flop} ? "reset" : ($input eq {register mux2} ? "data" : "")}]
            if {$kind eq ""} {
                continue
            }
            if {[lindex $way 0] eq "copy"} {
                lassign $way way_kind copy original
                foreach net [list $copy $original] {
                    if {![dict exists $hold arrival.[$net getName]]} {
                        utl::error FLW 381 "revision B1: the hold figures have no arrival at [$net getName]"
                    }
                }
                set shift [expr {min(0.0, [dict get $hold arrival.[$copy getName]] - [dict get $hold arrival.[$original getName]])}]
                if {$shift < [dict get $early $kind]} {
                    dict set early $kind $shift
                    dict set early_text $kind [format ", and %s's copy %s arrives %.3f ns earlier" $key [$copy getName] [expr {-$shift}]]
                }
                if {$kind eq "reset"} {
                    set late [expr {max(0.0, [b1_arrival $copy] - [b1_arrival $original])}]
                    set late_text [format ", and the copy %s arrives %.3f ns later" [$copy getName] $late]
                }
            }
        }

        # Recovery and removal of the new flop, from bits 0 and 1
        if {[dict exists $tap_reach reset]} {
            set reach [dict get $tap_reach reset]
            set reset_net [lindex [dict get [b1_plan_nets $nets $plan] reset] 0]
            set need [b1_tap_need $reset_net $reach]
            set how [b1_tap_how $reset_net $reach]
            if {[dict exists $plan reset] && [lindex [dict get $plan reset] 0] eq "buffer"} {
                set need [b1_reach_cost $reach]
                set how [format "spare cost at %.1f um through %s" $reach [lindex [dict get $plan reset] 1]]
            }
            set bit [dict get $setup recovery.bit]
            set how [expr {$detail ? [format "IRQ_ENABLE bit %d RESET_B has %s ns%s; %s" $bit [dict get $setup recovery] \
                $late_text $how] : ""}]
            lappend rows [list "recovery of new flop" $flop/RESET_B [b1_shift [dict get $setup recovery] [expr {-$late}]] \
                [format %.3f $need] $how]
        }

        set worst {}
        foreach bit {0 1} {
            set later [expr {$clock - [dict get $hold clock.enable$bit]}]
            set slack [b1_shift [dict get $hold enable$bit] [expr {[dict get $early data] - $later}]]
            if {![llength $worst] || [b1_below $slack [lindex $worst 0]]} {
                set worst [list $slack $bit $later]
            }
        }
        lassign $worst slack bit later
        set how [expr {$detail ? [format "IRQ_ENABLE bit %d D holds %s ns, and the clock of %s is %+.3f ns from bit %d's%s" \
            $bit [dict get $hold enable$bit] $flop $later $bit [dict get $early_text data]] : ""}]
        lappend rows [list "hold IRQ_ENABLE.sat D" $flop/D $slack 0.000 $how]
        set later [expr {$clock - [dict get $hold clock.enable0]}]
        set how [expr {$detail ? [format "bit 0's paths to read_data\[0\] and irq_request hold %s ns, and the new\
flop launches %+.3f ns from bit 0" [dict get $hold launch] $later] : ""}]
        lappend rows [list "hold from the new flop" $flop/Q [b1_shift [dict get $hold launch] $later] 0.000 $how]

        if {[dict exists $tap_reach reset]} {
            set worst {}
            foreach bit {0 1} {
                set later [expr {$clock - [dict get $hold clock.enable$bit]}]
                set slack [b1_shift [dict get $hold removal$bit] [expr {[dict get $early reset] - $later}]]
                if {![llength $worst] || [b1_below $slack [lindex $worst 0]]} {
                    set worst [list $slack $bit $later]
                }
            }
            lassign $worst slack bit later
            set how [expr {$detail ? [format "IRQ_ENABLE bit %d RESET_B has %s ns of removal, and the clock of %s is %+.3f ns\
from bit %d's%s" $bit [dict get $hold removal$bit] $flop $later $bit [dict get $early_text reset]] : ""}]
            lappend rows [list "removal of new flop" $flop/RESET_B $slack 0.000 $how]
        }
    }
    return $rows
}

# A slack moved by a time, and the order of two slacks, where a missing path or a tap that cannot be made is
# the worst
proc b1_timed {slack} {
    return [string is double -strict $slack]
}

proc b1_shift {slack time} {
    if {![b1_timed $slack]} {
        return $slack
    }
    return [format %.3f [expr {$slack + $time}]]
}

proc b1_below {slack other} {
    return [expr {![b1_timed $slack] || ([b1_timed $other] && $slack < $other)}]
}

# Faults of a set of rows, as text
proc b1_faults {rows} {
    set faults {}
    foreach row $rows {
        lassign $row label name slack need how
        if {$slack eq "none"} {
            lappend faults "$label has no timed path"
        } elseif {$slack eq "full"} {
            lappend faults "$label: $how"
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
        set margin $slack
        if {[b1_timed $slack]} {
            set margin [b1_shift $slack [expr {-$need}]]
        }
        set met [expr {[b1_timed $slack] && $slack >= $need ? "yes" : "no"}]
        lappend lines [format "  %-22s %-40s %7s %7s %7s  %-3s  %s" $label $name $slack $need $margin $met $how]
    }
    return $lines
}

# Taps at the fanout limit
# A tap must not take its net over the specification's fanout limit, and the change adds no cell. Such a
# tap goes on the copy of the net nearest the spare that has room and keeps the tap's cost, a copy being a
# net of the same buffer tree from the same source and polarity. The read-out then judges the copy's own
# setup and hold, or recovery and removal on the reset. Where no copy will do, the net's load nearest a free
# size-2 spare buffer of the spare's group moves onto that buffer, whose input joins the net in its place,
# so the net stays at the limit and the buffer drives the moved load and the tap. The net then loses a pin
# and is routed again whole, so it must lie on the change's layers.

# New loads that the change puts on each net, by name
proc b1_new_loads {nets revision} {
    global b1_tap_inputs b1_cut_taps
    set parts [b1_revision_parts $revision]
    set counts [dict create]
    dict for {key input} $b1_tap_inputs {
        if {$key in $b1_cut_taps || [lindex $input 0] ni $parts || ![dict exists $nets $key]} {
            continue
        }
        foreach net [dict get $nets $key] {
            dict incr counts [$net getName]
        }
    }
    return $counts
}

# Tapped nets that the change would take over the limit, as {key net loads new} each
proc b1_full_taps {nets revision} {
    global b1_tap_inputs b1_fanout_limit
    set counts [b1_new_loads $nets $revision]
    set full {}
    foreach key [dict keys $b1_tap_inputs] {
        if {![dict exists $nets $key]} {
            continue
        }
        foreach net [dict get $nets $key] {
            if {![dict exists $counts [$net getName]]} {
                continue
            }
            set loads [llength [b1_loads $net]]
            set new [dict get $counts [$net getName]]
            if {$loads + $new > $b1_fanout_limit} {
                lappend full [list $key $net $loads $new]
            }
        }
    }
    return $full
}

# Layers of a net's wiring
proc b1_wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$code == $odb::dbWireDecoder_VIA} {
            lappend layers [[[$decoder getVia] getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Why a net cannot lose a load to a spare buffer, or nothing
proc b1_unmovable {net} {
    global b1_layers
    if {[$net isDoNotTouch]} {
        return "[$net getName] is dont_touch"
    }
    foreach layer [b1_wire_layers $net] {
        if {$layer ni $b1_layers} {
            return "[$net getName] is wired on $layer, and a net that loses a load is routed again whole on\
[lindex $b1_layers 0] to [lindex $b1_layers end]"
        }
    }
    return ""
}

# The load of a net nearest a spare: no antenna diode and nothing dont_touch
proc b1_nearest_load {net spare} {
    set best ""
    set reach 0.0
    foreach load [b1_loads $net] {
        set inst [$load getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        set distance [b1_spare_distance $spare [$inst getName]]
        if {$best eq "" || $distance < $reach} {
            set best $load
            set reach $distance
        }
    }
    return $best
}

# Pins of a spare that held wiring covers: a Metal1 or Metal2 piece or a via down to them, of a clock net or a
# net wired above the change's layers, over the pin. The route moves neither, so such a pin may not be
# reached (release 1.2's OAI gate, and a spare buffer of the same group). The test is coarse, and finds some
# pins covered that the router still reaches, so only the spare buffers are chosen by it.
proc b1_covered_pins {inst} {
    global b1_wire_boxes b1_layers
    set block [ord::get_db_block]
    # A net's wiring is searched where the box of its pins, widened by 20 um for detours, meets the pin
    if {![info exists b1_wire_boxes]} {
        set b1_wire_boxes {}
        set margin [expr {20 * [$block getDbUnitsPerMicron]}]
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                set box [$net getTermBBox]
                lappend b1_wire_boxes [list $net [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
    set covered {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        foreach entry $b1_wire_boxes {
            lassign $entry net x1 y1 x2 y2
            if {![b1_overlap $pin_box [list $x1 $y1 $x2 $y2]] || $net eq [$iterm getNet]} {
                continue
            }
            set above [expr {[$net getSigType] eq "CLOCK"}]
            foreach layer [b1_wire_layers $net] {
                if {$layer ni $b1_layers} {
                    set above 1
                }
            }
            if {!$above} {
                continue
            }
            foreach box [b1_low_wire_boxes $net] {
                if {[b1_overlap $pin_box $box]} {
                    lappend covered "[[$iterm getMTerm] getName] under [$net getName]"
                    break
                }
            }
        }
    }
    return $covered
}

proc b1_overlap {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

# Metal1 and Metal2 pieces of a net's wiring, and its vias down to them, as boxes
proc b1_low_wire_boxes {net} {
    set low {Metal1 Metal2}
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {[llength $last] && [$layer getName] in $low} {
                set half [expr {[$layer getWidth] / 2}]
                lassign $last x1 y1
                lassign $point x2 y2
                lappend boxes [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
            }
            set last $point
        } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [$via getBottomLayer]
            if {[llength $last] && [$bottom getName] in $low} {
                set box [$via getBBox]
                lassign $last x y
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                    [expr {$y + [$box yMax]}]]
            }
            set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        }
    }
    return $boxes
}

proc b1_spare_free {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && ![llength [b1_spare_fault $inst]]}]
}

# The way of one tap at the limit for one choice of groups: {copy COPY NET}, {buffer SPARE PIN NET} or
# {full NET REASON}. Spares in taken are in use already.
proc b1_full_way {key net loads new groups setup taken} {
    global b1_tap_inputs b1_tap_cost b1_fanout_limit b1_load_buffers
    lassign [dict get $b1_tap_inputs $key] part function
    set spare [b1_spare $groups $part $function]

    lassign [b1_copies $net] source copies
    set room {}
    foreach copy $copies {
        if {[llength [b1_loads $copy]] + $new <= $b1_fanout_limit} {
            lappend room [list [b1_tap_reach $copy $spare] $copy]
        }
    }
    foreach entry [lsort -real -index 0 $room] {
        lassign $entry reach copy
        set slack [b1_setup_of $setup $key $copy]
        if {[b1_timed $slack] && $slack >= [b1_tap_need $copy $reach]} {
            return [list copy $copy $net]
        }
    }

    set group [dict get $groups $part]
    set buffer ""
    set blocked {}
    foreach function $b1_load_buffers {
        if {"${group}_$function" ni $taken && [b1_spare_free ${group}_$function]} {
            set covered [b1_covered_pins [b1_inst ${group}_$function]]
            if {![llength $covered]} {
                set buffer ${group}_$function
                break
            }
            lappend blocked "$function [join $covered {, }]"
        }
    }
    set reason [format "%s has %d loads and takes %d more, over the fanout limit of %d" [$net getName] $loads $new \
        $b1_fanout_limit]
    if {[llength $copies]} {
        append reason [format "; none of its %d copies in the buffer tree from %s has room and keeps the tap's cost\
(%d have room)" [llength $copies] $source [llength $room]]
    } else {
        append reason "; it has no copy in a buffer tree"
    }
    if {$buffer eq "" && [llength $blocked]} {
        return [list full $net "$reason, and held wiring covers a pin of each free size-2 buffer of $group\
([join $blocked {; }])"]
    }
    if {$buffer eq ""} {
        return [list full $net "$reason, and $group has no free size-2 buffer ([join $b1_load_buffers {, }])"]
    }
    set unmovable [b1_unmovable $net]
    if {$unmovable ne ""} {
        return [list full $net "$reason, and $unmovable"]
    }
    set moved [b1_nearest_load $net $buffer]
    if {$moved eq ""} {
        return [list full $net "$reason, and no load of it can move onto $buffer"]
    }
    return [list buffer $buffer $moved $net]
}

# Ways of every tap at the limit for one choice of groups, as a dict by key
proc b1_plan {full groups setup} {
    global b1_parts b1_tap_inputs b1_plan_cache
    set taken {}
    dict for {part group} $groups {
        foreach function [dict get $b1_parts $part] {
            lappend taken ${group}_$function
        }
    }
    set plan [dict create]
    foreach entry $full {
        lassign $entry key net loads new
        set group [dict get $groups [lindex [dict get $b1_tap_inputs $key] 0]]
        set cache [list $key $net $group [lsearch -all -inline -glob $taken ${group}_buf*]]
        if {![info exists b1_plan_cache($cache)]} {
            set b1_plan_cache($cache) [b1_full_way $key $net $loads $new $groups $setup $taken]
        }
        set way $b1_plan_cache($cache)
        if {[lindex $way 0] eq "buffer"} {
            lappend taken [lindex $way 1]
        }
        dict set plan $key $way
    }
    return $plan
}

# Nets of the change with each tap on a copy moved there
proc b1_plan_nets {nets plan} {
    dict for {key way} $plan {
        if {[lindex $way 0] eq "copy"} {
            lassign $way kind copy original
            dict set nets $key [lmap net [dict get $nets $key] {expr {$net eq $original ? $copy : $net}}]
        }
    }
    return $nets
}

# A plan as names, as b1_groups.tcl keeps it
proc b1_plan_names {plan} {
    set names {}
    dict for {key way} $plan {
        switch [lindex $way 0] {
            copy {
                lappend names $key [list copy [[lindex $way 1] getName] [[lindex $way 2] getName]]
            }
            buffer {
                lassign $way kind buffer moved net
                lappend names $key [list buffer $buffer [list [[$moved getInst] getName] [[$moved getMTerm] getName]] \
                    [$net getName]]
            }
        }
    }
    return $names
}

# The plan that b1_choose wrote, checked against the database: every tap at the limit has a way, each copy
# is a copy with room, each buffer is a free spare of its part's group and each moved load is on its net
proc b1_read_plan {nets revision groups} {
    global b1_full_plan b1_tap_inputs b1_fanout_limit
    set block [ord::get_db_block]
    set plan [dict create]
    set full [b1_full_taps $nets $revision]
    foreach entry $full {
        lassign $entry key net loads new
        if {![dict exists $b1_full_plan $key]} {
            utl::error FLW 375 "revision B1: the $key tap takes [$net getName] from $loads loads over the fanout limit of\
$b1_fanout_limit, and the choice of spare groups gives no way around it"
        }
        lassign [dict get $b1_full_plan $key] kind spare moved original
        if {$kind eq "copy"} {
            set original $moved
        }
        if {$original ne [$net getName]} {
            utl::error FLW 376 "revision B1: the choice takes the $key tap off $original, but the tap is on [$net getName]"
        }
        switch $kind {
            copy {
                set copy [$block findNet $spare]
                if {$copy eq "NULL" || $copy ni [lindex [b1_copies $net] 1]} {
                    utl::error FLW 376 "revision B1: $spare is no copy of [$net getName] in its buffer tree"
                }
                if {[llength [b1_loads $copy]] + $new > $b1_fanout_limit} {
                    utl::error FLW 376 "revision B1: the copy $spare of [$net getName] has no room for $new more loads"
                }
                dict set plan $key [list copy $copy $net]
            }
            buffer {
                set group [dict get $groups [lindex [dict get $b1_tap_inputs $key] 0]]
                if {![string match ${group}_buf* $spare] || ![b1_spare_free $spare]} {
                    utl::error FLW 376 "revision B1: $spare is no free spare buffer of $group"
                }
                set covered [b1_covered_pins [b1_inst $spare]]
                if {[llength $covered]} {
                    utl::error FLW 376 "revision B1: held wiring covers a pin of $spare: [join $covered {, }]"
                }
                set pin [b1_pin [b1_inst [lindex $moved 0]] [lindex $moved 1]]
                if {[$pin getNet] ne $net} {
                    utl::error FLW 376 "revision B1: [b1_pin_name $pin] is not on [$net getName]"
                }
                set unmovable [b1_unmovable $net]
                if {$unmovable ne ""} {
                    utl::error FLW 376 "revision B1: [b1_pin_name $pin] cannot move onto $spare: $unmovable"
                }
                dict set plan $key [list buffer $spare $pin $net]
            }
            default {
                utl::error FLW 376 "revision B1: the choice gives the $key tap an unknown way $kind"
            }
        }
    }
    foreach key [dict keys $b1_full_plan] {
        if {![dict exists $plan $key]} {
            utl::error FLW 376 "revision B1: the choice gives a way for the $key tap, whose net is not at the limit"
        }
    }
    return $plan
}

# Report lines of the taps at the limit
proc b1_plan_lines {full plan} {
    global b1_fanout_limit
    if {![llength $full]} {
        return [list "Taps at the fanout limit of $b1_fanout_limit: none"]
    }
    set lines [list "Taps at the fanout limit of $b1_fanout_limit"]
    foreach entry $full {
        lassign $entry key net loads new
        set way [dict get $plan $key]
        set head [format "  %-10s %s has %d loads and takes %d more" $key [$net getName] $loads $new]
        switch [lindex $way 0] {
            copy {
                set copy [lindex $way 1]
                lappend lines "$head: the tap goes on its copy [$copy getName] ([llength [b1_loads $copy]] loads), driven\
by [b1_pin_name [b1_driver $copy]] in the buffer tree from [lindex [b1_copies $net] 0]"
            }
            buffer {
                lassign $way kind buffer moved
                lappend lines "$head: [b1_pin_name $moved] moves onto $buffer, whose input takes its place on\
[$net getName] and whose output drives it and the tap"
            }
            full {
                lappend lines "$head: no way, [lindex $way 2]"
            }
        }
    }
    return $lines
}
