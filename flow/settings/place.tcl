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

# Spare cells
# One group of each kind of cell that a metal-only fix is likely to need, with two size-2 buffers to take
# loads off a net at the fanout limit. Its 25 tied inputs share four tie-low cells, at most seven a cell.
set spare_group {
    flop sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 buf2_0 sg13g2_buf_2 buf2_1 sg13g2_buf_2
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo tielo_3 sg13g2_tielo
}
set spare_tie_loads 7
set spare_row_width 21.5
# Snapping a group to the rows moves it by up to half a row, which the grid allows for.
set spare_snap_allowance 2.0
# Reach in um from any standard cell to a whole group: 100 where the sequencer, registers and lane control
# sit, 150 elsewhere.
set spare_reach {south 150 vector 100 mac 100 r 150 g 150 east 150}

# Stream-in handshake
set handshake_register {s_axis_tready$_DFF_PN0_}
set handshake_ports {s_axis_tvalid s_axis_tlast}
set handshake_inset 6.0
set handshake_pitch 4.0
