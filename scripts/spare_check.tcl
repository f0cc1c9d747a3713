# Spare cells for metal-only changes
proc fail {reason} {
    puts "spare-check: FAIL $reason"
    exit 1
}

set settings [file join [file dirname [info script]] .. flow settings]
foreach name {kit synth scan floorplan place cts} {
    if {[catch {source $settings/$name.tcl} message]} {
        fail "flow settings $name.tcl not read: $message"
    }
}

proc environment {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set stage [environment SPARE_STAGE]
if {$stage ni {place final}} {
    fail "SPARE_STAGE is $stage, not place or final"
}

# Database
set db_path [environment SPARE_DB]
if {![file isfile $db_path]} {
    fail "database $db_path not found"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $db_path} message]} {
    fail "database $db_path not read: $message"
}
set chip [$db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL" || [llength [[$chip getBlock] getInsts]] == 0} {
    fail "database $db_path holds no cells"
}
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]
foreach port [list $clock_port $scan_enable_port] {
    if {[$block findBTerm $port] eq "NULL"} {
        fail "database $db_path has no port $port"
    }
}

# Chains file, as the flow writes it
set chains_path [environment SPARE_CHAINS]
if {![file isfile $chains_path]} {
    fail "chains file $chains_path not found"
}
set chains [dict create]
set chain ""
set file [open $chains_path]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\d+)$} $line -> chain count]} {
        dict set chains $chain {}
        set length($chain) $count
    } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    } elseif {[string trim $line] ne ""} {
        fail "chains file $chains_path: line not understood: $line"
    }
}
close $file
if {[dict size $chains] == 0} {
    fail "chains file $chains_path lists no chain"
}
dict for {chain order} $chains {
    if {[llength $order] != $length($chain)} {
        fail "chains file $chains_path gives chain $chain $length($chain) flops but lists [llength $order]"
    }
}

# Grid report of the placement stage
set grid_path [environment SPARE_GRID]
if {![file isfile $grid_path]} {
    fail "grid report $grid_path not found"
}
set grid [dict create]
set grid_total ""
set file [open $grid_path]
while {[gets $file line] >= 0} {
    if {[regexp {^(\w+)\s+[\d.]+\s+[\d.]+\s+\d+\s+\d+\s+[\d.]+\s+[\d.]+\s+(\d+)$} $line -> band groups]} {
        dict incr grid $band $groups
    } elseif {![regexp {^group extent [\d.]+ um, (\d+) groups$} $line -> grid_total] &&
        ![string match "region *" $line] && [string trim $line] ne ""} {
        fail "grid report $grid_path: line not understood: $line"
    }
}
close $file
if {$grid_total eq "" || $grid_total != [tcl::mathop::+ 0 {*}[dict values $grid]]} {
    fail "grid report $grid_path: the regions do not add up to its total of groups"
}

# Spares used by a metal-only change, as its script lists them: name, master, each pin's net, and the
# inputs left on their tie on purpose (such as the A0 of a MUX2 used as an AND)
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {![file isfile $::env(SPARE_USED)]} {
        fail "used spares list $::env(SPARE_USED) not found"
    }
    set file [open $::env(SPARE_USED)]
    foreach line [split [string trim [read $file]] \n] {
        if {[catch {lassign $line name master pins kept_ties} message] || [llength $line] != 4 \
                || [llength $pins] % 2} {
            fail "used spares list: unread line $line"
        }
        foreach pin $kept_ties {
            if {![dict exists $pins $pin]} {
                fail "used spares list: $name keeps $pin on its tie but lists no net for it"
            }
        }
        dict set used $name [list $master $pins $kept_ties]
    }
    close $file
    if {![dict size $used]} {
        fail "used spares list $::env(SPARE_USED) is empty"
    }
}

# Bad case
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
    source $::env(SPARE_CASE)
}

set failed {}
proc verdict {part ok detail} {
    global failed
    puts "spare-check: [expr {$ok ? "PASS" : "FAIL"}] $part: $detail"
    if {!$ok} {
        lappend failed "$part: $detail"
    }
}
proc judge {part problems detail} {
    if {[llength $problems]} {
        set count [llength $problems]
        verdict $part 0 "$count [expr {$count == 1 ? "fault" : "faults"}]: [join [lrange $problems 0 2] ", "]"
    } else {
        verdict $part 1 $detail
    }
}

proc net_driver {net} {
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
    }
    return NULL
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The source of a net through the given cells: {port NAME depth}, {pin ITERM depth} or {none "" depth}
proc source_through {net cells} {
    set depth 0
    while {$net ne "NULL" && $depth < 1000} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $depth]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        if {[[[$driver getInst] getMaster] getName] ni $cells} {
            return [list pin $driver $depth]
        }
        set net [pin_net [$driver getInst] A]
        incr depth
    }
    return [list none "" $depth]
}

proc source_name {kind source} {
    switch $kind {
        port {return "port $source"}
        pin {return "[[$source getInst] getName]/[[$source getMTerm] getName]"}
        default {return "no driver"}
    }
}

# Groups by name
set functions [dict create]
foreach {function master_name} $spare_group {
    dict set functions $function $master_name
}
set groups [dict create]
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[regexp {^(spare_([a-z]+)_\d+)_(\w+)$} $name -> prefix band function] && [dict exists $spare_reach $band]} {
        dict set groups $prefix $function $inst
    } else {
        lappend strays "$name in no group"
    }
}

# Groups
set problems $strays
dict for {band count} $grid {
    for {set index 0} {$index < $count} {incr index} {
        set planned([format "spare_%s_%02d" $band $index]) 1
    }
}
foreach prefix [lsort [array names planned]] {
    if {![dict exists $groups $prefix]} {
        lappend problems "$prefix missing"
    }
}
dict for {prefix cells} $groups {
    if {![info exists planned($prefix)]} {
        lappend problems "$prefix not made by the grid"
    }
    dict for {function master_name} $functions {
        if {![dict exists $cells $function]} {
            lappend problems "$prefix lacks $function"
            continue
        }
        set inst [dict get $cells $function]
        if {[[$inst getMaster] getName] ne $master_name} {
            lappend problems "[$inst getName] is [[$inst getMaster] getName] not $master_name"
        }
        if {[$inst isDoNotTouch] != ($function ne "flop" && ![dict exists $used [$inst getName]])} {
            lappend problems "[$inst getName] [expr {[$inst isDoNotTouch] ? "is" : "is not"}] dont_touch"
        }
    }
    foreach function [dict keys $cells] {
        if {![dict exists $functions $function]} {
            lappend problems "${prefix}_$function is no cell of spare_group"
        }
    }
}
set group_count [dict size $groups]
if {!$group_count} {
    lappend problems "no spare groups"
}
judge groups $problems "$group_count groups as the grid made them ([join [lmap {band count} $grid {list $band $count}] ", "]),\
    each with the [dict size $functions] cells of spare_group"

# Gates
set problems {}
set gate_count 0
dict for {prefix cells} $groups {
    dict for {function inst} $cells {
        if {$function eq "flop" || [string match tie* $function] || ![dict exists $functions $function]} {
            continue
        }
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        incr gate_count
        foreach iterm [$inst getITerms] {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || ![string match ${prefix}_tie* [[$driver getInst] getName]]} {
                    lappend problems "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}] not a tie of $prefix"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [lmap bterm [$net getBTerms] {concat port [$bterm getName]}]
                foreach load [$net getITerms] {
                    if {$load ne $iterm} {
                        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                    }
                }
                if {[llength $loads]} {
                    lappend problems "$pin drives [join [lrange $loads 0 1] " and "]"
                }
            }
        }
    }
}
if {!$gate_count} {
    lappend problems "no spare gates"
}
judge gates $problems "$gate_count unused spare gates, every input on a tie of its group, every output open"

# Ties
set problems {}
set tie_count 0
set most 0
dict for {prefix cells} $groups {
    dict for {function inst} $cells {
        if {![string match tie* $function]} {
            continue
        }
        incr tie_count
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend problems "[$inst getName] drives a port"
        }
        set loads 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} {
                continue
            }
            incr loads
            if {![string match ${prefix}_* [$load getName]]} {
                lappend problems "[$inst getName] drives [$load getName]/[[$iterm getMTerm] getName] outside its group"
            }
        }
        set most [expr {max($most, $loads)}]
        if {$loads > $max_fanout} {
            lappend problems "[$inst getName] drives $loads loads over the limit of $max_fanout"
        }
    }
}
if {!$tie_count} {
    lappend problems "no spare ties"
}
judge ties $problems "$tie_count spare ties drive their own groups only, at most $most loads (limit $max_fanout)"

# Flops
set places [dict create]
dict for {chain order} $chains {
    foreach position [lsearch -all -glob $order spare_*] {
        dict lappend places [lindex $order $position] [list $chain $position]
    }
}
set path_cells [concat $buffer_cells $delay_cells]
set flop_master [dict get $functions flop]
set problems {}
set flops {}
dict for {prefix cells} $groups {
    if {![dict exists $cells flop] || [[[dict get $cells flop] getMaster] getName] ne $flop_master} {
        continue
    }
    set flop [dict get $cells flop]
    set name [$flop getName]
    lappend flops $flop

    # Ties and scan enable; a used flop's D and RESET_B are judged with the used spares
    foreach {pin pattern} [list D ${prefix}_tielo_* RESET_B ${prefix}_tiehi] {
        if {[dict exists $used $name]} {
            continue
        }
        set driver [net_driver [pin_net $flop $pin]]
        if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
            lappend problems "$name/$pin not on [string map {* N} $pattern]"
        }
    }
    lassign [source_through [pin_net $flop $scan_enable_pin] $path_cells] kind source
    if {$kind ne "port" || $source ne $scan_enable_port} {
        lappend problems "$name/$scan_enable_pin comes from [source_name $kind $source] not from port $scan_enable_port"
    }

    # Chain, from the file and in the netlist
    lassign [source_through [pin_net $flop $scan_data_pin] $path_cells] kind source
    set found [source_name $kind $source]
    if {![dict exists $places $name]} {
        lappend problems "$name is in no chain of the chains file"
        if {!($kind eq "port" && [string match "$scan_in_port\\\[*" $source]) &&
            !($kind eq "pin" && [[$source getMTerm] getName] eq "Q")} {
            lappend problems "$name/$scan_data_pin comes from $found not from a scan output"
        }
        continue
    }
    if {[llength [dict get $places $name]] > 1} {
        lappend problems "$name is listed [llength [dict get $places $name]] times in the chains file"
        continue
    }
    lassign [lindex [dict get $places $name] 0] chain position
    set order [dict get $chains $chain]
    set expected [expr {$position == 0 ? "port $scan_in_port\[$chain\]" : "[lindex $order $position-1]/Q"}]
    if {$found ne $expected} {
        lappend problems "$name/$scan_data_pin comes from $found not from $expected"
    }
    if {$position == [llength $order] - 1} {
        set next "port $scan_out_port\[$chain\]"
        set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
        set next_net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set next "[lindex $order $position+1]/$scan_data_pin"
        set next_inst [$block findInst [lindex $order $position+1]]
        set next_net [expr {$next_inst eq "NULL" ? "NULL" : [pin_net $next_inst $scan_data_pin]}]
    }
    lassign [source_through $next_net $path_cells] kind source
    if {[source_name $kind $source] ne "$name/Q"} {
        lappend problems "$next comes from [source_name $kind $source] not from $name/Q"
    }
}
if {![llength $flops]} {
    lappend problems "no spare flops"
}
judge flops $problems \
    "[llength $flops] spare flops with D and RESET_B on their ties, SCE on $scan_enable_port, each wired in its chain"

# Used spares
# Each holds exactly the connections that the change's script listed, on every signal pin.
if {[dict size $used]} {
    set problems {}
    dict for {name entry} $used {
        lassign $entry master pins kept_ties
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name]} {
            lappend problems "$name is no spare of the database"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$name is [[$inst getMaster] getName] not $master"
        }
        set listed [dict create {*}$pins]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
            set expected [expr {[dict exists $listed $pin] ? [dict get $listed $pin] : ""}]
            if {$actual ne $expected} {
                lappend problems "$name/$pin on [expr {$actual eq "" ? "no net" : $actual}] not on\
                    [expr {$expected eq "" ? "no net" : $expected}]"
            } elseif {$actual ne "" && [$iterm isInputSignal]} {
                set driver [net_driver $net]
                set tied [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
                set group [regsub {_[^_]+(_[0-9]+)?$} $name ""]
                if {$pin in $kept_ties} {
                    if {!$tied || ![string match ${group}_tie* [[$driver getInst] getName]]} {
                        lappend problems "$name/$pin is listed as kept on a tie of $group but is on $actual"
                    }
                } elseif {$tied} {
                    lappend problems "$name/$pin is still on the tie [[$driver getInst] getName]"
                }
            }
        }
    }
    judge used $problems "[dict size $used] used spares hold the connections that the change listed"
}

# Clock leaves
set clock_net [[$block findBTerm $clock_port] getNet]
set problems {}
if {![llength $flops]} {
    lappend problems "no spare flops"
}
if {$stage eq "place"} {
    foreach flop $flops {
        if {[pin_net $flop CLK] ne $clock_net} {
            lappend problems "[$flop getName]/CLK not on the $clock_port port's net"
        }
    }
    judge leaf $problems "not built at placement, CLK on the $clock_port port's net"
} else {
    set leaves [dict create]
    set depths {}
    foreach flop $flops {
        set name [$flop getName]
        set net [pin_net $flop CLK]
        lassign [source_through $net $buffer_cells] kind source depth
        if {$kind eq "pin" && [[[$source getInst] getMaster] getName] eq $clock_gate_cell} {
            lappend problems "$name/CLK is gated behind [source_name $kind $source]"
            continue
        } elseif {$kind ne "port" || $source ne $clock_port} {
            lappend problems "$name/CLK comes from [source_name $kind $source] not from port $clock_port"
            continue
        } elseif {$depth == 0} {
            lappend problems "$name/CLK is on the $clock_port port's own net"
            continue
        }
        set sinks 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
                incr buffers [expr {[[[$iterm getInst] getMaster] getName] in $buffer_cells}]
            }
        }
        if {$buffers} {
            lappend problems "$name/CLK on [$net getName] which drives $buffers buffers"
        }
        if {$sinks > $max_fanout} {
            lappend problems "$name/CLK on [$net getName] with $sinks sinks over the limit of $max_fanout"
        }
        dict set leaves [$net getName] $sinks
        lappend depths $depth
    }
    set detail ""
    if {![llength $problems]} {
        set sinks [dict values $leaves]
        set detail "[llength $flops] spare flops on [dict size $leaves] ungated leaves of\
            [tcl::mathfunc::min {*}$sinks] to [tcl::mathfunc::max {*}$sinks] sinks (limit $max_fanout),\
            [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffers below $clock_port"
    }
    judge leaf $problems $detail
}

# Reach
# A group's box spans its cells' centres, and a cell's distance to it is the Manhattan distance to the
# box's farthest corner. Groups are binned by their box centres in bins as wide as the largest reach, so a
# group within reach sits in the cell's own bin or a neighbour.
set halo [expr {$macro_halo * $dbu}]
set macro_rows [dict create]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set macro_rows [$box yMin] [$box yMax]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set reach_bands {}
if {[dict size $macro_rows] == 4} {
    lassign [lsort -integer [dict keys $macro_rows]] bottom lower upper top
    foreach band {vector mac r} {y1 y2} [list $bottom $lower $lower $upper $upper $top] {
        lappend reach_bands [dict get $spare_reach $band] [expr {[dict get $macro_rows $y1] + $halo}] \
            [expr {$y2 - $halo}]
    }
    lappend reach_bands [dict get $spare_reach south] [[$block getCoreArea] yMin] [expr {$bottom - $halo}]
}
# Beside the macro rows and east of R, a cell takes the smallest reach of g, the east strip and R's band.
set side_reach [tcl::mathfunc::min [dict get $spare_reach g] [dict get $spare_reach east] [dict get $spare_reach r]]
set bin [expr {[tcl::mathfunc::max {*}[dict values $spare_reach]] * $dbu}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set boxes {}
dict for {prefix cells} $groups {
    set xs {}
    set ys {}
    foreach inst [dict values $cells] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$ys]]
    lappend boxes $box
    lassign $box x1 x2 y1 y2
    lappend binned([expr {int(($x1 + $x2) / 2 / $bin)}],[expr {int(($y1 + $y2) / 2 / $bin)}]) $box
}

# Before legalization
# Global placement leaves some cells over a macro or its halo, where the rows are cut, and the port buffers
# on the die edge outside the core. At the placement stage such a cell is measured from about where the
# legalizer puts it: the nearest point of the core, and then the nearest point on the edge of the halo
# that lies in the core and outside every other blocked box.
proc blocked_at {x y} {
    foreach box $::blocked {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return $box
        }
    }
    return ""
}

proc legal_point {x y} {
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set box [blocked_at $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x1 y1 x2 y2
    set best [list $x $y]
    set best_distance Inf
    foreach {edge_x edge_y} [list $x1 $y $x2 $y $x $y1 $x $y2] {
        set distance [expr {abs($edge_x - $x) + abs($edge_y - $y)}]
        if {$edge_x >= [$core xMin] && $edge_x <= [$core xMax] && $edge_y >= [$core yMin] &&
            $edge_y <= [$core yMax] && [blocked_at $edge_x $edge_y] eq "" && $distance < $best_distance} {
            set best [list $edge_x $edge_y]
            set best_distance $distance
        }
    }
    return $best
}

proc distance {x y boxes} {
    set best Inf
    foreach box $boxes {
        lassign $box x1 x2 y1 y2
        set best [expr {min($best, max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2)))}]
    }
    return $best
}

set cells 0
set moved 0
set outside {}
set worst {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] ||
        [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name] ||
        $master_name eq "sg13g2_antennanp"} {
        continue
    }
    incr cells
    lassign [centre $inst] x y
    if {$stage eq "place"} {
        set point [legal_point $x $y]
        incr moved [expr {$point ne [list $x $y]}]
        lassign $point x y
    }
    set reach $side_reach
    foreach {band_reach y1 y2} $reach_bands {
        if {$y >= $y1 && $y <= $y2} {
            set reach $band_reach
        }
    }
    set reach [expr {$reach * $dbu}]
    set i [expr {int($x / $bin)}]
    set j [expr {int($y / $bin)}]
    set nearby {}
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            if {[info exists binned([expr {$i + $di}],[expr {$j + $dj}])]} {
                lappend nearby {*}$binned([expr {$i + $di}],[expr {$j + $dj}])
            }
        }
    }
    set distance [distance $x $y $nearby]
    if {$distance > $reach} {
        set distance [distance $x $y $boxes]
        lappend outside [$inst getName]
    }
    if {![llength $worst] || $distance - $reach > [lindex $worst 1] - [lindex $worst 2]} {
        set worst [list [$inst getName] $distance $reach]
    }
}
set ok [expr {[llength $reach_bands] == 12 && $cells && [llength $boxes] && ![llength $outside]}]
if {[llength $reach_bands] != 12} {
    set detail "found [dict size $macro_rows] macro rows, not 4"
} elseif {!$cells || ![llength $boxes]} {
    set detail "$cells standard cells and [llength $boxes] groups to measure"
} else {
    lassign $worst name distance reach
    set detail [format "%d of %d cells out of reach, worst %s at %.1f um against %.0f um" [llength $outside] \
        $cells $name [expr {$distance / $dbu}] [expr {$reach / $dbu}]]
    if {[llength $outside]} {
        append detail ", also [join [lrange [lsearch -all -inline -not -exact $outside $name] 0 2] " "]"
    }
    if {$stage eq "place"} {
        append detail ", $moved cells taken into the core and off macros and halos"
    }
}
verdict reach $ok $detail

# Verdict
if {[llength $failed]} {
    fail [join $failed "; "]
}
puts "spare-check: PASS $group_count groups complete at the $stage stage, gates, ties, flops, leaves and reach as planned"
