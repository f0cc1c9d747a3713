include = "signoff/mooring_qp.limits.toml"

# Revision B1: the RTL, testbench and cases of the copy that make b1-design describes
design = "build/b1/design.json"

[files]
synth = "build/b1/flow/1_synth.v"
odb = "build/b1/flow/final.odb"
gds = "build/b1/flow/final.gds"

# Revision B1 is a metal-only change on revision B's final database. Every cell of the base stays where it
# is, fill included, and the change reconnects spare cells on Metal1 to Metal3 only, so Metal4 and every
# layer above it must be unchanged.
[frozen]
start = "build/eco/flow/final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on revision B's spare cells: the new wires and vias stay on Metal1 to Metal3"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/mooring_qp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mooring_qp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"

# Port budgets that the specification leaves to the block
# axil_clken comes from the chip's clock divider, a register beside the block, so it gets the stream budget.
[[timing.port]]
name = ["axil_clken"]
modes = ["func"]
input_ns = [0.0, 3.9]

# The tester's wiring at the chip top takes a quarter of the period on the scan ports.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.17]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.17]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Reset and test-mode crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, which differ in bit 1"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and the interface ignores address bits 1:0"
