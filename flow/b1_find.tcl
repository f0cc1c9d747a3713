# Mooring-QP revision B1: the nets, pins and spares of the change, found by function in revision B's database
# Each query stops the run when the netlist does not have the structure it expects, so a change of the base
# cannot leave the change connected to the wrong net.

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

# The single flop whose name starts with the register's name
proc b1_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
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

proc b1_master_is {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        utl::error FLW 305 "revision B1: [$inst getName] is [[$inst getMaster] getName], expected $pattern"
    }
}

proc b1_same_net {net expected what} {
    if {$net ne $expected} {
        utl::error FLW 306 "revision B1: $what is [$net getName], expected [$expected getName]"
    }
}

# Nets and pins of the change
# Returns a dict. Each tap is a net that gains a load; each cut is a pin that leaves its net for a spare's
# output. On revision A, which has no saturation flag, the flag and its read net are left out, so that the
# same paths can be read on a base before revision B is made.
proc b1_find {{revision B}} {
    set enable0 [b1_register {u_regs.irq_enable\[0\]}]
    set enable1 [b1_register {u_regs.irq_enable\[1\]}]
    set done [b1_register u_regs.done]
    set solving [b1_register u_regs.solving]
    set sending [b1_register u_regs.sending]
    set warm [b1_register u_regs.ctrl_warm]
    set request [b1_register irq_request]
    set write_data [b1_register {u_axil_if.write_data\[2\]}]
    set read_data [b1_register {read_data\[2\]}]
    set enable0_q [b1_pin_net $enable0 Q]

    # Write select: bit 0 loads through a mux that holds its own output on S
    set hold_mux [[b1_driver [b1_pin_net $enable0 D]] getInst]
    b1_master_is $hold_mux sg13g2_mux2_*
    b1_same_net [b1_pin_net $hold_mux A1] $enable0_q "bit 0's hold input"
    set select [b1_pin_net $hold_mux S]

    # Interrupt request: D = !((A1 & A2) | B1), where A1 and A2 are the done and frame error terms, each a NAND
    set request_gate [[b1_driver [b1_pin_net $request D]] getInst]
    b1_master_is $request_gate sg13g2_a21oi_*
    set frame_term [b1_pin_net $request_gate A2]
    set frame_nand [[b1_driver $frame_term] getInst]
    b1_master_is $frame_nand sg13g2_nand2_*
    set frame_inputs [list [b1_pin_net $frame_nand A] [b1_pin_net $frame_nand B]]
    if {[lsearch -exact $frame_inputs [b1_pin_net $enable1 Q]] < 0} {
        utl::error FLW 307 "revision B1: [$frame_nand getName] does not read IRQ_ENABLE bit 1"
    }
    set done_nand [[b1_driver [b1_pin_net $request_gate A1]] getInst]
    b1_master_is $done_nand sg13g2_nand2_*
    set done_inputs [list [b1_pin_net $done_nand A] [b1_pin_net $done_nand B]]
    if {[lsearch -exact $done_inputs $enable0_q] < 0 || [lsearch -exact $done_inputs [b1_pin_net $done Q]] < 0} {
        utl::error FLW 308 "revision B1: [$done_nand getName] is not done & IRQ_ENABLE bit 0"
    }

    # Idle: a NOR of solving and sending
    set idle NULL
    foreach load [b1_loads [b1_pin_net $solving Q]] {
        set inst [$load getInst]
        if {[string match sg13g2_nor2_* [[$inst getMaster] getName]]} {
            set inputs [list [b1_pin_net $inst A] [b1_pin_net $inst B]]
            if {[lsearch -exact $inputs [b1_pin_net $sending Q]] >= 0} {
                set idle [b1_pin_net $inst Y]
            }
        }
    }
    if {$idle eq "NULL"} {
        utl::error FLW 309 "revision B1: no NOR of solving and sending"
    }

    # The saturation flag near the registers: the output of revision B's read buffer of the flag
    set flags {}
    if {$revision eq "B"} {
        set flag [b1_register u_mac_engine.saturation_flag]
        set flag_read NULL
        foreach load [b1_loads [b1_pin_net $flag Q]] {
            set inst [$load getInst]
            if {[$inst getName] eq "eco_flag_read"} {
                set flag_read [b1_pin_net $inst X]
            }
        }
        if {$flag_read eq "NULL"} {
            utl::error FLW 310 "revision B1: no read buffer on the saturation flag"
        }
        set flags [list flag $flag flag_read $flag_read]
    }

    # Read decode of address 2: the partner of IRQ_ENABLE bit 0 in its read AND-OR gate
    set address2 NULL
    foreach load [b1_loads $enable0_q] {
        set inst [$load getInst]
        if {[string match sg13g2_a22oi_* [[$inst getMaster] getName]]} {
            set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$load getMTerm] getName]]
            set address2 [b1_pin_net $inst $partner]
        }
    }
    if {$address2 eq "NULL"} {
        utl::error FLW 311 "revision B1: IRQ_ENABLE bit 0 has no read gate"
    }

    # Read term of CTRL.warm, which sits in read data bit 2's cone: an AND-OR gate whose output has one load
    set warm_term NULL
    foreach load [b1_loads [b1_pin_net $warm Q]] {
        set inst [$load getInst]
        if {[string match sg13g2_a22oi_* [[$inst getMaster] getName]]} {
            set warm_term [b1_pin_net $inst Y]
        }
    }
    if {$warm_term eq "NULL" || [llength [b1_loads $warm_term]] != 1} {
        utl::error FLW 312 "revision B1: no single-load read term of CTRL.warm"
    }
    set warm_load [lindex [b1_loads $warm_term] 0]
    if {![b1_reaches $warm_load [b1_pin $read_data D] 24]} {
        utl::error FLW 313 "revision B1: the read term of CTRL.warm does not reach read data bit 2"
    }

    return [dict create {*}$flags \
        enable0 $enable0 enable1 $enable1 request $request read_data $read_data \
        select $select write_data [b1_pin_net $write_data Q] reset [b1_pin_net $enable0 RESET_B] \
        done [b1_pin_net $done Q] idle $idle address2 $address2 \
        frame_term $frame_term request_pin [b1_pin $request_gate A2] \
        warm_term $warm_term warm_pin $warm_load]
}

# Whether a pin's signal reaches the target pin within depth gates
proc b1_reaches {iterm target depth} {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [b1_loads [$output getNet]] {
            if {$load eq $target} {
                return 1
            }
            if {$depth > 1 && ![[[$load getInst] getMaster] isSequential] && [b1_reaches $load $target [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
