# Mooring-QP revision B1: slack read-out on revision B's final database, one mode and corner a run
source flow/common.tcl
source flow/settings/b1.tcl
source flow/b1_find.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNERS)
read_kit
read_db $::env(B1_START)
read_wire_rc
read_spef $::env(B1_START_SPEF)_$corner.spef
set ::clock_tree_built 1
read_constraints $mode
# B1_BASE_REVISION=A reads the same paths on a revision A database
set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set nets [b1_find $revision]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um from the nearest pin of a net to an instance
proc reach {net inst} {
    global dbu
    lassign [centre $inst] x y
    set best 1e9
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
    }
    return $best
}

set group $b1_group
set spare [dict create \
    select ${group}_mux2 write_data ${group}_mux2 reset ${group}_flop done ${group}_nand2_0 \
    idle ${group}_nand2_1 frame_term ${group}_inv_0 address2 ${group}_a21oi warm_term ${group}_inv_1 \
    flag_read ${b1_flag_group}_$b1_flag_buffer]

set out [open $::env(B1_OUT) w]
puts $out "$mode $corner endpoints: setup and hold slack (ns); a path through a spare 100 um away costs $b1_spare_cost ns"
foreach key {enable0 enable1 request read_data} {
    set d [b1_pin [dict get $nets $key] D]
    puts $out [format "  %-44s setup %7s  hold %7s" [pin_name $d] \
        [slack_of -to [get_pins [pin_name $d]] -path_delay max] [slack_of -to [get_pins [pin_name $d]] -path_delay min]]
}
puts $out "$mode $corner tapped nets: worst slack through the net, loads, reach to the spare (um), tap cost (ns)"
foreach key {select write_data reset done idle flag_read address2 frame_term warm_term} {
    if {![dict exists $nets $key]} {
        continue
    }
    set net [dict get $nets $key]
    set driver [pin_name [b1_driver $net]]
    set inst [b1_inst [dict get $spare $key]]
    set distance [reach $net $inst]
    puts $out [format "  %-10s %-40s setup %7s  hold %7s  loads %d  reach %6.1f  cost %.3f" $key [$net getName] \
        [slack_of -through [get_pins $driver] -path_delay max] [slack_of -through [get_pins $driver] -path_delay min] \
        [llength [b1_loads $net]] $distance [expr {$b1_tap_cost * $distance / 100.0}]]
}
close $out
