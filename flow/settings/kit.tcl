# Mooring-QP kit and design settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend corner_libs(slow) $platform_dir/lib/${master}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $platform_dir/lib/${master}_fast_1p32V_m55C.lib
}
set thread_count 7
# Parasitics
# Sign-off's slow and fast corners take wires about 11% above and below nominal. The flow's extraction and
# its wire estimates take the same spread.
set rc_spread(slow) 1.11
set rc_spread(fast) 0.89
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Design
set top_module mooring_qp
set clock_port clk
set clock_period 8.695
set sdc_files(func) constraints/mooring_qp_func.sdc
set sdc_files(shift) constraints/mooring_qp_shift.sdc
