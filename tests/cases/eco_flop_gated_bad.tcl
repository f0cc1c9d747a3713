# Faults that eco-flop must find: the new flop clocked from a gated leaf of the start database, the flop
# left out of the chain file, and two flops of another chain swapped in it.
set leaf ""
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $buffer_cells} {
        continue
    }
    set sinks 0
    set leaf_sinks 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {[[[$iterm getInst] getMaster] getName] in $buffer_cells} {
                set leaf_sinks 0
            }
        }
    }
    lassign [source_through $net $buffer_cells] kind source
    if {$leaf_sinks && $sinks < $max_fanout && $kind eq "pin" &&
        [[[$source getInst] getMaster] getName] eq $clock_gate_cell} {
        set leaf $net
        break
    }
}
set clock_pin [[$block findInst $flop_name] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $leaf

dict for {chain order} $chains {
    if {$flop_name in $order} {
        dict set chains $chain [lsearch -all -inline -not -exact $order $flop_name]
        set other [expr {($chain + 1) % [dict size $chains]}]
    }
}
set order [dict get $chains $other]
dict set chains $other [lreplace $order 10 11 [lindex $order 11] [lindex $order 10]]
