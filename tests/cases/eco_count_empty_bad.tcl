# Every cell taken out of the ECO database copy, which eco-count must refuse rather than count
# The spares and their tie nets are dont_touch, which odb refuses to change.
foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch false
}
foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
}
