# Mooring-QP revision B1: the nets, pins and spares of the change, found by function in the database
# A tap that nothing or more than one candidate matches stops the run, because a change connected to the
# wrong net would still route and time.

proc b1_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 300 "revision B1: no instance $name"
    }
    return $inst
}

proc b1_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 301 "revision B1: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc b1_pin_net {inst pin} {
    set net [[b1_pin $inst $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 302 "revision B1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# The single flop whose name is the register's name followed by synthesis's suffix
proc b1_register {name} {
    global b1_flops
    if {![info exists b1_flops]} {
        set b1_flops [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isSequential]} {
                dict lappend b1_flops [lindex [split [$inst getName] \$] 0] $inst
            }
        }
    }
    set found {}
    if {[dict exists $b1_flops $name]} {
        set found [dict get $b1_flops $name]
    }
    if {[llength $found] != 1} {
        utl::error FLW 303 "revision B1: expected one flop for $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc b1_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 304 "revision B1: net [$net getName] has no driver"
}

proc b1_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc b1_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Cell functions
# An output's Liberty function becomes a lambda over its input pins. Flops, clock gates, macros, tristate
# outputs and functions of internal state get none, so their outputs are sources of the simulation.
proc b1_function {master pin} {
    global b1_functions
    set key [$master getName]/$pin
    if {[info exists b1_functions($key)]} {
        return $b1_functions($key)
    }
    set b1_functions($key) {}
    set cell [sta::find_liberty_cell [$master getName]]
    if {[$master isSequential] || $cell eq "NULL"} {
        return {}
    }
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL" || [$port function] eq "" || [$port tristate_enable] ne ""} {
        return {}
    }
    set text [$port function]
    # A space between two operands would be an AND in Liberty, which the translation below does not read
    if {[regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $text]} {
        utl::error FLW 360 "revision B1: cannot read the function of [$master getName]/$pin: $text"
    }
    set inputs {}
    set body ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $text] {
        switch -- $token {
            ! { append body ~ }
            * - & { append body & }
            + - | { append body | }
            ^ - ( - ) { append body $token }
            0 { append body 0 }
            1 { append body -1 }
            default {
                if {![regexp {^[A-Za-z_]} $token]} {
                    utl::error FLW 360 "revision B1: cannot read the function of [$master getName]/$pin: $text"
                }
                set mterm [$master findMTerm $token]
                if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
                    return {}
                }
                if {$token ni $inputs} {
                    lappend inputs $token
                }
                append body "\$$token"
            }
        }
    }
    set b1_functions($key) [list $inputs [list [concat $inputs mask] "expr {($body) & \$mask}"]]
    return $b1_functions($key)
}

# The cell output that drives a net, its function and its input pins and nets, or nothing for a source
proc b1_gate {net} {
    global b1_gates
    if {[info exists b1_gates($net)]} {
        return $b1_gates($net)
    }
    set gate {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set function [b1_function [$inst getMaster] [[$iterm getMTerm] getName]]
            if {[llength $function]} {
                lassign $function inputs lambda
                set pins [lmap pin $inputs {$inst findITerm $pin}]
                set gate [list $inst $inputs $lambda $pins [lmap pin $pins {$pin getNet}]]
            }
            break
        }
    }
    set b1_gates($net) $gate
    return $gate
}

# Simulation
# The combinational netlist is simulated from its cells' Liberty functions, one bit of a vector per case, so
# that each net's vector can be matched against the function that the RTL gives it in terms of named
# registers. Every source gets its own random vector, seeded by its name so that a run gives the same
# vectors in any order. Ports held by case analysis in functional mode take their held value.
proc b1_random {name} {
    global b1_vectors b1_mask
    expr {srand([zlib crc32 $name] & 0x7fffffff)}
    # Hex text of this length parses in quadratic time, so it is read in pieces of 1,024 bits and joined
    set pieces {}
    for {set start 0} {$start < $b1_vectors} {incr start 1024} {
        set digits {}
        for {set bit 0} {$bit < 1024} {incr bit 32} {
            lappend digits [format %08x [expr {int(rand() * 65536) << 16 | int(rand() * 65536)}]]
        }
        lappend pieces [expr {"0x[join $digits ""]" + 0}]
    }
    set width 1024
    while {[llength $pieces] > 1} {
        set joined {}
        for {set index 0} {$index + 1 < [llength $pieces]} {incr index 2} {
            lappend joined [expr {([lindex $pieces $index+1] << $width) | [lindex $pieces $index]}]
        }
        if {[llength $pieces] % 2} {
            lappend joined [lindex $pieces end]
        }
        set pieces $joined
        set width [expr {2 * $width}]
    }
    return [expr {[lindex $pieces 0] & $b1_mask}]
}

proc b1_source {object} {
    global b1_sources b1_mask b1_held_ports
    if {[info exists b1_sources($object)]} {
        return $b1_sources($object)
    }
    if {[string match *dbITerm* $object]} {
        set b1_sources($object) [b1_random [b1_pin_name $object]]
        return $b1_sources($object)
    }
    set b1_sources($object) [b1_random [$object getName]]
    foreach bterm [$object getBTerms] {
        if {[dict exists $b1_held_ports [$bterm getName]]} {
            set b1_sources($object) [expr {[dict get $b1_held_ports [$bterm getName]] ? $b1_mask : 0}]
        }
    }
    return $b1_sources($object)
}

# A net's vector under the current forces, which hold a net or the input of one pin at a given vector.
# Vectors without forces are kept for the whole search. With forces, a gate none of whose inputs changed
# takes its vector from those, so that only the forced nets' fan-out is simulated again.
proc b1_value {net} {
    global b1_forces b1_mask b1_context b1_plain b1_changed
    upvar #0 $b1_context cache
    if {[info exists cache($net)]} {
        return $cache($net)
    }
    set forced [expr {$b1_context eq "b1_forced"}]
    if {[dict exists $b1_forces $net]} {
        set b1_changed($net) 1
        set cache($net) [dict get $b1_forces $net]
        return $cache($net)
    }
    set gate [b1_gate $net]
    if {![llength $gate]} {
        set b1_changed($net) 0
        set cache($net) [b1_source $net]
        return $cache($net)
    }
    lassign $gate inst inputs function pins nets
    set arguments {}
    set changed 0
    foreach pin $pins input $nets {
        if {[dict exists $b1_forces $pin]} {
            lappend arguments [dict get $b1_forces $pin]
            set changed 1
        } elseif {$input eq "NULL"} {
            lappend arguments [b1_source $pin]
        } else {
            lappend arguments [b1_value $input]
            if {$forced && $b1_changed($input)} {
                set changed 1
            }
        }
    }
    if {$forced && !$changed && [info exists b1_plain($net)]} {
        set b1_changed($net) 0
        set cache($net) $b1_plain($net)
        return $cache($net)
    }
    set value [apply $function {*}$arguments $b1_mask]
    if {$forced && !$changed} {
        set b1_plain($net) $value
    }
    set b1_changed($net) [expr {$forced && $changed && (![info exists b1_plain($net)] || $value != $b1_plain($net))}]
    set cache($net) $value
    return $value
}

# A net's vector with forces given as a dict of net or pin and vector
proc b1_eval {net {forces {}}} {
    global b1_forces b1_context b1_forced b1_changed
    if {![b1_same_forces $forces $b1_forces]} {
        set b1_forces $forces
        array unset b1_forced
        array unset b1_changed
        set b1_context [expr {[dict size $forces] ? "b1_forced" : "b1_plain"}]
    }
    return [b1_value $net]
}

# Vectors are compared as numbers, because their text is slow to make
proc b1_same_forces {forces other} {
    if {[dict size $forces] != [dict size $other]} {
        return 0
    }
    dict for {key value} $forces {
        if {![dict exists $other $key] || [dict get $other $key] != $value} {
            return 0
        }
    }
    return 1
}

proc b1_count {vector} {
    return [string length [string map {0 ""} [format %llb $vector]]]
}

# Combinational nets in a net's fan-in, the net included, and the sources they start from
proc b1_cone {net} {
    set nets [dict create]
    set sources [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $nets $net] || [dict exists $sources $net]} {
            continue
        }
        set gate [b1_gate $net]
        if {![llength $gate]} {
            dict set sources $net 1
            continue
        }
        dict set nets $net 1
        foreach input [lindex $gate 4] {
            if {$input ne "NULL"} {
                lappend stack $input
            }
        }
    }
    return [list [dict keys $nets] [dict keys $sources]]
}

# Load pins of the gates inside a cone
proc b1_cone_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach pin [lindex [b1_gate $net] 3] input [lindex [b1_gate $net] 4] {
            if {$input ne "NULL"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Names of nets, pins and products of nets
proc b1_names {objects} {
    set names {}
    foreach object $objects {
        set parts {}
        foreach part $object {
            lappend parts [expr {[string match *dbITerm* $part] ? [b1_pin_name $part] : [$part getName]}]
        }
        lappend names [join $parts " & "]
    }
    return [lsort $names]
}

# One match, or a stop that names what matched: the tap's description, the matches, the matches with the
# other polarity, which the change's gates do not take
proc b1_one {what matches inverted number} {
    if {[llength $matches] == 1} {
        return [lindex $matches 0]
    }
    if {![llength $matches] && [llength $inverted]} {
        set names [join [b1_names $inverted] {, }]
        utl::error FLW 371 "revision B1: $what is found only inverted, at $names, which the change's gates do not take"
    }
    if {![llength $matches]} {
        utl::error FLW $number "revision B1: nothing in the netlist is $what"
    }
    utl::error FLW $number "revision B1: [llength $matches] candidates are $what: [join [b1_names $matches] {, }]"
}

# Pairs of nets where each half has copies: every pair of a copy of the first with a copy of the second
# matches, and the pair of the last copies is kept.
proc b1_last_copy_pairs {pairs} {
    if {[llength $pairs] < 2} {
        return $pairs
    }
    set firsts {}
    set seconds {}
    foreach pair $pairs {
        lassign $pair first second
        if {$first ni $firsts} {
            lappend firsts $first
        }
        if {$second ni $seconds} {
            lappend seconds $second
        }
    }
    if {[llength $firsts] * [llength $seconds] != [llength $pairs]} {
        return $pairs
    }
    set first [b1_last_copy $firsts]
    set second [b1_last_copy $seconds]
    if {[llength $first] != 1 || [llength $second] != 1} {
        return $pairs
    }
    return [list [list [lindex $first 0] [lindex $second 0]]]
}

# Copies through buffers carry the same vector. Of a set of nets with one vector, keep the one that no other
# one drives through buffers alone, which is the copy nearest the logic that reads it.
proc b1_last_copy {nets} {
    if {[llength $nets] < 2} {
        return $nets
    }
    set first [b1_eval [lindex $nets 0]]
    foreach net $nets {
        if {[b1_eval $net] != $first} {
            return $nets
        }
    }
    set last {}
    foreach net $nets {
        set drives 0
        foreach load [b1_loads $net] {
            set output [lindex [b1_gate_outputs [$load getInst]] 0]
            if {$output in $nets && $output ne $net} {
                set drives 1
            }
        }
        if {!$drives} {
            lappend last $net
        }
    }
    return $last
}

proc b1_gate_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc b1_enough {vector what} {
    global b1_min_hits
    set hits [b1_count $vector]
    if {$hits < $b1_min_hits} {
        utl::error FLW 361 "revision B1: $what is 1 in $hits vectors, fewer than $b1_min_hits"
    }
}

# A register's bits equal to a value
proc b1_address_is {register width value} {
    global b1_mask
    set match $b1_mask
    for {set bit 0} {$bit < $width} {incr bit} {
        set q [b1_eval [b1_pin_net [b1_register "$register\\\[$bit\\\]"] Q]]
        set match [expr {$match & (($value >> $bit) & 1 ? $q : ~$q)}]
    }
    return [expr {$match & $b1_mask}]
}

# Nets and pins of the change
# Returns a dict. Each tap is a net that gains a load; each cut is a pin that leaves its net for a spare's
# output. On revision A, which has no saturation flag, the flag and its read net are left out, so that the
# same paths can be read on a base before revision B is made. address2 is the read select, a list of the
# nets whose AND it is, at most select_nets of them; the change's read gate takes one.
proc b1_find {{revision B} {select_nets 1}} {
    global b1_vectors b1_mask b1_forces b1_context
    set b1_mask [expr {(1 << $b1_vectors) - 1}]
    set b1_forces {}
    set b1_context b1_plain
    foreach cache {b1_plain b1_forced b1_sources b1_gates b1_changed b1_flops b1_copy_cache} {
        unset -nocomplain ::$cache
    }
    set ones $b1_mask

    set enable0 [b1_register {u_regs.irq_enable\[0\]}]
    set enable1 [b1_register {u_regs.irq_enable\[1\]}]
    set done [b1_register u_regs.done]
    set frame_error [b1_register u_regs.frame_error_flag]
    set solving [b1_register u_regs.solving]
    set sending [b1_register u_regs.sending]
    set warm [b1_register u_regs.ctrl_warm]
    set request [b1_register irq_request]
    set read_data [b1_register {read_data\[2\]}]
    set enable0_q [b1_pin_net $enable0 Q]
    set enable1_q [b1_pin_net $enable1 Q]
    set done_q [b1_pin_net $done Q]
    set frame_error_q [b1_pin_net $frame_error Q]
    set solving_q [b1_pin_net $solving Q]
    set sending_q [b1_pin_net $sending Q]
    set warm_q [b1_pin_net $warm Q]
    set write_data_q [b1_pin_net [b1_register {u_axil_if.write_data\[2\]}] Q]

    # Write select
    # IRQ_ENABLE bits 0 and 1 load their write data bits under one select, a taken write of 0x08 with
    # strobe 0, and hold otherwise. The tap is the net in bit 0's cone that is 1 exactly when they hold.
    set strobe [b1_eval [b1_pin_net [b1_register {u_axil_if.write_strobe\[0\]}] Q]]
    set write_match [expr {[b1_address_is u_axil_if.write_address 6 2] & $strobe}]
    foreach bit {0 1} enable [list $enable0 $enable1] {
        set d [b1_pin_net $enable D]
        set q [b1_pin_net $enable Q]
        set data [b1_pin_net [b1_register "u_axil_if.write_data\\\[$bit\\\]"] Q]
        set bit_load [b1_eval $d [dict create $q 0 $data $ones]]
        set expected [expr {($bit_load & [b1_eval $data]) | (~$bit_load & [b1_eval $q] & $ones)}]
        if {[b1_eval $d] != $expected || ($bit && $bit_load != $load)} {
            utl::error FLW 362 "revision B1: IRQ_ENABLE bit $bit does not load write data bit $bit under the select of bit 0"
        }
        if {($bit_load & ~$write_match) != 0} {
            utl::error FLW 362 "revision B1: IRQ_ENABLE bit $bit loads outside a write of 0x08 with strobe 0"
        }
        if {!$bit} {
            set load $bit_load
            set write0_d $d
        }
    }
    b1_enough $load "the IRQ_ENABLE write select"
    set hold [expr {~$load & $ones}]
    set matches {}
    set inverted {}
    foreach net [lindex [b1_cone $write0_d] 0] {
        set value [b1_eval $net]
        if {$value == $hold} {
            lappend matches $net
        } elseif {$value == $load} {
            lappend inverted $net
        }
    }
    set select [b1_one "the IRQ_ENABLE write select (hold)" [b1_last_copy $matches] [b1_last_copy $inverted] 363]

    # Read select
    # Read data bit i follows IRQ_ENABLE bit i exactly where the read select is high (a taken read of 0x08
    # out of reset), the same function for both bits. A candidate is a net in bit 0's cone that is high
    # wherever the select is, with either polarity, and held low cuts IRQ_ENABLE bit 0 off read data bit 0.
    # Bit 1 may read the select through a copy of its own.
    set read_match [b1_address_is read_address 6 2]
    foreach bit {0 1} enable_q [list $enable0_q $enable1_q] {
        set d [b1_pin_net [b1_register "read_data\\\[$bit\\\]"] D]
        set follows [expr {[b1_eval $d [dict create $enable_q $ones]] ^ [b1_eval $d [dict create $enable_q 0]]}]
        if {(([b1_eval $d] ^ [b1_eval $enable_q]) & $follows) != 0 || ($bit && $follows != $read_select)} {
            utl::error FLW 364 "revision B1: read data bit $bit does not read IRQ_ENABLE bit $bit under the select of bit 0"
        }
        if {($follows & ~$read_match) != 0} {
            utl::error FLW 364 "revision B1: read data bit $bit reads IRQ_ENABLE bit $bit outside address 0x08"
        }
        if {!$bit} {
            set read_select $follows
            set read0_d $d
        }
    }
    b1_enough $read_select "the IRQ_ENABLE read select"
    set factors {}
    foreach net [lindex [b1_cone $read0_d] 0] {
        set value [b1_eval $net]
        if {($value & $read_select) == $read_select} {
            set level 0
        } elseif {(~$value & $read_select) == $read_select} {
            set level $ones
            set value [expr {~$value & $ones}]
        } else {
            continue
        }
        set read_high [b1_eval $read0_d [dict create $net $level $enable0_q $ones]]
        if {$read_high == [b1_eval $read0_d [dict create $net $level $enable0_q 0]]} {
            lappend factors [list $net [expr {$level == 0}] $value]
        }
    }

    # Read-back point
    # The new read term goes in where a pin's input, held at 0 by the term, sets read data bit 2's next
    # state wherever the read select is high and changes nothing elsewhere. Of those pins, the tap is the one
    # whose net reads CTRL.warm with the smallest fan-in, the read term nearest CTRL.warm.
    set read_d [b1_pin_net $read_data D]
    set read_value [b1_eval $read_d]
    set read_set [expr {$read_value | $read_select}]
    lassign [b1_cone $read_d] read_cone
    set after_warm [b1_fanout $warm_q [llength $read_cone]]
    set matches {}
    set inverted {}
    foreach pin [b1_cone_pins $read_cone] {
        set net [$pin getNet]
        if {$net ni $after_warm || [b1_eval $net [dict create $warm_q $ones]] == [b1_eval $net [dict create $warm_q 0]]} {
            continue
        }
        set value [b1_eval $net]
        if {[b1_eval $read_d [dict create $pin [expr {$value & ~$read_select & $ones}]]] == $read_set} {
            lappend matches $pin
        } elseif {[b1_eval $read_d [dict create $pin [expr {$value | $read_select}]]] == $read_set} {
            lappend inverted $pin
        }
    }
    set warm_pin [b1_one "a read-back point of CTRL.warm in read data bit 2" [b1_smallest [b1_cuttable $matches]] \
        [b1_smallest [b1_cuttable $inverted]] 368]
    set warm_term [$warm_pin getNet]

    # The read select, judged by the change itself: the new bit ANDed with it at the read-back point must
    # add exactly that bit to read data bit 2 under the read select. Where no single net is the select,
    # synthesis has split the decode over the inputs of the read gates, and the select is the AND of two.
    set enable_new [b1_random "IRQ_ENABLE bit 2"]
    set read_new [expr {$read_value | ($read_select & $enable_new)}]
    set warm_value [b1_eval $warm_term]
    set matches {}
    set inverted {}
    foreach size {1 2} {
        foreach product [b1_subsets [b1_range [llength $factors]] $size] {
            set term $enable_new
            set high 1
            set nets {}
            foreach index $product {
                lassign [lindex $factors $index] net factor_high factor
                set term [expr {$term & $factor}]
                set high [expr {$high && $factor_high}]
                lappend nets $net
            }
            if {[b1_eval $read_d [dict create $warm_pin [expr {$warm_value & ~$term & $ones}]]] == $read_new} {
                if {$high} {
                    lappend matches $nets
                } else {
                    lappend inverted $nets
                }
            }
        }
        if {[llength $matches] || [llength $inverted]} {
            break
        }
    }
    if {$size == 1} {
        set matches [b1_last_copy $matches]
        set inverted [b1_last_copy $inverted]
    } else {
        set matches [b1_last_copy_pairs $matches]
        set inverted [b1_last_copy_pairs $inverted]
    }
    set address2 [b1_one "the IRQ_ENABLE read select" $matches $inverted 365]
    if {[llength $address2] > $select_nets} {
        set names [lindex [b1_names [list $address2]] 0]
        utl::error FLW 373 "revision B1: the IRQ_ENABLE read select is $names, and the change's read gate takes one net"
    }
    if {[llength $address2] == 2} {
        b1_select_pair
    }

    # Interrupt term
    # irq_request's next state is (done & IRQ_ENABLE.done) | (frame error & IRQ_ENABLE.frame) out of reset.
    # The tap is the pin that takes the frame error term, low when active, where a 0 sets the request.
    set request_d [b1_pin_net $request D]
    set request_value [b1_eval $request_d]
    set request_set [b1_eval $request_d [dict create $done_q $ones $enable0_q $ones]]
    set done_term [expr {[b1_eval $done_q] & [b1_eval $enable0_q]}]
    set frame_term [expr {[b1_eval $frame_error_q] & [b1_eval $enable1_q]}]
    if {$request_value != ($request_set & ($done_term | $frame_term))} {
        utl::error FLW 366 "revision B1: irq_request's next state is not IRQ_ENABLE's done and frame error terms"
    }
    b1_enough $request_set "irq_request's next state out of reset"
    set frame_low [expr {~$frame_term & $ones}]
    set matches {}
    set inverted {}
    foreach pin [b1_cone_pins [lindex [b1_cone $request_d] 0]] {
        set value [b1_eval [$pin getNet]]
        if {$value == $frame_low && [b1_eval $request_d [dict create $pin 0]] == $request_set} {
            lappend matches $pin
        } elseif {$value == $frame_term && [b1_eval $request_d [dict create $pin $ones]] == $request_set} {
            lappend inverted $pin
        }
    }
    set request_pin [b1_one "the frame error term of irq_request" $matches $inverted 367]

    # Idle: neither solving nor sending, within three gates of both registers
    set idle_value [expr {~([b1_eval $solving_q] | [b1_eval $sending_q]) & $ones}]
    set near_solving [b1_fanout $solving_q 3]
    set matches {}
    set inverted {}
    foreach net [b1_fanout $sending_q 3] {
        if {$net ni $near_solving} {
            continue
        }
        set value [b1_eval $net]
        if {$value == $idle_value} {
            lappend matches $net
        } elseif {$value == (~$idle_value & $ones)} {
            lappend inverted $net
        }
    }
    set idle [b1_one "idle (neither solving nor sending)" [b1_first_copy $matches] [b1_first_copy $inverted] 369]

    # Saturation flag where STATUS reads it: the copy of the flag that enters read data bit 15's logic
    set flags {}
    set flag_value [b1_random "saturation flag"]
    if {$revision eq "B"} {
        set flag [b1_register u_mac_engine.saturation_flag]
        set flag_q [b1_pin_net $flag Q]
        set flag_value [b1_eval $flag_q]
        lassign [b1_cone [b1_pin_net [b1_register {read_data\[15\]}] D]] status_cone
        set matches {}
        set inverted {}
        foreach net [lsort -unique [concat $status_cone [list $flag_q]]] {
            set value [b1_eval $net]
            if {$value == $flag_value} {
                lappend matches $net
            } elseif {$value == (~$flag_value & $ones)} {
                lappend inverted $net
            }
        }
        set flag_read [b1_one "the saturation flag at STATUS's read" [b1_last_copy $matches] [b1_last_copy $inverted] 370]
        set flags [list flag $flag flag_read $flag_read]
    }

    # The whole change, simulated on the taps found: the new bit's load mux, and the interrupt term
    # through the frame error pin
    set data [b1_eval $write_data_q]
    set select_value [b1_eval $select]
    if {(($select_value & $enable_new) | (~$select_value & $data & $ones)) != (($load & $data) | (~$load & $enable_new & $ones))} {
        utl::error FLW 372 "revision B1: the new IRQ_ENABLE bit would not load write data bit 2 with bits 0 and 1"
    }
    set flag_request [expr {$enable_new & [b1_eval $done_q] & $flag_value & [b1_eval $idle]}]
    set request_term [expr {[b1_eval [$request_pin getNet]] & ~$flag_request & $ones}]
    if {[b1_eval $request_d [dict create $request_pin $request_term]] != ($request_value | ($request_set & $flag_request))} {
        utl::error FLW 372 "revision B1: the new interrupt term would not set irq_request out of reset"
    }

    return [dict create {*}$flags \
        enable0 $enable0 enable1 $enable1 request $request read_data $read_data \
        select $select write_data $write_data_q reset [b1_pin_net $enable0 RESET_B] \
        done $done_q idle $idle address2 $address2 \
        frame_term [$request_pin getNet] request_pin $request_pin \
        warm_term $warm_term warm_pin $warm_pin]
}

# Nets within a number of gates after a net
proc b1_fanout {net depth} {
    set found [dict create]
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach load [b1_loads $net] {
                if {[[[$load getInst] getMaster] isSequential]} {
                    continue
                }
                foreach output [b1_gate_outputs [$load getInst]] {
                    if {![dict exists $found $output]} {
                        dict set found $output 1
                        lappend next $output
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# The input net of a net's driver where that is a buffer or an inverter, and 1 for an inverter, or nothing
proc b1_unary {net} {
    set gate [b1_gate $net]
    if {![llength $gate] || [llength [lindex $gate 1]] != 1} {
        return {}
    }
    lassign $gate inst inputs function pins nets
    set input [lindex $nets 0]
    if {$input eq "NULL"} {
        return {}
    }
    set high [apply $function 1 1]
    set low [apply $function 0 1]
    if {$high == 1 && $low == 0} {
        return [list $input 0]
    }
    if {$high == 0 && $low == 1} {
        return [list $input 1]
    }
    return {}
}

# Copies of a net: the other nets of its buffer tree, from the source that drives the tree's first buffer or
# inverter, behind as many inverters as the net modulo 2, as {source copies}. Each copy must also carry the
# net's vector.
proc b1_copies {net} {
    global b1_copy_cache
    if {[info exists b1_copy_cache($net)]} {
        return $b1_copy_cache($net)
    }
    set source $net
    set parity 0
    while {[llength [set up [b1_unary $source]]]} {
        lassign $up source inverted
        set parity [expr {$parity ^ $inverted}]
    }
    set copies {}
    set seen [dict create]
    set stack [list [list $source 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] current level
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        if {$level == $parity && $current ne $net} {
            lappend copies $current
        }
        foreach load [b1_loads $current] {
            foreach output [b1_gate_outputs [$load getInst]] {
                set up [b1_unary $output]
                if {[llength $up] && [lindex $up 0] eq $current} {
                    lappend stack [list $output [expr {$level ^ [lindex $up 1]}]]
                }
            }
        }
    }
    set value [b1_eval $net]
    foreach copy $copies {
        if {[b1_eval $copy] != $value} {
            utl::error FLW 374 "revision B1: [$copy getName] in the buffer tree of [$net getName] does not carry its value"
        }
    }
    set b1_copy_cache($net) [list [$source getName] $copies]
    return $b1_copy_cache($net)
}

# Of a set of copies with one vector, the copy that the others are buffered from
proc b1_first_copy {nets} {
    if {[llength $nets] < 2} {
        return $nets
    }
    set first [b1_eval [lindex $nets 0]]
    foreach net $nets {
        if {[b1_eval $net] != $first} {
            return $nets
        }
    }
    set first {}
    foreach net $nets {
        set gate [b1_gate $net]
        set input [expr {[llength [lindex $gate 1]] == 1 ? [[[lindex $gate 0] findITerm [lindex $gate 1 0]] getNet] : "NULL"}]
        if {$input ni $nets} {
            lappend first $net
        }
    }
    return $first
}

# Of a set of pins, the ones whose net has the fewest sources in its fan-in
# Pins whose net is wired on the change's layers alone, so that the branch which a cut removes is too. A
# net with one load loses its whole wire. Where no pin's net is, all stay, and the change stops on the cut.
proc b1_cuttable {pins} {
    global b1_layers
    set kept {}
    foreach pin $pins {
        set inside 1
        foreach layer [b1_wire_layers [$pin getNet]] {
            if {$layer ni $b1_layers} {
                set inside 0
            }
        }
        if {$inside} {
            lappend kept $pin
        }
    }
    return [expr {[llength $kept] ? $kept : $pins}]
}

proc b1_smallest {pins} {
    set best {}
    set size 0
    foreach pin $pins {
        set sources [llength [lindex [b1_cone [$pin getNet]] 1]]
        if {![llength $best] || $sources < $size} {
            set best [list $pin]
            set size $sources
        } elseif {$sources == $size} {
            lappend best $pin
        }
    }
    return $best
}

proc b1_range {count} {
    set indices {}
    for {set index 0} {$index < $count} {incr index} {
        lappend indices $index
    }
    return $indices
}

# Every set of the given size taken from a list, in the list's order
proc b1_subsets {items size} {
    if {$size == 0} {
        return [list {}]
    }
    set sets {}
    for {set index 0} {$index <= [llength $items] - $size} {incr index} {
        foreach rest [b1_subsets [lrange $items [expr {$index + 1}] end] [expr {$size - 1}]] {
            lappend sets [concat [list [lindex $items $index]] $rest]
        }
    }
    return $sets
}

proc b1_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um from the nearest pin of a net to an instance
proc b1_reach {net inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [b1_centre $inst] x y
    set best 1e9
    foreach iterm [$net getITerms] {
        lassign [b1_centre [$iterm getInst]] pin_x pin_y
        set best [expr {min($best, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu))}]
    }
    return $best
}

# Worst slack in ns of the paths that find_timing_paths selects, over every path group, or none
proc b1_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "none"
    }
    return [format %.3f $worst]
}
