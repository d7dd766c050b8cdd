# ============================================================================
# marjoram_ipf_b_eco.toml : sign-off configuration, release 1.1 of revision B
# ============================================================================

include = ["signoff/marjoram_ipf_b.limits.toml", "signoff/marjoram_ipf.common.toml",
           "signoff/marjoram_ipf_b.power.toml", "signoff/marjoram_ipf_b_eco.frozen.toml"]

design = "design.json"

# ---------------------------------------------------------------- files

# Release 1.0's routed layout of revision B with the ECO of the push-serial
# fix. Its netlist is checked against revision A's release 1.1 netlist by
# the equivalence of both with the RTL; the frozen logic against revision
# A's scan netlist is release 1.0's check.
[files]
synth = "build/marjoram_ipf_eco/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf_b_eco/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf_b_eco/flow/results/asap7/marjoram_ipf/base/6_final.gds"

# ---------------------------------------------------------------- faults

[[fault]]
patch = "tests/faults/push_serial_link.patch"
fails = "bench:run/test=alias"
