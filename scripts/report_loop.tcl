# Worst paths of the MAC loop at the slow corner: cycle A into the product registers, cycle B into the
# broadcast registers
source flow/common.tcl
set stage $::env(LOOP_STAGE)
read_stage $stage
read_constraints func
if {[info exists ::env(LOOP_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
if {[file exists $build/${stage}_slow.spef]} {
    read_spef -corner slow $build/${stage}_slow.spef
} else {
    estimate_parasitics -placement
}

set broadcast [get_cells -hierarchical u_mac_engine.broadcast*]
set products [get_cells -hierarchical u_mac_engine.product*]
if {[llength $broadcast] == 0 || [llength $products] == 0} {
    utl::error FLW 90 "loop registers not found"
}

puts "cycle B: into the broadcast registers"
report_checks -corner slow -path_delay max -to [get_pins -of_objects $broadcast -filter "direction == input"] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3
puts "cycle A: into the product registers"
report_checks -corner slow -path_delay max -to [get_pins -of_objects $products -filter "direction == input"] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3
