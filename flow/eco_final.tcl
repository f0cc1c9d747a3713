# Revision B final database, DEF, netlist, scan chains and parasitics
source flow/common.tcl
source flow/settings/eco.tcl
read_stage eco_drive
# Nets that the extractor would take in parts, written again as one tree (flow/wire_order_find.tcl)
source flow/wire_order.tcl
wire_order_apply $build/wire_order_encoding.tcl
check_placement
check_supplies
# Antenna diodes beside the SRAM pins and the cells that SRAM outputs drive
source flow/macro_diodes.tcl
check_macro_diodes $build/final_diodes.rpt
set block [ord::get_db_block]

# Scan chains, traced from each scan output back to its scan input
set text ""
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order {}
    lassign [source_through_buffers [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]] kind inst
    while {$kind eq "pin" && [$inst findITerm $scan_data_pin] ne "NULL" && [llength $order] < 100000} {
        set order [linsert $order 0 [$inst getName]]
        lassign [source_through_buffers [[$inst findITerm $scan_data_pin] getNet]] kind inst
    }
    if {$kind ne "port" || $inst ne "$scan_in_port\[$chain\]"} {
        utl::error FLW 220 "chain $chain does not reach $scan_in_port\[$chain\] from $scan_out_port\[$chain\]"
    }
    append text "chain $chain [llength $order]\n"
    foreach inst_name $order {
        append text "  $inst_name\n"
    }
}
set file [open $build/final_scan_chains.txt w]
puts -nonewline $file $text
close $file

# Names that start with a digit would break the netlist, as in revision A's final stage
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string is digit [string index [$object getName] 0]]} {
        utl::error FLW 221 "[$object getName] starts with a digit"
    }
}

save_stage final
write_def $build/final.def
write_verilog $build/final.v

# Parasitics, at the corners' spread from the kit's nominal rules
extract_nominal
adjust_rc -res_factor $rc_spread(slow) -cc_factor $rc_spread(slow) -gndc_factor $rc_spread(slow)
write_spef $build/final_slow.spef
set factor [expr {$rc_spread(fast) / $rc_spread(slow)}]
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $build/final_fast.spef

set report [open $build/final_report.txt w]
puts $report [string trim [read [open $build/eco_route_report.txt]]]
puts $report [string trim [read [open $build/eco_repair_report.txt]]]
puts $report [string trim [read [open $build/eco_repair2_report.txt]]]
puts $report [string trim [read [open $build/eco_drive_report.txt]]]
close $report
puts [read [open $build/final_report.txt]]
write_stage_image final_layout layout
