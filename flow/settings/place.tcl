# Mooring-QP placement settings

# At 0.62 the placer spread the MAC band's cells across the macro rows into the bands beside it (runs/06).
set place_density 0.70
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set chain_band_height 7.56
set tie_tile 40.0

# Band under R
set r_macro u_mem_r.u_macro
set upper_row_macro u_matrix_mem.u_mem_m0.u_macro
set r_capture_strip 35.0
