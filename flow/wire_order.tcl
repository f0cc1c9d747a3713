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
    # Nets whose extraction leaves a pin out altogether: the SPEF then lists fewer pins, and is whole on
    # those it lists.
    set partial 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [lsearch -exact $names [$net getName]] >= 0} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} {
            continue
        }
        set extracted 0
        foreach node [$net getCapNodes] {
            incr extracted [expr {[$node isITerm] || [$node isBTerm]}]
        }
        if {$extracted < $pins} {
            lappend names [$net getName]
            incr partial
        }
    }
    set ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
    set file [open $terms w]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::error FLW 431 "wire order: no routed net $name"
        }
        puts $file "net $name"
        set joined [dict create]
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
            if {$op in {ITERM BTERM}} {
                dict set joined [expr {$op eq "ITERM" ? "i[$term getId]" : "b[$term getId]"}] 1
            }
            dict set at [$decoder getJunctionId] [list $point $layer]
        }
        # Pins that the extractor's order leaves out: their box, for wire_order.py to find the wire's point
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set is_iterm [string match *ITerm* $term]
            if {[dict exists $joined [expr {$is_iterm ? "i[$term getId]" : "b[$term getId]"}]]} {
                continue
            }
            set box [$term getBBox]
            set term_name [expr {$is_iterm ? "pin {[[$term getInst] getName]} [[$term getMTerm] getName]" : "pin {[$term getName]} -"}]
            puts $file "$term_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$term getIoType]"
        }
    }
    close $file
    utl::info FLW 433 "wire order: [llength $names] nets extract in parts ($partial of them leave a pin out)"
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

proc wire_order_plain {name} {
    [[ord::get_db_block] findNet $name] setWireOrdered 0
    incr ::wire_order_count
}

# Writes every net that a final stage wrote as one tree back as plain paths, from DEF (that stage's DEF of
# the loaded database), through the file prefix PREFIX_nets.txt and PREFIX_plain.tcl. The router's own
# wires are never marked ordered.
proc wire_order_unmark {def prefix} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isWireOrdered] && [$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    set file [open ${prefix}_nets.txt w]
    puts $file [join $names \n]
    close $file
    if {[catch {exec python3 flow/wire_order.py plain $def ${prefix}_nets.txt ${prefix}_plain.tcl} message]} {
        utl::error FLW 436 "wire order: $message"
    }
    set ::wire_order_count 0
    source ${prefix}_plain.tcl
    utl::info FLW 437 "wire order: $::wire_order_count nets written back as plain paths: $names"
}
