# Mooring-QP final stage settings

set rcx_rules $platform_dir/rcx_patterns.rules
set rc_spread(slow) 1.11
set rc_spread(fast) 0.89

# Route repair
set route_repair_slew 1.2
set route_repair_buffer sg13g2_buf_8
