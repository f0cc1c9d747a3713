# Mooring-QP recovery repair settings

# The fourth repair pass's fanout buffers, two buf_1 cells on the core reset tree, left the asynchronous
# clears of mac_load_init and mac_issue 1.22 ns short at the slow corner, which repair_timing did not see.
# Every buffer and inverter on a recovery path under the margin is sized up, at most to size 8.
set recovery_margin 0.1
set recovery_rounds 4
set recovery_max_size 8
