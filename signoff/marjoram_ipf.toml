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

