# Mooring-QP floorplan settings

# Standard cells, scan included, and macros fill core_utilization of the core, in a die aspect_ratio wide.
# With 0.63 mm2 of cells and 0.88 mm2 of macros that is a core of 2.80 mm2, 1872.00 x 1493.10 um, in a die
# of 1902.72 x 1523.34 um. The margins are whole sites and rows, so the core starts on the cell grid.
set core_utilization 0.54
set aspect_ratio 1.25
# Release 1.2's outline, from the frozen RTL at core_utilization and aspect_ratio, is kept for the next base.
set die_outline {1902.72 1523.34}
set core_margin_x 15.36
set core_margin_y 15.12
set keepout_size 160.0
set macro_halo 40.0
set site_name CoreSite

# Macro rows, north to south
# Each macro is found by its master and the name of its wrapper instance. Columns: west starts at the
# core's west edge, east one gap g (two halos) further, keepout starts at the keep-out's east edge.
set macro_rows {
    top     {u_mem_r  RM_IHPSG13_1P_256x64_c2_bm_bist keepout R0}
    upper   {u_mem_m0 RM_IHPSG13_1P_512x64_c2_bm_bist west R0 u_mem_m1 RM_IHPSG13_1P_512x64_c2_bm_bist east R0}
    lower   {u_mem_m2 RM_IHPSG13_1P_512x64_c2_bm_bist west MX u_mem_m3 RM_IHPSG13_1P_512x64_c2_bm_bist east MX}
    bottom  {u_mem_p  RM_IHPSG13_1P_256x64_c2_bm_bist west MX u_mem_d  RM_IHPSG13_1P_256x64_c2_bm_bist east MX}
}
# The SRAMs block Metal2 and Metal4 over their whole area, so west of the east strip every net that crosses
# a macro row runs through g. About 500 nets cross each matrix row, nearly 300 of them from the west half,
# which takes about 160 um of Metal2 and Metal4. Two matrix macros and g then take 1729 um, and a strip of
# about 140 um stays free for cells along the east edge.
set macro_gap 160.0

# Cell bands between the macro rows, north to south, as shares of the height that macros and halos leave.
# The four macro rows take 118.78 + 2 x 191.34 + 118.78 = 620 um of the core height and their seven halos
# inside the core 280 um, which leaves about 593 um for the bands in the core height of 1493.10 um. The MAC band between the
# matrix rows holds the lanes and the tree; the vector band holds the vector unit, sequencer and
# registers; the bands under R and along the south edge hold the stream-in parser and the AXI4-Lite
# interface.
set band_shares {r_band 0.15 mac_band 0.40 vector_band 0.30 south_band 0.15}

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_axil_span {0.2 0.8}
set pin_centre_span {0.46 0.54}

# Tracks
# The kit's own tracks miss the cells' grid on Metal1 to Metal5.
set track_pitch_x 0.48
set track_pitch_y 0.42
