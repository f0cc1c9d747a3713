# Mooring-QP revision B1: setup and hold that the change's paths need on its chosen spare groups, before the change
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
source flow/settings/b1.tcl
source flow/b1_find.tcl
source flow/b1_rule.tcl
set ::env(FLOW_CORNERS) slow
read_kit
read_db $::env(B1_START)

# A bad case plants its fault in the database in memory, or raises a need
if {[info exists ::env(B1_CASE)] && $::env(B1_CASE) ne ""} {
    source $::env(B1_CASE)
}

set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set nets [b1_find $revision 2]
set groups [b1_read_groups $revision]
set full [b1_full_taps $nets $revision]
set plan [b1_read_plan $nets $revision $groups]
set hold [b1_read_hold]

read_wire_rc
read_spef $::env(B1_START_SPEF)_slow.spef
set ::clock_tree_built 1
read_constraints func

set rows [b1_rows $nets $groups [b1_read_setup $nets] $hold 1 $plan]
set faults [b1_faults $rows]
set lines [concat [b1_plan_lines $full $plan] [b1_row_lines $rows]]
set groups_line "spare groups: [join [lmap {part group} $groups {list $part $group}] {, }]"
set out [open $::env(B1_OUT) w]
puts $out "func: setup slack (slow) and hold slack (fast) and their needs (ns) of revision B1's paths on\
[file normalize $::env(B1_START)]"
puts $out $groups_line
puts $out [join $lines \n]
puts $groups_line
puts [join $lines \n]
if {[llength $faults]} {
    set verdict "b1-needs: FAIL [join $faults {; }]"
} else {
    set verdict "b1-needs: PASS [llength $rows] endpoints, tapped nets and hold checks meet their needs"
}
puts $out $verdict
close $out
puts $verdict
if {[llength $faults]} {
    exit 1
}
