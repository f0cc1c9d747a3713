# Fault that spare-check must find: a spare inverter drives the input of the nearest logic cell
set spare [$block findInst spare_mac_10_inv_0]
lassign [$spare getLocation] spare_x spare_y
set nearest ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
set load [$nearest findITerm A]
$load disconnect
set net [odb::dbNet_create $block spare_loaded_bad_net]
$spare setDoNotTouch false
[$spare findITerm Y] connect $net
$spare setDoNotTouch true
$load connect $net
