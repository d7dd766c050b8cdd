# ============================================================================
# marjoram_ipf.toml : sign-off configuration, revision A
# ============================================================================

include = ["signoff/marjoram_ipf.limits.toml", "signoff/marjoram_ipf.common.toml", "signoff/marjoram_ipf.power.toml"]

# Release 1.0's RTL and testbench runs, without the run of the push-serial
# case that release 1.1 fixed
design = "design_1_0.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/marjoram_ipf/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/6_final.gds"
