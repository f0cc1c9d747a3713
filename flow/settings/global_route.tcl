# Mooring-QP global route settings

# Capacity taken off each layer. Metal2 carries the pin access. With 0.65 on Metal2 and 0.5 on Metal3,
# global route still overflowed after 40 rounds; these settings cleared it in 15.
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set congestion_iterations 60

# Antennas
# The SRAM views carry antenna areas for every pin, so repair_antennas covers the nets at the macros too.
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set antenna_rounds 4

# Repair margins
# Nets that cross a macro row came out of detailed routing with up to twice the capacitance that global
# route estimated, so repair at global route keeps slew, capacitance and setup margins for them.
set route_slew_margin 30
set route_cap_margin 30
set route_setup_margin 0.3

# Weak drivers
# Detailed routing made some nets twice as heavy as global route estimated them, so a driver that slews over
# route_weak_slew ns here gets a strong buffer beside it.
set route_weak_slew 1.2
set weak_driver_buffer sg13g2_buf_8
set strong_drivers {sg13g2_buf_8 sg13g2_buf_16}

# Antenna diodes at the SRAMs (flow/macro_diodes.tcl): a diode beside every SRAM input, within
# macro_diode_reach um of the pin beyond the halo, and beside every cell input that an SRAM output drives,
# within cell_diode_reach um of the pin. On the placed database, legalisation took 1,700 of the 1,982 SRAM
# pins' diodes to within 20 um beyond the halo and all but two to within 40 um; the rows along the pin
# edges also hold the tie cells and the write data drivers.
set macro_diode_reach 40.0
set cell_diode_reach 40.0
set macro_diode_rounds 3
