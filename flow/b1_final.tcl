# Mooring-QP revision B1 final database, DEF, netlist, scan chains and parasitics, from the spliced DEF
source flow/common.tcl
source flow/settings/b1.tcl
read_kit
read_def $build/b1_spliced.def
# Nets that the extractor would take in parts, written again as one tree (flow/wire_order_find.tcl)
source flow/wire_order.tcl
wire_order_apply $build/wire_order_encoding.tcl
set block [ord::get_db_block]
set file [open $build/b1_dont_touch.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        utl::error FLW 330 "revision B1: $kind $name of the dont_touch list is missing"
    }
    $object setDoNotTouch true
}
close $file
check_placement
check_supplies
# Antenna diodes beside the SRAM pins and the cells that SRAM outputs drive
source flow/macro_diodes.tcl
check_macro_diodes $build/final_diodes.rpt

# Antennas of the new wiring; no diode may be added
utl::teeStringBegin
check_antennas -report_file $build/b1_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $text -> antennas]} {
    utl::error FLW 331 "check_antennas gave no count"
}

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
        utl::error FLW 332 "chain $chain does not reach $scan_in_port\[$chain\] from $scan_out_port\[$chain\]"
    }
    append text "chain $chain [llength $order]\n"
    foreach inst_name $order {
        append text "  $inst_name\n"
    }
}
set file [open $build/final_scan_chains.txt w]
puts -nonewline $file $text
close $file

save_stage final
write_def $build/final.def
write_verilog $build/final.v

extract_nominal
adjust_rc -res_factor $rc_spread(slow) -cc_factor $rc_spread(slow) -gndc_factor $rc_spread(slow)
write_spef $build/final_slow.spef
set factor [expr {$rc_spread(fast) / $rc_spread(slow)}]
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $build/final_fast.spef

set report [open $build/final_report.txt w]
puts $report "antenna nets       $antennas"
close $report
puts [read [open $build/final_report.txt]]
write_stage_image final_layout layout
if {$antennas > 0} {
    utl::error FLW 333 "$antennas antenna nets, in $build/b1_antennas.rpt"
}
