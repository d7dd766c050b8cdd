# ============================================================================
# marjoram_ipf_b.toml : sign-off configuration, revision B
# ============================================================================

include = ["signoff/marjoram_ipf_b.limits.toml", "signoff/marjoram_ipf.common.toml", "signoff/marjoram_ipf_b.power.toml"]

# Release 1.0's RTL and testbench as released
design = "design.json"

# ---------------------------------------------------------------- files

# Revision B is laid out from revision A's scan netlist, so the synthesized
# netlist is revision A's
[files]
synth = "build/marjoram_ipf/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf_b/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf_b/flow/results/asap7/marjoram_ipf/base/6_final.gds"

# ---------------------------------------------------------------- frozen netlist

[frozen]
start  = "build/marjoram_ipf/scan/marjoram_ipf.v"
keep   = ["logic"]
reason = "revision B is placed, clocked and repaired afresh from revision A's scan netlist, which stays frozen"
