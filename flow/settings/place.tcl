# Mooring-QP placement settings

# Target density. At 0.62 without the band blockage the placer spread the MAC band's cells across the macro
# rows (runs/06); at 0.70 the MAC band left no room for the route repair (runs/07). With the blockage, 0.66
# came out of detailed routing at -0.19 ns and 0.62 at -0.88 ns, where the clock gates' enables were spread
# further from their gates (runs/08).
set place_density 0.66
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set chain_band_height 7.56
set tie_tile 40.0

# Band under R
set r_macro u_mem_r.u_macro
set upper_row_macro u_matrix_mem.u_mem_m0.u_macro
set r_capture_strip 35.0
