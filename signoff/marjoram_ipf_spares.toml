# ============================================================================
# marjoram_ipf_spares.toml : sign-off configuration, release 1.2 of revision A
# ============================================================================

include = ["signoff/marjoram_ipf.limits.toml", "signoff/marjoram_ipf.common.toml",
           "signoff/marjoram_ipf.power.toml"]

# Release 1.1's RTL, bench and model: the spares change no function
design = "eco/design.json"

# ---------------------------------------------------------------- files

# Release 1.1's routed layout with the spare clusters
[files]
synth = "build/marjoram_ipf_eco/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/6_final.gds"

# ---------------------------------------------------------------- frozen layout

[frozen]
start  = "build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
reason = "release 1.2 adds spare clusters, every cell and tie net named spare_*, with inputs tied in the cluster and outputs open"
except = ["spare_*"]

# ---------------------------------------------------------------- targets of the spares

# No cell of release 1.1 may move, change size or go. The plan's 107
# clusters add 1391 spares and 214 ties. Each tie net is routed new,
# and the router may move up to 0.6 neighbours for each, so at most
# 343 nets are rerouted.

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1605

[[goal]]
figure = "nets_rerouted"
max    = 343

# ---------------------------------------------------------------- faults

[[fault]]
patch = "tests/faults/push_serial_link.patch"
fails = "bench:run/test=alias"

[[fault]]
patch = "tests/faults/spare_tie_on_function_pin.patch"
build = "make REVISION=a SPARES=1 -o build/marjoram_ipf_eco/final.def spares"
needs = ["build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/6_final.odb",
         "build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/scan_chains.txt"]
fails = "frozen"

[[fault]]
name    = "spare_input_on_function_net"
patch   = "tests/faults/spare_input_on_function_net.patch"
build   = "make REVISION=a SPARES=1 -o build/marjoram_ipf_eco/final.def spares"
needs   = ["build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/6_final.odb",
           "build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/scan_chains.txt"]
command = "make REVISION=a SPARES=1 -o build/marjoram_ipf_eco/final.def spare-check"
says    = "SPARE CHECK FAIL"
