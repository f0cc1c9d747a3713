# Mooring-QP revision B1 (metal-only change) settings

# Spare groups
# b1_choose picks them by the read-out on the database that the change starts from. A part named here
# (register, interrupt, read_back, flag or read_select) takes the given group instead, and the choice's
# report says so. Release 1.2's groups were {register spare_south_03 interrupt spare_south_03 read_back
# spare_south_03 flag spare_south_06}.
# On run 26's revision B the choice put the read select in spare_south_04's MUX2 (773, 59 um), 60 um west of
# the AXI4-Lite address decode that drives its selects, and the held route left a Metal2 spacing violation
# after 48 iterations where u_axil_if.write_address[2], a held net moved aside for the new wires, meets the
# VDD rail at (811.1, 64.4) um between them. The read select takes spare_south_05's MUX2 (943, 59 um),
# east of the decode, instead.
set b1_pinned_groups {read_select spare_south_05}

# Search of the tap points by function
# Vectors simulated at once; a reference function must be 1 in at least b1_min_hits of them. The read
# select of IRQ_ENABLE is 1 in about one vector in 3,600, since a request is taken only while
# core_reset_axil_n is high. Ports held by case analysis in functional mode
# take their held value.
set b1_vectors 131072
set b1_min_hits 16
set b1_held_ports {test_mode 0 scan_en 0}

# Layers of the new wiring
set b1_layers {Metal1 Metal2 Metal3}

# Cost of a tap at the slow corner with the 5% derate, per 100 um of new wire on the tapped net, and of a
# path through a spare gate 100 um and 150 um away (specification, Metal-only changes)
set b1_tap_cost 0.105
set b1_spare_cost 0.391
set b1_spare_cost_150 0.545

# Beyond 150 um, in ns per um. Run 24's revision B1 put the read-back spares 264.6 um from the cut CTRL.warm
# term, and read_data[2] went from 0.932 ns of slack to -0.866 ns in the sign-off command's timing, a cost
# of 1.798 ns, so (1.798 - 0.545) / 114.6.
set b1_spare_slope_far 0.01093

# Capacitance of a tap's new wire in pF per um of reach, for a driver weaker than the specification's figure
# assumes. Run 24's cut CTRL.warm net gained 0.089 pF at 264.6 um, where its a21oi_1 driver slowed by 0.99 ns.
set b1_tap_wire_cap 0.000336

# Fanout
# The specification's limit on loads per net. A size-2 spare buffer in front of a spare gate is charged
# the gate's own share of the spare cost at 100 um, although it drives a shorter wire.
set b1_fanout_limit 8
set b1_load_buffers {buf2_1 buf2_0}
set b1_buffer_cost 0.280

# Route of the touched nets
# Each branch's pin abuts the held pieces of its own net, which the router counts as shorts it cannot
# mend, so it always runs every iteration. On run 24's revision B the last short against a held net went
# only after the 16th iteration.
set b1_route_iterations 48
