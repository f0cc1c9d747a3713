# Clock leaf and scan chain of the ECO's new flop
proc fail {reason} {
    puts "eco-flop: FAIL $reason"
    exit 1
}

set settings [file join [file dirname [info script]] .. flow settings]
foreach stage {kit synth scan cts} {
    if {[catch {source $settings/$stage.tcl} message]} {
        fail "flow settings $stage.tcl not read: $message"
    }
}
set flop_name $::env(ECO_FLOP)

# Databases
proc read_block {role path} {
    if {![file isfile $path]} {
        fail "$role database $path not found"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "$role database $path not read: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL" || [llength [[$chip getBlock] getInsts]] == 0} {
        fail "$role database $path holds no cells"
    }
    return [$chip getBlock]
}

# Chain files, as the flow writes them: {chain order ...}
proc read_chains {role path} {
    if {![file isfile $path]} {
        fail "$role chain file $path not found"
    }
    set file [open $path]
    set chains [dict create]
    set chain ""
    set line_number 0
    while {[gets $file line] >= 0} {
        incr line_number
        if {[regexp {^chain (\d+) (\d+)$} $line -> chain count]} {
            if {[dict exists $chains $chain]} {
                fail "$role chain file $path lists chain $chain twice"
            }
            set length($chain) $count
            dict set chains $chain {}
        } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend chains $chain $name
        } elseif {[string trim $line] ne ""} {
            fail "$role chain file $path line $line_number not understood: $line"
        }
    }
    close $file
    if {[dict size $chains] == 0} {
        fail "$role chain file $path lists no chain"
    }
    dict for {chain order} $chains {
        if {[llength $order] != $length($chain)} {
            fail "$role chain file $path gives chain $chain $length($chain) flops but lists [llength $order]"
        }
    }
    return $chains
}

set start_block [read_block start $::env(ECO_START_DB)]
set block [read_block ECO $::env(ECO_DB)]
set start_chains [read_chains start $::env(ECO_START_CHAINS)]
set chains [read_chains ECO $::env(ECO_CHAINS)]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The source of a net through the given cells: {port NAME depth}, {pin ITERM depth} or {none "" depth}
proc source_through {net cells} {
    set depth 0
    while {$net ne "NULL" && $depth < 1000} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $depth]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        if {[[[$driver getInst] getMaster] getName] ni $cells} {
            return [list pin $driver $depth]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    return [list none "" $depth]
}

proc source_name {kind source} {
    switch $kind {
        port {return "port $source"}
        pin {return "[[$source getInst] getName]/[[$source getMTerm] getName]"}
        default {return "no driver"}
    }
}

# Bad case
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    source $::env(ECO_CASE)
}

set faults {}

# Flop
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
    lappend faults "$flop_name is not in the ECO database"
} else {
    if {[$start_block findInst $flop_name] ne "NULL"} {
        lappend faults "$flop_name is already in the start database"
    }
    foreach pin [list CLK Q $scan_data_pin $scan_enable_pin] {
        if {[$flop findITerm $pin] eq "NULL"} {
            lappend faults "$flop_name ([[$flop getMaster] getName]) has no $pin pin"
            set flop NULL
        }
    }
}
if {$flop ne "NULL"} {
    lassign [$flop getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    puts [format "eco-flop: %s (%s) at (%.2f, %.2f) um" $flop_name [[$flop getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Clock leaf
# The leaf must be an ungated net of the tree that existed before the ECO: driven by a buffer, reached from
# the clock port through buffers only, and driving no buffer itself.
set clock_net NULL
if {$flop ne "NULL"} {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        lappend faults "the clock pin of $flop_name is unconnected"
    }
}
if {$clock_net ne "NULL"} {
    set clock_name [$clock_net getName]
    set start_net [$start_block findNet $clock_name]
    if {$start_net eq "NULL"} {
        lappend faults "clock net $clock_name is not in the start database"
    }

    set driver [net_driver $clock_net]
    lassign [source_through $clock_net $buffer_cells] kind source depth
    if {$kind eq "pin" && [[[$source getInst] getMaster] getName] eq $clock_gate_cell} {
        lappend faults "clock net $clock_name is gated, behind [source_name $kind $source]"
    } elseif {$kind ne "port" || $source ne $clock_port} {
        lappend faults "clock net $clock_name does not come from $clock_port through buffers but from [source_name $kind $source]"
    } elseif {$depth == 0} {
        lappend faults "clock net $clock_name is the $clock_port port's own net, not a leaf of the tree"
    }

    set sinks 0
    set buffers 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {[[[$iterm getInst] getMaster] getName] in $buffer_cells} {
                incr buffers
            }
        }
    }
    if {$buffers} {
        lappend faults "clock net $clock_name is not a leaf, it drives $buffers buffers"
    }
    if {$sinks > $max_fanout} {
        lappend faults "clock net $clock_name has $sinks sinks, over the fanout limit of $max_fanout"
    }
    set history "a new net"
    if {$start_net ne "NULL"} {
        set start_sinks 0
        foreach iterm [$start_net getITerms] {
            incr start_sinks [$iterm isInputSignal]
        }
        set history "$start_sinks before the ECO"
    }
    puts "eco-flop: clock net $clock_name, driven by [expr {$driver eq "NULL" ? "nothing" : [source_name pin $driver]}]\
        at buffer depth $depth below [source_name $kind $source], $sinks sinks ($history)"
}

# Chain files
# Every chain must equal its start order once the new flop is taken out, and the flop must be in exactly one.
proc first_difference {order start_order} {
    set length [expr {max([llength $order], [llength $start_order])}]
    for {set position 0} {$position < $length} {incr position} {
        set name [lindex $order $position]
        set start_name [lindex $start_order $position]
        if {$name ne $start_name} {
            return "at flop $position ([expr {$name eq "" ? "end of chain" : $name}], start\
                [expr {$start_name eq "" ? "end of chain" : $start_name}])"
        }
    }
    return ""
}

if {[dict size $chains] != [dict size $start_chains]} {
    lappend faults "the ECO chain file has [dict size $chains] chains, the start [dict size $start_chains]"
}
set places {}
dict for {chain order} $chains {
    foreach position [lsearch -all -exact $order $flop_name] {
        lappend places [list $chain $position]
    }
    if {![dict exists $start_chains $chain]} {
        lappend faults "chain $chain is not in the start chain file"
        continue
    }
    set start_order [dict get $start_chains $chain]
    set difference [first_difference [lsearch -all -inline -not -exact $order $flop_name] $start_order]
    if {$difference eq ""} {
        continue
    }
    if {$flop_name in $order} {
        lappend faults "chain $chain is not its start order with the new flop inserted: differs $difference"
    } else {
        lappend faults "chain $chain differs from the start order $difference"
    }
}
if {[llength $places] == 0} {
    lappend faults "$flop_name is in no chain of the ECO chain file"
} elseif {[llength $places] > 1} {
    lappend faults "$flop_name is listed [llength $places] times in the ECO chain file"
}

# Scan wiring to the neighbours
# Shift-mode hold repair puts delay cells on scan paths, so the trace passes them as well as buffers.
set path_cells [concat $buffer_cells $delay_cells]
if {$flop ne "NULL" && [llength $places] == 1} {
    lassign [lindex $places 0] chain position
    set order [dict get $chains $chain]
    puts "eco-flop: chain $chain, flop $position of [llength $order]"

    if {$position == 0} {
        set expected "port $scan_in_port\[$chain\]"
    } else {
        set expected "[lindex $order [expr {$position - 1}]]/Q"
    }
    lassign [source_through [[$flop findITerm $scan_data_pin] getNet] $path_cells] kind source depth
    set found [source_name $kind $source]
    if {$found ne $expected} {
        lappend faults "$scan_data_pin of the new flop comes from $found, not from $expected"
    } else {
        puts "eco-flop: $scan_data_pin from $expected at buffer depth $depth"
    }

    if {$position == [llength $order] - 1} {
        set next "port $scan_out_port\[$chain\]"
        set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
        set next_net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set next_name [lindex $order [expr {$position + 1}]]
        set next "$next_name/$scan_data_pin"
        set next_inst [$block findInst $next_name]
        set next_net NULL
        if {$next_inst ne "NULL" && [$next_inst findITerm $scan_data_pin] ne "NULL"} {
            set next_net [[$next_inst findITerm $scan_data_pin] getNet]
        }
    }
    lassign [source_through $next_net $path_cells] kind source depth
    set found [source_name $kind $source]
    if {$found ne "$flop_name/Q"} {
        lappend faults "$next comes from $found, not from Q of the new flop"
    } else {
        puts "eco-flop: Q to $next at buffer depth $depth"
    }
}

# Verdict
if {[llength $faults]} {
    fail [join $faults "; "]
}
lassign [lindex $places 0] chain position
puts "eco-flop: PASS $flop_name on ungated leaf $clock_name ($sinks of $max_fanout sinks), flop $position of chain\
    $chain, wired to its neighbours"
