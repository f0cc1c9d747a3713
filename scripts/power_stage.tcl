# Power of a globally routed database at the typical corner, from the workload's register and macro activity
# The sign-off command's activity file of an earlier build gives each flop's and macro's pins and each port
# their toggle rate and duty, by name, which synthesis keeps for registers. The timer propagates the rest
# through the logic and the clock gates, so the figure compares stages and builds, not sign-off's.
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
set database $::env(STAGE_DB)
set spef_file $::env(STAGE_SPEF)
set activity_file $::env(STAGE_ACTIVITY)
set report_file $::env(STAGE_REPORT)
foreach path [list $database $spef_file $activity_file] {
    if {![file isfile $path]} {
        utl::error FLW 345 "stage power: $path not found"
    }
}

set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend corner_libs(typ) $platform_dir/lib/${master}_typ_1p20V_25C.lib
}
set rc_spread(typ) 1.0
set ::env(FLOW_CORNERS) typ
read_kit
read_db $database
read_spef $spef_file
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# Activity of flops, macros and ports
set activity [dict create]
set lines 0
foreach line [split [read [open $activity_file]] "\n"] {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set activity [string map {\\ ""} $name] [list $rate $duty]
        incr lines
    }
}
if {$lines == 0} {
    utl::error FLW 346 "stage power: no activity in $activity_file"
}
set annotated 0
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isBlock] || ([$master isSequential] && [$master getName] ne $clock_gate_cell))} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [string map {\\ ""} "[$inst getName].[[$iterm getMTerm] getName]"]
        if {[dict exists $activity $name]} {
            sta::set_power_pin_activity [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] \
                {*}[dict get $activity $name]
            incr annotated
        } else {
            incr missing
        }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    }
}

set power [sta::design_power [sta::cmd_scene]]
set report [open $report_file w]
puts $report [format "database           %s" $database]
puts $report [format "annotated pins     %d of %d flop and macro pins" $annotated [expr {$annotated + $missing}]]
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
    puts $report [format "%-18s %8.3f mW" $group [expr {1e3 * [lindex $power [expr {4 * $index + 3}]]}]]
}
close $report
puts [read [open $report_file]]
