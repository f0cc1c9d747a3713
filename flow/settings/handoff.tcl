# Mooring-QP hand-off settings

set thread_count 4

# Typical corner
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend corner_libs(typ) $platform_dir/lib/${master}_typ_1p20V_25C.lib
}
set rc_spread(typ) 1.0

# Checks
set check_output {m_axis_tdata[0]}
set check_load 0.010
