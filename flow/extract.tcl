# Mooring-QP parasitics of a routed stage
# The kit's extraction rules are nominal. Sign-off takes its slow and fast corners about 11% above and
# below them, and so do these files.
source flow/common.tcl
set stage $::env(FLOW_STAGE)
read_stage $stage
extract_nominal
adjust_rc -res_factor $rc_spread(slow) -cc_factor $rc_spread(slow) -gndc_factor $rc_spread(slow)
write_spef $build/${stage}_slow.spef
set factor [expr {$rc_spread(fast) / $rc_spread(slow)}]
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $build/${stage}_fast.spef
