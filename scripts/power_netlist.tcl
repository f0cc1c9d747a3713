# Instances, pins and nets of one database, as tab-separated lines for scripts/power_report.py
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set out [open $::env(POWER_OUT) w]
set names_only [expr {[info exists ::env(POWER_NAMES_ONLY)] && $::env(POWER_NAMES_ONLY) eq "1"}]

foreach inst [$block getInsts] {
  puts $out "instance\t[$inst getName]\t[[$inst getMaster] getName]"
  if {$names_only} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out "pin\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}

if {!$names_only} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}

puts $out "end\t[llength [$block getInsts]]"
close $out
