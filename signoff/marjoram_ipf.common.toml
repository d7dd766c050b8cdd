# ============================================================================
# marjoram_ipf.common.toml : sign-off settings shared by both outlines
# ============================================================================

patience = 3

# axi_clk is clk divided by two at the chip clock generator, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/marjoram_ipf.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/marjoram_ipf.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# ---------------------------------------------------------------- scan and clocks

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# ---------------------------------------------------------------- port budgets of the project

# Resets and scan ports at half the period of their clock, fdp_req_ready at
# the input's 340 ps, as the specification budgets them. The locked entries
# hold the functional ports in mode func only, so mode shift repeats them.
[[timing.port]]
name     = "*rst_n"
modes    = ["func"]
input_ns = [0.0, 0.4235]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4235]
output_ns = [0.0, 0.4235]

[[timing.port]]
name      = "fdp_req_ready"
modes     = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "*rst_n"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "bp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.340]

[[timing.port]]
name      = "fdp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "cmt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.465]

[[timing.port]]
name      = "l1i_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.845]
output_ns = [0.0, 0.845]

# Drivers and loads of the flow's constraints: the chip clock spine's BUFx4
# leaves, a neighbour's BUFx2 at every data input, 10 fF at every output
[[timing.port]]
name   = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["bp_call_target[5]", "bp_call_target[4]", "bp_call_target[3]", "bp_call_target[2]"]
reason = "the target of a predicted call counts by its line, so the offset within the line is not read"

[[allow]]
what   = "unread_input"
names  = ["cmt_target[5]", "cmt_target[4]", "cmt_target[3]", "cmt_target[2]"]
reason = "a committed target counts by its line, so the offset within the line is not read"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[1]", "s_axi_araddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are word aligned and the slave ignores the protection bits, as the specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]", "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]", "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]", "s_axi_wdata[19]", "s_axi_wdata[18]", "s_axi_wdata[17]", "s_axi_wdata[16]", "s_axi_wdata[15]", "s_axi_wdata[14]", "s_axi_wdata[13]", "s_axi_wdata[12]", "s_axi_wdata[11]", "s_axi_wdata[10]", "s_axi_wdata[9]", "s_axi_wdata[8]",
          "s_axi_wstrb[3]", "s_axi_wstrb[2]", "s_axi_wstrb[1]"]
reason = "every writable field lies in the low byte, so the upper data bytes and their strobes are not read"
