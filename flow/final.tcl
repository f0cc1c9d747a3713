# Mooring-QP final database, DEF, netlist and parasitics
source flow/common.tcl
read_stage 16_leaf_fanout
# Nets that the extractor would take in parts, written again as one tree (flow/wire_order_find.tcl)
source flow/wire_order.tcl
wire_order_apply $build/wire_order_encoding.tcl

# Checks
check_placement
check_supplies
# Antenna diodes beside the SRAM pins and the cells that SRAM outputs drive
source flow/macro_diodes.tcl
check_macro_diodes $build/final_diodes.rpt
set report [open $build/final_report.txt w]
if {[report_reserved_leaf $report] eq ""} {
    close $report
    utl::error FLW 75 "no ungated leaf of $leaf_sinks sinks or fewer within $leaf_reach um of the saturation logic"
}
write_scan_chains final

# Names
# write_verilog escapes a name with brackets or dots, but not one that starts with a digit, such as the
# route repair's buffers (9_route_repair_far_014943), which left the netlist unreadable. Such instances and
# nets take the prefix i_ or n_ here, in the database too, so that every view names them alike.
set block [ord::get_db_block]
set renamed 0
foreach {objects prefix find} [list [$block getInsts] i_ findInst [$block getNets] n_ findNet] {
    foreach object $objects {
        set name [$object getName]
        if {![string is digit [string index $name 0]]} {
            continue
        }
        if {[$block $find $prefix$name] ne "NULL" || ![$object rename $prefix$name]} {
            utl::error FLW 117 "cannot rename $name to $prefix$name"
        }
        incr renamed
    }
}
utl::info FLW 118 "$renamed names that start with a digit renamed"

# Outputs
# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# Parasitics
# The kit's extraction rules are nominal. Sign-off takes its slow and fast corners about 11% above and
# below them, and so do these files.
extract_nominal
adjust_rc -res_factor $rc_spread(slow) -cc_factor $rc_spread(slow) -gndc_factor $rc_spread(slow)
write_spef $build/final_slow.spef
set factor [expr {$rc_spread(fast) / $rc_spread(slow)}]
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $build/final_fast.spef

# Figures
puts $report [string trim [read [open $build/12_repair_last_report.txt]]]
puts $report [string trim [read [open $build/14_recovery_report.txt]]]
puts $report [string trim [read [open $build/15_port_skew_report.txt]]]
puts $report [string trim [read [open $build/16_leaf_fanout_report.txt]]]
write_stage_summary $report
close $report
puts [read [open $build/final_report.txt]]
write_stage_image final_layout layout
