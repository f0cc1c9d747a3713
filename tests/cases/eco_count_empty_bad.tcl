# Every cell taken out of the ECO database copy, which eco-count must refuse rather than count
foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
}
