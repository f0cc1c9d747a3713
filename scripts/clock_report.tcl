# Register clock arrival by cell band, functional mode, one corner
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
set corner $::env(FLOW_CORNERS)
set database $::env(CLOCK_REPORT_DB)
set spef $::env(CLOCK_REPORT_SPEF)
set report_file $::env(CLOCK_REPORT_FILE)
if {[llength $corner] != 1} {
    utl::error FLW 301 "clock report: one corner per session, not '$corner'"
}
foreach path [list $database $spef] {
    if {![file isfile $path]} {
        utl::error FLW 302 "clock report: $path not found"
    }
}

# Design and parasitics
# The SDC propagates the clocks once the tree is built.
read_kit
read_db $database
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints func

# Bands
# As the clock tree stage splits them: a sink belongs to the stretch of core between the middles of the
# macro rows that holds its centre. The stretch above R's middle lies in the R band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_names {south vector mac r}
set splits {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
            lappend splits [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
set splits [lsort -integer -unique $splits]
if {[llength $splits] < 3} {
    utl::error FLW 303 "clock report: [llength $splits] macro rows inside the core, expected at least 3"
}

proc band_of {inst} {
    global splits dbu band_names
    set y [expr {[lindex [inst_centre $inst] 1] * $dbu}]
    set band 0
    foreach split $splits {
        if {$y > $split} {
            incr band
        }
    }
    return [lindex $band_names [expr {min($band, [llength $band_names] - 1)}]]
}

# Arrivals
# Each pin's early and late arrival of its clock's rising edge, less the edge's own time
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    if {[llength $clocks] > 1} {
        utl::error FLW 304 "clock report: [get_full_name $pin] has the clocks [lmap clock $clocks {get_name $clock}]"
    }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [$clock time rise]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set group [expr {[[$inst getMaster] isBlock] ? "sram" : [band_of $inst]}]
    dict lappend arrivals [list $group [get_name $clock]] [list $early $late]
    if {$group ne "sram"} {
        dict lappend arrivals [list block [get_name $clock]] [list $early $late]
    }
}

# Table
# earliest is the least early arrival, latest the greatest late arrival, and mean the mean of each pin's
# midpoint between the two, as the port budgets take it.
set text [format "Register clock arrival, functional mode, %s corner\n" $corner]
append text "database    $database\nparasitics  $spef\n\n"
append text [format "%-8s %-9s %9s %9s %9s %9s\n" band clock registers earliest latest mean]
foreach group [concat $band_names block sram] {
    foreach clock {clk axil_clk} {
        if {![dict exists $arrivals [list $group $clock]]} {
            continue
        }
        set pins [dict get $arrivals [list $group $clock]]
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {expr {([lindex $pin 0] + [lindex $pin 1]) / 2}}]] / [llength $pins]}]
        append text [format "%-8s %-9s %9d %9.3f %9.3f %9.3f\n" $group $clock [llength $pins] $earliest $latest $mean]
    }
}
foreach row {{block clk} {block axil_clk} {sram clk}} {
    if {![dict exists $arrivals $row]} {
        utl::error FLW 305 "clock report: no register clock pins for the row '$row'"
    }
}
append text [format "\nport budget reference (mean_clock_arrival): clk %.3f ns, axil_clk %.3f ns\n" \
    [mean_clock_arrival clk] [mean_clock_arrival axil_clk]]
if {$unclocked} {
    append text "$unclocked register clock pins carry no clock and are left out\n"
}

set file [open $report_file.partial w]
puts -nonewline $file $text
close $file
file rename -force $report_file.partial $report_file
puts -nonewline $text
