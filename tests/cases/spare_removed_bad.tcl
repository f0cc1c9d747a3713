# Fault that spare-check must find: a spare gate destroyed
set gate [$block findInst spare_mac_10_nand2_1]
set ties {}
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ties [$iterm getNet]
    }
}
foreach tie $ties {
    $tie setDoNotTouch false
}
$gate setDoNotTouch false
odb::dbInst_destroy $gate
foreach tie $ties {
    $tie setDoNotTouch true
}
