# Slack of the clock-gate enables that the stream ports drive, at the gates, one corner a session
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
set database $::env(PORT_ENABLES_DB)
set spef $::env(PORT_ENABLES_SPEF)
set report_file $::env(PORT_ENABLES_FILE)
foreach path [list $database $spef] {
    if {![file isfile $path]} {
        utl::error FLW 350 "port enables: $path not found"
    }
}
read_kit
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set report [open $report_file w]
puts $report "$::flow_corners corner: clock gates whose enable a stream port drives"
foreach port {s_axis_tvalid s_axis_tlast m_axis_tready} {
    set gates {}
    foreach cell [get_fanout -from [get_ports $port] -flat -only_cells -endpoints_only] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend gates [get_full_name $cell]
        }
    }
    if {![llength $gates]} {
        puts $report [format "  %-14s no clock gate" $port]
        continue
    }
    set sinks 0
    set worst_setup ""
    set worst_hold ""
    foreach gate $gates {
        foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                if {[[$load getMaster] getName] in $buffer_cells} {
                    incr sinks [expr {[llength [[[$load findITerm X] getNet] getITerms]] - 1}]
                } else {
                    incr sinks
                }
            }
        }
        set pin [get_pins $gate/GATE]
        set setup [slack_of -from [get_ports $port] -to $pin -path_delay max]
        set hold [slack_of -from [get_ports $port] -to $pin -path_delay min]
        if {$setup eq "" || $hold eq ""} {
            utl::error FLW 351 "port enables: no timed path from $port to $gate/GATE"
        }
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    puts $report [format "  %-14s %3d gates, %4d registers  setup %7.3f ns  hold %7.3f ns" $port [llength $gates] \
        $sinks $worst_setup $worst_hold]
}
close $report
puts [read [open $report_file]]
