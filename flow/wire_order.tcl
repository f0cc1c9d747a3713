# Wire order for the nets whose extraction splits (see flow/wire_order.py)
# The extractor orders each net's routing into a tree before it extracts, and on a few of the router's nets
# that tree stops at a point that another branch has reached, so the net extracts in two parts. These
# procedures find such nets and write their routing again as one tree, from the same shapes, marked as
# ordered so that the extractor takes it as it stands.

# Finds the nets that extract in parts on the loaded database, and writes for each the points at which the
# extractor's own order joins its pins (TERMS). The extraction reorders every net in memory and drops the
# router's patches, so nothing may be saved from this session afterwards.
proc wire_order_find {spef terms} {
    extract_nominal
    write_spef $spef
    if {[catch {exec python3 flow/wire_order.py split $spef} names]} {
        utl::error FLW 430 "wire order: $names"
    }
    file delete $spef
    set block [ord::get_db_block]
    set ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
    set file [open $terms w]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::error FLW 431 "wire order: no routed net $name"
        }
        puts $file "net $name"
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set layer ""
        set at {}
        set point {}
        while 1 {
            set op [lindex $ops [$decoder next]]
            switch $op {
                END_DECODE { break }
                PATH { set layer [[$decoder getLayer] getName] }
                JUNCTION { lassign [dict get $at [$decoder getJunctionValue]] point layer }
                POINT { set point [$decoder getPoint] }
                TECH_VIA {
                    set via [$decoder getTechVia]
                    set low [[$via getBottomLayer] getName]
                    set layer [expr {$layer eq $low ? [[$via getTopLayer] getName] : $low}]
                }
                RECT {}
                ITERM - BTERM {
                    if {$op eq "ITERM"} {
                        set term [$decoder getITerm]
                        set term_name "iterm {[[$term getInst] getName]} [[$term getMTerm] getName]"
                    } else {
                        set term [$decoder getBTerm]
                        set term_name "bterm {[$term getName]} -"
                    }
                    puts $file "$term_name [lindex $point 0] [lindex $point 1] $layer [$term getIoType]"
                }
                default { utl::error FLW 432 "wire order: $name has a $op entry, which the script does not write" }
            }
            dict set at [$decoder getJunctionId] [list $point $layer]
        }
    }
    close $file
    utl::info FLW 433 "wire order: [llength $names] nets extract in parts"
    return $names
}

proc wire_order_layer {name} { return [[ord::get_db_tech] findLayer $name] }
proc wire_order_via {name} { return [[ord::get_db_tech] findVia $name] }
proc wire_order_wire {name} { return [[[ord::get_db_block] findNet $name] getWire] }
proc wire_order_iterm {inst pin} { return [[[ord::get_db_block] findInst $inst] findITerm $pin] }
proc wire_order_bterm {name} { return [[ord::get_db_block] findBTerm $name] }
proc wire_order_done {name} {
    [[ord::get_db_block] findNet $name] setWireOrdered 1
    incr ::wire_order_count
}

# Writes the nets of ENCODING (from wire_order.py encode) again.
proc wire_order_apply {encoding} {
    set ::wire_order_count 0
    source $encoding
    utl::info FLW 434 "wire order: $::wire_order_count nets written again as one tree"
}
