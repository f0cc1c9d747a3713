# Mooring-QP revision B1, first stage: the spares' new connections on a copy of revision B's final database
source flow/common.tcl
source flow/settings/b1.tcl
source flow/b1_find.tcl
source flow/b1_rule.tcl
source flow/b1_prune.tcl
read_kit
read_db $::env(B1_START)
set block [ord::get_db_block]
set nets [b1_find B 2]
set groups [b1_read_groups B]
set plan [b1_read_plan $nets B $groups]
set nets [b1_plan_nets $nets $plan]

# Spares of the change, in the groups that b1_choose picked
# Each used gate input and the flop's D must still be on a tie, and each gate output open.
proc spare {part function} {
    global groups
    set name [b1_spare $groups $part $function]
    set inst [b1_inst $name]
    if {![string match spare_* $name]} {
        utl::error FLW 320 "revision B1: $name is not a spare"
    }
    set fault [b1_spare_fault $inst]
    if {[llength $fault]} {
        utl::error FLW {*}$fault
    }
    return $inst
}

set flop [spare register flop]
set mux [spare register mux2]
set done_nand [spare interrupt nand2_0]
set flag_nand [spare interrupt nand2_1]
set flag_nor [spare interrupt nor2_0]
set frame_inv [spare interrupt inv_0]
set request_nor [spare interrupt nor2_1]
set warm_inv [spare read_back inv_1]
set read_gate [spare read_back a21oi]
set flag_buffer [spare flag buf2_0]
set used [list $flop $mux $done_nand $flag_nand $flag_nor $frame_inv $request_nor $warm_inv $read_gate $flag_buffer]
set select_pair [expr {[llength [dict get $nets address2]] == 2}]
if {$select_pair} {
    set select_and [spare read_select mux2]
    lappend used $select_and
}
dict for {key way} $plan {
    if {[lindex $way 0] eq "buffer"} {
        set buffer [b1_inst [lindex $way 1]]
        set fault [b1_spare_fault $buffer]
        if {[llength $fault]} {
            utl::error FLW {*}$fault
        }
        lappend used $buffer
    }
}

# Only the used spares and their tie nets lose dont_touch, since odb refuses to disconnect a dont_touch pin
set touched [dict create]
foreach inst $used {
    $inst setDoNotTouch false
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [string match sg13g2_tie* [[[[b1_driver $net] getInst] getMaster] getName]]} {
            $net setDoNotTouch false
            dict set touched [$net getName] tie
        }
    }
}

# Connections
# A tap keeps its net's wiring, which the route only extends. New nets and tie nets are routed whole. A
# net that loses a pin keeps its wiring too, less the branch that led to that pin.
proc connect {inst pin net role} {
    global touched taps lost
    set iterm [b1_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict lappend lost [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $role
    }
    if {$role eq "tap"} {
        lappend taps [list [$net getName] [$inst getName] $pin]
    }
}
set taps {}
set lost [dict create]

# Taps at the fanout limit
# A tap on a copy needs nothing more. Otherwise the moved load and the new tap hang on the spare buffer,
# whose input takes the moved load's place on the full net.
dict for {key way} $plan {
    if {[lindex $way 0] ne "buffer"} {
        continue
    }
    lassign $way kind name moved full
    set buffered [odb::dbNet_create $block b1_${key}_buffered]
    if {$buffered eq "NULL"} {
        utl::error FLW 323 "revision B1: net b1_${key}_buffered exists"
    }
    set moved_inst [$moved getInst]
    set moved_pin [[$moved getMTerm] getName]
    connect [b1_inst $name] A $full tap
    connect [b1_inst $name] X $buffered new
    connect $moved_inst $moved_pin $buffered new
    dict set nets $key $buffered
    utl::info FLW 325 "revision B1: [$full getName] is at the fanout limit, so [$moved_inst getName]/$moved_pin\
moves onto $name, which drives it and the $key tap"
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 323 "revision B1: net $name exists"
    }
    return $net
}

set enable [b1_pin_net $flop Q]
set enable_d [new_net b1_enable_d]
set done_term [new_net b1_done_term]
set flag [new_net b1_flag]
set flag_term [new_net b1_flag_term]
set flag_request [new_net b1_flag_request]
set frame_n [new_net b1_frame_n]
set request_term [new_net b1_request_term]
set warm_n [new_net b1_warm_n]
set read_term [new_net b1_read_term]

# IRQ_ENABLE.sat and its load mux, which holds it while the write select is high
connect $mux S [dict get $nets select] tap
connect $mux A0 [dict get $nets write_data] tap
connect $mux A1 $enable tap
connect $mux X $enable_d new
connect $flop D $enable_d new
connect $flop RESET_B [dict get $nets reset] tap

# Interrupt term: the frame error term's NAND is ANDed with !(sat & done & idle & enable)
# The OAI gate of the group is not used, because a held Metal2 wire covers its output pin.
connect $flag_buffer A [dict get $nets flag_read] tap
connect $flag_buffer X $flag new
connect $done_nand A $enable tap
connect $done_nand B [dict get $nets done] tap
connect $done_nand Y $done_term new
connect $flag_nand A $flag new
connect $flag_nand B [dict get $nets idle] tap
connect $flag_nand Y $flag_term new
connect $flag_nor A $done_term new
connect $flag_nor B $flag_term new
connect $flag_nor Y $flag_request new
connect $frame_inv A [dict get $nets frame_term] tap
connect $frame_inv Y $frame_n new
connect $request_nor A $frame_n new
connect $request_nor B $flag_request new
connect $request_nor Y $request_term new
connect [[dict get $nets request_pin] getInst] [[[dict get $nets request_pin] getMTerm] getName] $request_term new

# Read-back: the CTRL.warm term of read data bit 2 is ANDed with !(address 2 & enable)
connect $warm_inv A [dict get $nets warm_term] tap
connect $warm_inv Y $warm_n new
connect $read_gate A1 $enable tap
if {$select_pair} {
    # The read select's two nets meet in the MUX2, whose A0 stays on its tie-low: X = S & A1
    lassign [dict get $nets address2] select_first select_second
    set read_select [new_net b1_read_select]
    connect $select_and S $select_first tap
    connect $select_and A1 $select_second tap
    connect $select_and X $read_select new
    connect $read_gate A2 $read_select new
} else {
    connect $read_gate A2 [dict get $nets address2] tap
}
connect $read_gate B1 $warm_n new
connect $read_gate Y $read_term new
connect [[dict get $nets warm_pin] getInst] [[[dict get $nets warm_pin] getMTerm] getName] $read_term new

# Tie nets
# Their old wires still reach the inputs they lost, so they are routed again whole on the change's layers,
# and must lie on them.
foreach {name role} $touched {
    if {$role eq "tie"} {
        set net [$block findNet $name]
        foreach layer [b1_wire_layers $net] {
            if {$layer ni $b1_layers} {
                utl::error FLW 326 "revision B1: tie net $name is routed again whole on [lindex $b1_layers 0] to\
[lindex $b1_layers end], but revision B wires it on $layer, which the change must keep"
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Nets that lost a pin
# The branch that led to the pin goes, and the route extends what stays to the net's new load like a tap's.
# Only a branch with a shape above the change's layers stops the change. A net that lost its only load
# has nothing left to extend, so it is routed again whole.
set pruned {}
dict for {name pins} $lost {
    if {[dict get $touched $name] eq "tie"} {
        continue
    }
    set net [$block findNet $name]
    if {[dict get $touched $name] ne "tap"} {
        utl::error FLW 321 "revision B1: $name loses a pin but gains no load, so the route has nothing to extend"
    }
    set pin_names [lmap iterm $pins {b1_pin_name $iterm}]
    set plan [b1_prune_plan $net $pins]
    set outside [b1_prune_outside $plan]
    if {[llength $outside]} {
        set whole [expr {"kept" ni [dict values [dict get $plan fates]] ? " (its whole wire, as it had no other load)" : ""}]
        utl::error FLW 326 "revision B1: $name loses [join $pin_names {, }], and the branch of its wire that led\
there$whole holds shapes above [lindex $b1_layers end] ([join [lmap {layer count} $outside {list $layer $count}] {, }]),\
which the change must keep"
    }

    # What stays may not lie on the pin that left nor depend on its metal to join the other pins. Such a
    # net is routed again whole if it lies on the change's layers.
    set fault ""
    if {[llength [dict get $plan over]]} {
        set fault "what stays of its wire would lie on that pin's [join [dict get $plan over] {, }]"
    } elseif {[llength [dict get $plan apart]]} {
        set fault "its wire runs through that pin, so what stays would no longer reach\
[join [dict get $plan apart] {, }]"
    }
    if {$fault ne ""} {
        foreach layer [b1_wire_layers $net] {
            if {$layer ni $b1_layers} {
                utl::error FLW 327 "revision B1: $name loses [join $pin_names {, }], but $fault, and it is wired on\
$layer, which the change must keep"
            }
        }
        utl::info FLW 322 "revision B1: $name loses [join $pin_names {, }], but $fault, so it is routed again whole"
        odb::dbWire_destroy [$net getWire]
        dict set touched $name cut
        continue
    }

    b1_prune_write $net $plan
    if {[$net getWire] eq "NULL"} {
        dict set touched $name cut
    }
    lappend pruned [list $name $pin_names $plan]
    set figures {}
    foreach key [lsort [dict keys [dict get $plan counts]]] {
        lappend figures "$key [dict get $plan counts $key]"
    }
    utl::info FLW 329 "revision B1: $name loses [join $pin_names {, }] and the branch of its wire to it\
([join $figures {, }])"
}

# Records of the change
set file [open $::env(FLOW_BUILD)/b1_nets.txt w]
foreach {name role} $touched {
    puts $file [list $role $name]
}
close $file
# Shapes that each pruned net lost, in database units: removed ones, and segments cut back (old box, new box)
set file [open $::env(FLOW_BUILD)/b1_pruned.txt w]
foreach entry $pruned {
    lassign $entry name pin_names plan
    puts $file [list net $name $pin_names]
    foreach shape [dict get $plan removed] {
        puts $file [list removed {*}$shape]
    }
    foreach shape [dict get $plan cut_back] {
        puts $file [list cut {*}$shape]
    }
}
close $file
set file [open $::env(FLOW_BUILD)/b1_taps.txt w]
foreach tap $taps {
    puts $file $tap
}
close $file
# Used spares: name, master, each pin's net, and the inputs that the change leaves on their tie on purpose
set file [open $::env(FLOW_BUILD)/b1_spares.txt w]
foreach inst $used {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    set kept_ties [expr {$select_pair && $inst eq $select_and ? {A0} : {}}]
    puts $file [list [$inst getName] [[$inst getMaster] getName] $pins $kept_ties]
}
close $file
# dont_touch as it stands after the untie, for the final database, which is read from DEF
set file [open $::env(FLOW_BUILD)/b1_dont_touch.txt w]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        puts $file [list [expr {[string match *dbInst* $object] ? "inst" : "net"}] [$object getName]]
    }
}
close $file
utl::info FLW 324 "revision B1: [llength $used] spares used, [dict size $touched] nets touched"

write_db $::env(FLOW_BUILD)/b1_connect.odb
write_def $::env(FLOW_BUILD)/b1_connect.def
