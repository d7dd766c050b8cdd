# ============================================================================
# marjoram_ipf_b.toml : sign-off configuration, revision B
# ============================================================================

include = ["signoff/marjoram_ipf_b.limits.toml", "signoff/marjoram_ipf.common.toml", "signoff/marjoram_ipf_b.power.toml"]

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
reason = "revision B is placed, clocked and repaired afresh from revision A's scan netlist, which stays frozen, and its spare stage adds spare clusters, every cell and tie net named spare_*, with inputs tied and outputs open"
except = ["spare_*"]

# ---------------------------------------------------------------- faults

[[fault]]
patch = "tests/faults/push_serial_link_rtl.patch"
fails = "bench:run/test=alias,then=race_search"

[[fault]]
name    = "spare_input_on_function_net"
patch   = "tests/faults/spare_input_on_function_net.patch"
build   = "make REVISION=b -o build/marjoram_ipf_b/route.def final"
needs   = ["build/marjoram_ipf_b/flow/results/asap7/marjoram_ipf/base/5_route.odb",
           "build/marjoram_ipf_b/flow/results/asap7/marjoram_ipf/base/5_route.sdc",
           "build/marjoram_ipf_b/flow/results/asap7/marjoram_ipf/base/scan_chains.txt"]
command = "make REVISION=b -o build/marjoram_ipf_b/route.def spare-check"
says    = "SPARE CHECK FAIL"
