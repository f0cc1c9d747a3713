# Cells that the ECO added, removed, resized or moved
proc fail {reason} {
    puts "eco-count: FAIL $reason"
    exit 1
}

set limit $::env(ECO_CELL_LIMIT)
if {![string is integer -strict $limit] || $limit < 0} {
    fail "ECO_CELL_LIMIT '$limit' is not a cell count"
}

# Databases
proc read_block {role path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "$role database $path not read: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$role database $path holds no design"
    }
    return [$chip getBlock]
}

set start_path $::env(ECO_START_DB)
set eco_path $::env(ECO_DB)
foreach path [list $start_path $eco_path] {
    if {![file isfile $path]} {
        fail "[expr {$path eq $start_path ? "start" : "ECO"}] database $path not found"
    }
}
set start_block [read_block start $start_path]
set block [read_block ECO $eco_path]

# Bad case
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    source $::env(ECO_CASE)
}

# Filler and decap cells are LEF class CORE SPACER in this kit, and tap cells would be CORE WELLTAP. They
# are left out because the ECO's fill step removes and adds them wherever a new cell lands.
proc physical {inst} {
    return [expr {$inst ne "NULL" && [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Comparison by instance name
foreach figure {added removed resized moved} {
    set changed($figure) {}
}
set also_moved 0
set physical_changes 0
set cells(start) 0
set cells(eco) 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_inst [$start_block findInst $name]
    if {[physical $inst] && ($start_inst eq "NULL" || [physical $start_inst])} {
        if {$start_inst eq "NULL" || [$inst getLocation] ne [$start_inst getLocation] ||
            [$inst getOrient] ne [$start_inst getOrient]} {
            incr physical_changes
        }
        continue
    }
    incr cells(eco)
    if {$start_inst eq "NULL"} {
        lappend changed(added) $name
        continue
    }
    set moved [expr {[$inst getLocation] ne [$start_inst getLocation] || [$inst getOrient] ne [$start_inst getOrient]}]
    if {[[$inst getMaster] getName] ne [[$start_inst getMaster] getName]} {
        lappend changed(resized) $name
        incr also_moved $moved
    } elseif {$moved} {
        lappend changed(moved) $name
    }
}
foreach start_inst [$start_block getInsts] {
    set inst [$block findInst [$start_inst getName]]
    if {[physical $start_inst] && ($inst eq "NULL" || [physical $inst])} {
        if {$inst eq "NULL"} {
            incr physical_changes
        }
        continue
    }
    incr cells(start)
    if {$inst eq "NULL"} {
        lappend changed(removed) [$start_inst getName]
    }
}
if {$cells(start) == 0} {
    fail "start database $start_path holds no cells"
}
if {$cells(eco) == 0} {
    fail "ECO database $eco_path holds no cells"
}

# Figures
puts "eco-count: start database $start_path, $cells(start) cells"
puts "eco-count: ECO database $eco_path, $cells(eco) cells"
set total 0
set figures {}
foreach figure {added removed resized moved} {
    set count [llength $changed($figure)]
    incr total $count
    lappend figures "$count $figure"
    set line "eco-count: $figure $count"
    if {$figure eq "resized" && $also_moved} {
        append line " ($also_moved of them also moved)"
    }
    if {$count} {
        append line ": [join [lrange [lsort -dictionary $changed($figure)] 0 4] {, }][expr {$count > 5 ? ", ..." : ""}]"
    }
    puts $line
}
puts "eco-count: filler, tap and decap cells are not counted ($physical_changes of them added, removed or moved)"

set summary "$total cells changed ([join $figures {, }])"
if {$total > $limit} {
    fail "$summary, over the limit of $limit"
}
puts "eco-count: PASS $summary, within the limit of $limit"
