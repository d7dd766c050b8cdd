# ============================================================================
# marjoram_ipf_metal.toml : sign-off configuration, release 1.3 of revision A
# ============================================================================

include = ["signoff/marjoram_ipf.limits.toml", "signoff/marjoram_ipf.common.toml",
           "signoff/marjoram_ipf.power.toml"]

# Release 1.3's RTL, bench and model: release 1.1's with the patches of
# eco/release_1_3/, in the copy that 'make release-1.3' writes
design = "eco/release_1_3/design.json"

# ---------------------------------------------------------------- files

# Release 1.2's routed layout with the metal change on its spares
[files]
synth = "build/marjoram_ipf_metal_synth/marjoram_ipf.v"
def   = "build/marjoram_ipf_metal/flow/results/asap7/marjoram_ipf/base/6_final.def"
gds   = "build/marjoram_ipf_metal/flow/results/asap7/marjoram_ipf/base/6_final.gds"

# ---------------------------------------------------------------- frozen layout

[frozen]
start  = "build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 connects spares, named spare_*, at the rectification points of CTRL.ISSUE_OFF: the loads of the two found terms of the expansion choice move to the gated terms, and bit 1 of the read data register takes the read-back"
except = ["spare_*", "_110815_", "_110816_", "_110827_", "_110893_", "_110894_", "_120477_", "_120481_",
          "u_regs.s_axi_rdata[1]$_DFFE_PP_"]

# ---------------------------------------------------------------- targets of the metal change

# No cell may be added, removed, moved or resized. The change routes its 12
# new nets, the 10 nets that it taps and the 7 tie nets that it opens,
# 29 in all, and the router may move up to 0.6 neighbours for each, so at
# most 46 nets are rerouted.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 46

# ---------------------------------------------------------------- faults

[[fault]]
patch = "tests/faults/push_serial_link_1_3.patch"
fails = "bench:run/test=alias"

[[fault]]
patch = "tests/faults/issue_off_one_thread.patch"
fails = "bench:run/test=axi,then=issue_off"

[[fault]]
name  = "metal_new_gate"
patch = "tests/faults/metal_new_gate.patch"
build = "make REVISION=a METAL=1 -o build/marjoram_ipf_spares/final.def -o build/marjoram_ipf_metal_synth/marjoram_ipf.v metal"
needs = ["build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/6_final.odb",
         "build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/6_final.v",
         "build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/6_final.sdc",
         "build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/6_final.def",
         "build/marjoram_ipf_spares/flow/results/asap7/marjoram_ipf/base/scan_chains.txt",
         "build/marjoram_ipf_metal_synth/marjoram_ipf.v"]
fails = "frozen"

[[fault]]
name    = "spare_input_on_function_net"
patch   = "tests/faults/spare_input_on_function_net.patch"
build   = "make REVISION=a SPARES=1 -o build/marjoram_ipf_eco/final.def spares"
needs   = ["build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/6_final.odb",
           "build/marjoram_ipf_eco/flow/results/asap7/marjoram_ipf/base/scan_chains.txt"]
command = "make REVISION=a SPARES=1 -o build/marjoram_ipf_eco/final.def spare-check"
says    = "SPARE CHECK FAIL"
