# ============================================================================
# marjoram_ipf_eco.toml : sign-off configuration, release 1.1 of revision A
# ============================================================================

include = ["signoff/marjoram_ipf.limits.toml", "signoff/marjoram_ipf.common.toml",
           "signoff/marjoram_ipf.power.toml", "signoff/marjoram_ipf_eco.frozen.toml"]

design = "design.json"

# ---------------------------------------------------------------- files

# Release 1.0's routed layout with the ECO of the push-serial fix
[files]
synth = "build/marjoram_ipf_eco/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/6_final.gds"

# ---------------------------------------------------------------- faults

[[fault]]
patch = "tests/faults/push_serial_link.patch"
fails = "bench:run/test=alias"
