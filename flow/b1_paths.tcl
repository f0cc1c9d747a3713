# Mooring-QP revision B1: slack through each used spare on the final database, one mode and corner a run
source flow/common.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNERS)
read_stage final
read_wire_rc
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_constraints $mode
set block [ord::get_db_block]

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set out [open $build/b1_paths_${mode}_$corner.txt w]
puts $out "$mode $corner: worst slack through each used spare's output (ns)"
set file [open $build/b1_spares.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name master pins
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            puts $out [format "  %-26s %-18s setup %7s  hold %7s" $name [[$iterm getMTerm] getName] \
                [slack_of -through $pin -path_delay max] [slack_of -through $pin -path_delay min]]
        }
    }
}
close $file
close $out
