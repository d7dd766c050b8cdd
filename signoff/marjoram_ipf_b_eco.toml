# ============================================================================
# marjoram_ipf_b_eco.toml : sign-off configuration, release 1.1 of revision B
# ============================================================================

include = ["signoff/marjoram_ipf_b.limits.toml", "signoff/marjoram_ipf.common.toml",
           "signoff/marjoram_ipf_b.power.toml", "signoff/marjoram_ipf_b_eco.frozen.toml"]

# Release 1.1's RTL, bench and model: release 1.0's with the patches of
# eco/, in the copy that 'make release-1.1' writes
design = "eco/design.json"

# ---------------------------------------------------------------- files

# Release 1.0's routed layout of revision B with the ECO of the push-serial
# fix. Its netlist is checked against revision A's release 1.1 netlist by
# the equivalence of both with the RTL; the frozen logic against revision
# A's scan netlist is release 1.0's check.
[files]
synth = "build/marjoram_ipf_eco/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf_b_eco/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf_b_eco/flow/results/asap7/marjoram_ipf/base/6_final.gds"

# ---------------------------------------------------------------- targets of the ECO

# No cell of release 1.0 may move or change size. The patch adds 3,149
# gates. Its repair may add a fifth as many buffers, so at most 3,779 cells
# are added. The patch's own nets and those at its edges (5,979), each
# allowed buffer's net (630) and two fifths more for neighbours that the
# router moves give at most 9,253 rerouted nets.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 3779

[[goal]]
figure = "nets_rerouted"
max    = 9253

# ---------------------------------------------------------------- faults

[[fault]]
patch = "tests/faults/push_serial_link.patch"
fails = "bench:run/test=alias"
