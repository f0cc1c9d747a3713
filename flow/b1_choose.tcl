# Mooring-QP revision B1: the spare groups of the change, chosen by the slack read-out on the database it starts from
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads
source flow/settings/b1.tcl
source flow/b1_find.tcl
source flow/b1_rule.tcl
set ::env(FLOW_CORNERS) slow
file delete -force $build/b1_groups.tcl
read_kit
read_db $::env(B1_START)
set block [ord::get_db_block]

# A bad case plants its fault in the database in memory, or raises a need
if {[info exists ::env(B1_CASE)] && $::env(B1_CASE) ne ""} {
    source $::env(B1_CASE)
}

set revision [expr {[info exists ::env(B1_BASE_REVISION)] ? $::env(B1_BASE_REVISION) : "B"}]
set nets [b1_find $revision 2]
set hold [b1_read_hold]

read_wire_rc
read_spef $::env(B1_START_SPEF)_slow.spef
set ::clock_tree_built 1
read_constraints func
set setup [b1_read_setup $nets]
set full [b1_full_taps $nets $revision]

# Spare pins under a held Metal2 wire, from b1_access.py on the same database
set access_file $build/b1_access.txt
if {![file isfile $access_file]} {
    utl::error FLW 386 "revision B1: no list of blocked spare pins in $access_file, which b1_access.py writes"
}
set blocked [dict create]
set file [open $access_file]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] < 3} {
        utl::error FLW 386 "revision B1: unread line in $access_file: $line"
    }
    dict lappend blocked [lindex $line 0] "[lindex $line 1] under [lrange $line 2 end]"
}
close $file

# Groups whose spares are free, for each part
set parts [b1_revision_parts $revision]
set groups {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        lappend groups [string range [$inst getName] 0 end-5]
    }
}
set groups [lsort $groups]
set not_free {}
foreach part $parts {
    set free($part) {}
    foreach group $groups {
        set fault {}
        foreach function [dict get $b1_parts $part] {
            set inst [$block findInst ${group}_$function]
            if {$inst eq "NULL"} {
                set fault [list 0 "${group}_$function does not exist"]
            } else {
                set fault [b1_spare_fault $inst]
            }
            if {![llength $fault] && [dict exists $blocked ${group}_$function]} {
                set fault [list 0 "${group}_$function: pin [join [dict get $blocked ${group}_$function] {, }],\
a held Metal2 wire"]
            }
            if {[llength $fault]} {
                break
            }
        }
        if {[llength $fault]} {
            lappend not_free "$part in $group: [lindex $fault 1]"
        } else {
            lappend free($part) $group
            set is_free($part,$group) 1
        }
    }
}

# Groups named in the settings
foreach {part group} $b1_pinned_groups {
    if {$part ni $parts} {
        utl::error FLW 383 "revision B1: b1_pinned_groups names a part $part, which revision $revision does not have"
    }
    if {![info exists is_free($part,$group)]} {
        utl::error FLW 383 "revision B1: b1_pinned_groups puts the $part part in $group, whose spares for it are not free"
    }
}

# Flag buffer
# It goes beside the flag's read net, so that the net gains one short branch and the wire to the
# interrupt gates hangs on the buffer.
set flag {}
if {"flag" in $parts} {
    if {[dict exists $b1_pinned_groups flag]} {
        set flag [list flag [dict get $b1_pinned_groups flag]]
    } else {
        set nearest ""
        foreach group $free(flag) {
            set reach 1e9
            foreach net [dict get $nets flag_read] {
                set reach [expr {min($reach, [b1_tap_reach $net [b1_spare [list flag $group] flag buf2_0]])}]
            }
            if {$nearest eq "" || $reach < $nearest} {
                set nearest $reach
                set flag [list flag $group]
            }
        }
    }
    if {![llength $flag]} {
        utl::error FLW 384 "revision B1: no spare group has a free buffer for the saturation flag"
    }
}

# Candidates
# The register, the interrupt gates and the read-back gates take one group or are split over two.
set choices {}
foreach first $free(register) {
    if {[info exists is_free(interrupt,$first)] && [info exists is_free(read_back,$first)]} {
        lappend choices [list $first $first $first]
    }
    foreach second $groups {
        if {$second eq $first} {
            continue
        }
        if {[info exists is_free(interrupt,$first)] && [info exists is_free(read_back,$second)]} {
            lappend choices [list $first $first $second]
        }
        if {[info exists is_free(interrupt,$second)] && [info exists is_free(read_back,$first)]} {
            lappend choices [list $first $second $first]
        }
        if {[info exists is_free(interrupt,$second)] && [info exists is_free(read_back,$second)]} {
            lappend choices [list $first $second $second]
        }
    }
}

# Read select of two nets
# Its MUX2 takes the free group nearest both nets, or the next one where that is the register's group.
set selects {}
if {"read_select" in $parts} {
    if {[dict exists $b1_pinned_groups read_select]} {
        set selects [list [dict get $b1_pinned_groups read_select]]
    } else {
        set ranked {}
        foreach group $free(read_select) {
            set reach 0.0
            foreach net [dict get $nets address2] {
                set reach [expr {max($reach, [b1_tap_reach $net [b1_spare [list read_select $group] read_select mux2]])}]
            }
            lappend ranked [list $reach $group]
        }
        set selects [lmap entry [lrange [lsort -real -index 0 $ranked] 0 1] {lindex $entry 1}]
    }
    if {![llength $selects]} {
        utl::error FLW 384 "revision B1: no spare group has a free MUX2 for the read select"
    }
}
proc select_group {register} {
    global selects
    foreach group $selects {
        if {$group ne $register} {
            return [list read_select $group]
        }
    }
    return {}
}

# Worst margin of the rows whose labels match one of the patterns, and the row that sets it
proc worst_margin {rows patterns} {
    set worst ""
    set worst_label ""
    foreach row $rows {
        lassign $row label name slack need
        foreach pattern $patterns {
            if {[string match $pattern $label]} {
                set margin [expr {[b1_timed $slack] ? $slack - $need : -999.0}]
                if {$worst eq "" || $margin < $worst} {
                    set worst $margin
                    set worst_label $label
                }
                break
            }
        }
    }
    if {$worst eq ""} {
        return [list - ""]
    }
    return [list [format %.3f $worst] $worst_label]
}

# A candidate is {met, worst setup margin, groups, wire, choice, worst row, hold margin, pinned, and the
# margins of IRQ_ENABLE, read_data[2], irq_request and the taps}
set setup_rows {{IRQ_ENABLE *} {read_data*} {irq_request*} {tap *} {moved *} {recovery *}}
set candidates {}
foreach choice $choices {
    lassign $choice register interrupt read_back
    set chosen [list register $register interrupt $interrupt read_back $read_back {*}$flag]
    if {"read_select" in $parts} {
        set select [select_group $register]
        if {![llength $select]} {
            continue
        }
        lappend chosen {*}$select
    }
    set plan [b1_plan $full $chosen $setup]
    set rows [b1_rows $nets $chosen $setup $hold 0 $plan]
    set wire 0.0
    foreach element [b1_reaches $nets $chosen $plan] {
        set wire [expr {$wire + [lindex $element 2]}]
    }
    set pinned 1
    foreach {part group} $b1_pinned_groups {
        if {[dict get $chosen $part] ne $group} {
            set pinned 0
        }
    }
    lassign [worst_margin $rows $setup_rows] margin worst_label
    set candidate [list [expr {![llength [b1_faults $rows]]}] $margin [llength [lsort -unique $choice]] \
        [format %.1f $wire] $choice $worst_label [lindex [worst_margin $rows {{hold *} {removal *}}] 0] $pinned]
    foreach patterns {{{IRQ_ENABLE *}} {{read_data*}} {{irq_request*}} {{tap *} {moved *}}} {
        lappend candidate [lindex [worst_margin $rows $patterns] 0]
    }
    lappend candidates $candidate
}
if {![llength $candidates]} {
    utl::error FLW 384 "revision B1: no spare group has the free spares of the register, interrupt and read-back parts"
}

# Ranking: candidates that meet every need first, then the larger worst setup margin, fewer groups, less new
# wire and the names. Each sort keeps the order of the one before among equals.
set candidates [lsort -index 4 $candidates]
set candidates [lsort -real -index 3 $candidates]
set candidates [lsort -integer -index 2 $candidates]
set candidates [lsort -real -decreasing -index 1 $candidates]
set candidates [lsort -integer -decreasing -index 0 $candidates]
set ranked {}
foreach candidate $candidates {
    lappend ranked [linsert $candidate end [expr {[llength $ranked] + 1}]]
}
set candidates $ranked
set free_best [lindex $candidates 0]
set best ""
foreach candidate $candidates {
    if {[lindex $candidate 7]} {
        set best $candidate
        break
    }
}
if {$best eq ""} {
    utl::error FLW 385 "revision B1: no candidate has the groups that b1_pinned_groups names"
}
lassign $best met margin count wire choice
set chosen [list register [lindex $choice 0] interrupt [lindex $choice 1] read_back [lindex $choice 2] {*}$flag]
if {"read_select" in $parts} {
    lappend chosen {*}[select_group [lindex $choice 0]]
}
set plan [b1_plan $full $chosen $setup]
set rows [b1_rows $nets $chosen $setup $hold 1 $plan]
set faults [b1_faults $rows]

# Report
proc choice_text {chosen} {
    set words {}
    foreach {part group} $chosen {
        lappend words "$part $group"
    }
    return [join $words {, }]
}

set header [format "  %5s  %-15s %-15s %-15s %6s  %-22s %7s %7s %7s %7s %7s %7s  %s" rank register interrupt \
    read_back groups "worst setup row" setup IRQ_EN read irq taps hold "wire (um)"]
proc candidate_line {candidate} {
    lassign $candidate met margin count wire choice label hold pinned enable read request taps rank
    return [format "  %5d  %-15s %-15s %-15s %6d  %-22s %7s %7s %7s %7s %7s %7s  %s%s" $rank {*}$choice $count $label \
        $margin $enable $read $request $taps $hold $wire [expr {$met ? "" : "  short"}]]
}

set report {}
lappend report "Spare groups of revision B1 on [file normalize $::env(B1_START)] (revision $revision)"
lappend report "Choice: [choice_text $chosen]"
lappend report [format "Worst setup margin %s ns (%s), hold margin %s ns, %s um of new wire" $margin \
    [lindex $best 5] [lindex $best 6] $wire]
lappend report "Rule: the register, the interrupt gates and the read-back gates take one group whose spares are free, or are\
split over two, the flag buffer takes the group nearest the flag's read net, and a read select of two nets takes the\
MUX2 of the group nearest both, other than the register's. A tap that would take its net over\
the fanout limit of $b1_fanout_limit goes on the copy of the net nearest its spare that has room and keeps the tap's cost,\
or else moves the net's load nearest a free size-2 buffer of the spare's group onto that buffer. A candidate that meets\
every need ranks first, then the larger worst setup margin to 1 ps, fewer groups, less new wire (taps and links) and the\
names."
if {[llength $b1_pinned_groups]} {
    set alone [choice_text [list register [lindex $free_best 4 0] interrupt [lindex $free_best 4 1] \
        read_back [lindex $free_best 4 2]]]
    lappend report "Pinned by b1_pinned_groups in the settings: [choice_text $b1_pinned_groups]. Unpinned, the\
register, interrupt and read-back parts would take: $alone (rank 1)."
} else {
    lappend report "Pinned: none (b1_pinned_groups is empty)."
}
lappend report ""
lappend report {*}[b1_plan_lines $full $plan]
lappend report ""
lappend report "Needs of the chosen groups (ns), setup at the slow corner and hold at the fast corner"
lappend report {*}[b1_row_lines $rows]
lappend report ""
set shown [expr {min(20, [llength $candidates])}]
lappend report "Candidates, best first: $shown of [llength $candidates] (margins in ns; IRQ_EN is the worse of bits 0 and 1)"
lappend report $header
foreach candidate [lrange $candidates 0 [expr {$shown - 1}]] {
    lappend report [candidate_line $candidate]
}
lappend report ""
lappend report "Each group alone"
lappend report $header
foreach candidate $candidates {
    if {[lindex $candidate 2] == 1} {
        lappend report [candidate_line $candidate]
    }
}
lappend report ""
lappend report "Parts whose spares are not free in a group: [expr {[llength $not_free] ? [join $not_free {; }] : {none}}]"

if {[llength $faults] && [llength $b1_pinned_groups]} {
    set verdict "b1-choose: FAIL the groups that b1_pinned_groups names miss a need; [choice_text $chosen] leaves\
[join $faults {; }]"
} elseif {[llength $faults]} {
    set verdict "b1-choose: FAIL no choice of spare groups meets every need; the best, [choice_text $chosen], leaves\
[join $faults {; }]"
} else {
    set verdict "b1-choose: PASS [choice_text $chosen], worst setup margin $margin ns ([lindex $best 5]),\
of [llength $candidates] candidates"
}
lappend report $verdict
set out [open $build/b1_choose.txt w]
puts $out [join $report \n]
close $out
puts [join $report \n]
if {[llength $faults]} {
    exit 1
}

set out [open $build/b1_groups.tcl.partial w]
puts $out "# Spare groups of revision B1 on [file normalize $::env(B1_START)], chosen by b1_choose"
puts $out [list set b1_groups $chosen]
if {[dict size $plan]} {
    puts $out [list set b1_full_plan [b1_plan_names $plan]]
}
close $out
file rename -force $build/b1_groups.tcl.partial $build/b1_groups.tcl
