# ============================================================================
# marjoram_ipf.toml : sign-off configuration, revision A
# ============================================================================

include = ["signoff/marjoram_ipf.limits.toml", "signoff/marjoram_ipf.common.toml", "signoff/marjoram_ipf.power.toml"]

# Release 1.0's RTL and testbench as released
design = "design.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/marjoram_ipf/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/6_final.gds"
