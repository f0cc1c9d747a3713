# Gate-level workload power: the simulation netlist, then the power on its activity
proc fail {reason} {
    puts "power-gate: FAIL $reason"
    exit 1
}

set phase $::env(GATE_PHASE)
set database $::env(GATE_DB)
set work $::env(GATE_WORK)

# Netlist
# Fill and decap cells carry no signal and only slow the simulation down.
if {$phase eq "netlist"} {
    if {[catch {read_db $database} message]} {
        fail "$database not read: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "$database holds no design"
    }
    set fillers {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
                lappend fillers [$master getName]
            }
        }
    }
    set left_out 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fillers} {
            incr left_out
        }
    }
    write_verilog -remove_cells $fillers $work/netlist.v
    puts "power-gate: netlist of [expr {[llength [$block getInsts]] - $left_out}] instances, $left_out fill and decap cells left out"
    exit 0
}
if {$phase ne "power"} {
    fail "unknown phase $phase"
}

# Power at the typical corner
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
set spef_file $::env(GATE_SPEF)
set saif_file $::env(GATE_SAIF)
set report_file $::env(GATE_REPORT)
foreach path [list $database $spef_file $saif_file] {
    if {![file isfile $path]} {
        fail "$path not found"
    }
}

# Macro views
# The activity propagation does not pass a register's clock-to-output arc, and the macros' read data have
# no other arc, so those nets would keep no activity at all. Each macro view is read without its A_CLK to
# A_DOUT arc, which makes the read data start points that take the simulated activity. Their slews then
# read zero, which leaves out a little input power at the capture flops.
proc read_data_start {lib} {
    global work
    set text [read [set channel [open $lib]]]
    close $channel
    set bus [string first "bus(A_DOUT)" $text]
    set start [string first "timing()" $text $bus]
    if {$bus < 0 || $start < 0} {
        fail "[file tail $lib] has no A_DOUT timing group"
    }
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        switch -- [string index $text $end] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} break }
        }
    }
    set arc [string range $text $start $end]
    if {![regexp {related_pin\s*:\s*"A_CLK"} $arc] || ![regexp {timing_type\s*:\s*rising_edge} $arc]} {
        fail "[file tail $lib]: the first A_DOUT timing group is not the A_CLK rising-edge arc"
    }
    set copy $work/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel [string replace $text $start $end]
    close $channel
    return $copy
}

set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend corner_libs(typ) [read_data_start $platform_dir/lib/${master}_typ_1p20V_25C.lib]
}
set rc_spread(typ) 1.0
set ::env(FLOW_CORNERS) typ
read_kit
if {[catch {read_db $database} message]} {
    fail "$database not read: $message"
}
if {[catch {read_spef $spef_file} message]} {
    fail "$spef_file not read: $message"
}
set ::clock_tree_built 1
read_constraints func

# Activity
# The bench instantiates the core as dut.
utl::teeStringBegin
set failed [catch {read_saif -scope mooring_qp_tb/dut $saif_file} message]
set text [utl::teeStringEnd]
if {$failed} {
    if {[regexp -line {^\[ERROR (\S+)\] .* line (\d+)} $text -> code line]} {
        set message "$code at line $line"
    }
    fail "$saif_file not read: $message"
}
set power [sta::design_power [sta::cmd_scene]]

# Annotation
# Ungated clock pins take the clock's own activity, which the timer puts ahead of the file's.
set pins 0
set origins [dict create saif 0 clock 0]
set missing {}
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {saif clock} && [llength $missing] < 10} {
            lappend missing [get_full_name $pin]
        }
    }
}
if {$pins == 0} {
    fail "$database has no cell pins"
}
set share [expr {100.0 * [dict get $origins saif] / $pins}]
set others [expr {$pins - [dict get $origins saif] - [dict get $origins clock]}]

# Report
set duration ""
set channel [open $saif_file]
while {[gets $channel line] >= 0 && $duration eq ""} {
    regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration
    regexp {^\s*\(TIMESCALE\s+(\d+)\s*(\S+)\)} $line -> scale unit
}
close $channel
set report [open $report_file w]
puts $report [format "%-18s %s" database $database]
puts $report [format "%-18s %s" parasitics $spef_file]
puts $report [format "%-18s %s" activity $saif_file]
if {$duration ne "" && $unit eq "ps"} {
    puts $report [format "%-18s %.3f us" "simulated" [expr {$duration * $scale * 1e-6}]]
}
puts $report [format "%-18s %d of %d pins from the simulation (%.2f %%), %d from the clock, %d without" \
    "annotated" [dict get $origins saif] $pins $share [dict get $origins clock] $others]
puts $report ""
puts $report [format "%-18s %10s %10s %10s %10s" "mW" internal switching leakage total]
foreach group {total sequential combinational clock macro} index {0 1 2 3 4} {
    set values {}
    for {set item 0} {$item < 4} {incr item} {
        lappend values [expr {1e3 * [lindex $power [expr {4 * $index + $item}]]}]
    }
    puts $report [format "%-18s %10.3f %10.3f %10.4f %10.3f" $group {*}$values]
}
close $report
puts [string trimright [read [set channel [open $report_file]]]]
close $channel

if {$share < 95.0} {
    fail "$saif_file annotates [format %.2f $share] % of the pins, below 95 %, first without: [join $missing {, }]"
}
puts "power-gate: report in $report_file"
