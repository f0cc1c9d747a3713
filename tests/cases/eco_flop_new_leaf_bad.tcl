# Faults that eco-flop must find: the new flop on a leaf added beside its own with 9 sinks, two flops of
# its chain swapped in the chain file, and its scan input and output wired past it in the database.
set flop [$block findInst $flop_name]
set db [$block getDb]

# Chain file
dict for {chain order} $chains {
    set position [lsearch -exact $order $flop_name]
    if {$position >= 0} {
        set swap [expr {$position >= 12 ? $position - 12 : $position + 11}]
        dict set chains $chain [lreplace $order $swap [expr {$swap + 1}] [lindex $order [expr {$swap + 1}]] \
            [lindex $order $swap]]
        set previous [$block findInst [lindex $order [expr {$position - 1}]]]
        set next [$block findInst [lindex $order [expr {$position + 1}]]]
        set other_chain [dict get $chains [expr {($chain + 1) % [dict size $chains]}]]
    }
}

# New leaf
set clock_pin [$flop findITerm CLK]
set parent [[[net_driver [$clock_pin getNet]] getInst] findITerm A]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_flop_bad_leaf_buffer]
[$buffer findITerm A] connect [$parent getNet]
set leaf [odb::dbNet_create $block eco_flop_bad_leaf]
[$buffer findITerm X] connect $leaf
foreach name [concat [list $flop_name] [lrange $other_chain 0 7]] {
    set pin [[$block findInst $name] findITerm CLK]
    $pin disconnect
    $pin connect $leaf
}

# Scan wiring: the flop takes its predecessor's scan input, and its successor takes the flop's
set flop_input [$flop findITerm SCD]
set from_previous [$flop_input getNet]
$flop_input disconnect
$flop_input connect [[$previous findITerm SCD] getNet]
set next_input [$next findITerm SCD]
$next_input disconnect
$next_input connect $from_previous
