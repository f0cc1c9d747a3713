include = "signoff/mooring_qp.limits.toml"

# Revision B: the RTL, testbench and cases of the patched copy that make eco-design describes
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# The ECO starts from revision A's final database and keeps its clock tree, placement, pins and outline. The
# new cells are additions, which no kept item forbids. The saturation flag's flop is a new sink on the
# reserved clock leaf.
[frozen]
start = "build/flow/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = ["u_mac_engine.saturation_flag*"]
reason = "the saturation flag's flop joins the reserved ungated leaf"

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
