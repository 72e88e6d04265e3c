patience = 3
related_clocks = [["clk", "axil_clk"]]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

# Drivers and loads of every port, and budgets of the ports that the specification leaves open
[[timing.port]]
name = "*"
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
optional = true

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from the axil_clk registers into the clk registers"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp"]
reason = "every write completes with OKAY, also to read-only and unmapped addresses, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["pt_tdata[22]", "pt_tdata[23]", "pt_tdata[24]", "pt_tdata[25]", "pt_tdata[26]", "pt_tdata[27]", "pt_tdata[28]", "pt_tdata[29]", "pt_tdata[30]", "pt_tdata[31]", "pt_tdata[54]", "pt_tdata[55]", "pt_tdata[56]", "pt_tdata[57]", "pt_tdata[58]", "pt_tdata[59]", "pt_tdata[60]", "pt_tdata[61]", "pt_tdata[62]", "pt_tdata[63]"]
reason = "reserved bits 31:22 of each point word, which the point format ignores"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte offset within a 32-bit register; every access is a whole word"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register has a field above bit 26"

# COVERAGE
[[coverage.exclude]]
module = "ete_pass_ctrl"
text = ["default: begin"]
reason = "state_q only ever holds the five state codes, so the default arm that returns an unused code to IDLE is never reached"

[[coverage.exclude]]
module = "ete_solver"
text = ["if (sum_valid) begin"]
reason = "the frame gate opens only with sum_valid, outside FRAME_IDLE or in reset, so FRAME_IDLE is never clocked without sums, as make prove-frame-idle-branch proves after reset with scan_en low. The text also takes the if arm of that line, which the runs reach."
