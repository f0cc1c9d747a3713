# Fault that spare-check must find: the MAC band's group nearest the core's centre moved into the
# keep-out, where no cell is
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set group ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_mac_\d+)_flop$} [$inst getName] -> prefix]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$group eq "" || $distance < $group_distance} {
        set group $prefix
        set group_distance $distance
        set shift_x [expr {[[$block getDieArea] xMin] + round(80 * $dbu) - $x}]
        set shift_y [expr {[[$block getDieArea] yMax] - round(80 * $dbu) - $y}]
    }
}
foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
        $inst setPlacementStatus $status
    }
}
