# ============================================================================
# marjoram_ipf.toml : sign-off configuration, revision A
# ============================================================================

include = "signoff/marjoram_ipf.limits.toml"
design  = "design.json"
patience = 3

# axi_clk is clk divided by two at the chip clock generator, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# ---------------------------------------------------------------- files

[files]
synth = "build/marjoram_ipf/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf/final/marjoram_ipf.def"
gds   = "build/marjoram_ipf/final/marjoram_ipf.gds"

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
