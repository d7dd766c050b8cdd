# ============================================================================
# marjoram_ipf.toml : sign-off configuration, revision A
# ============================================================================

include = ["signoff/marjoram_ipf.limits.toml", "signoff/marjoram_ipf.common.toml", "signoff/marjoram_ipf.power.toml"]

design = "design.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/marjoram_ipf/synth/marjoram_ipf.v"
def   = "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/6_final.gds"

# ---------------------------------------------------------------- frozen layout

# The routed layout before the spare stage, against the final one
[frozen]
start  = "build/marjoram_ipf/unspared.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
reason = "the spare stage adds spare clusters to the routed layout, every cell and tie net named spare_*, with inputs tied in the cluster and outputs open"
except = ["spare_*"]

# ---------------------------------------------------------------- targets of the spare stage

# No routed cell may move, change size or go. The plan's 102 clusters add
# 1326 spares and 204 ties. Each tie net is routed new, and the router may
# move up to 0.6 neighbours for each, so at most 327 nets are rerouted.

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
max    = 1530

[[goal]]
figure = "nets_rerouted"
max    = 327

# ---------------------------------------------------------------- faults

[[fault]]
patch = "tests/faults/push_serial_link_rtl.patch"
fails = "bench:run/test=alias,then=race_search"

[[fault]]
patch = "tests/faults/issue_off_one_thread_rtl.patch"
fails = "bench:run/test=axi,then=issue_off"

[[fault]]
patch = "tests/faults/spare_tie_on_function_pin.patch"
build = "make REVISION=a -o build/marjoram_ipf/route.def final"
needs = ["build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/5_route.odb",
         "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/5_route.sdc",
         "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/scan_chains.txt"]
fails = "frozen"

[[fault]]
name    = "spare_input_on_function_net"
patch   = "tests/faults/spare_input_on_function_net.patch"
build   = "make REVISION=a -o build/marjoram_ipf/route.def final"
needs   = ["build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/5_route.odb",
           "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/5_route.sdc",
           "build/marjoram_ipf/flow/results/asap7/marjoram_ipf/base/scan_chains.txt"]
command = "make REVISION=a -o build/marjoram_ipf/route.def spare-check"
says    = "SPARE CHECK FAIL"

[[fault]]
patch = "tests/faults/stale_useful_written.patch"
fails = "bench:run/test=useful,then=race_useful"

[[fault]]
patch = "tests/faults/stale_writeback_written.patch"
fails = "bench:run/test=writeback,then=race_writeback"

[[fault]]
patch = "tests/faults/writeback_beside_search.patch"
fails = "bench:run/test=alias,then=race_search"
