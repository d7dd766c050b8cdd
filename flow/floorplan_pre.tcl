# ============================================================================
# floorplan_pre.tcl : barred cells and die size before the floorplan
# ============================================================================

# The flow resizes cells in the floorplan step, before its placement step
# bars any, so the barred cells are set here first.
set_dont_use $::env(DONT_USE_CELLS)

# The reset synchronizers' scan bypass is built of kit cells, so that case
# analysis on scan_mode stops rst_n at the AO22 in mode func. Repair must
# neither resize nor remove them, or the pin could reach the logic again.
set_dont_touch [get_cells {u_reset_clk.u_* u_reset_axi.u_*}]

source [file join [file dirname [info script]] die_size.tcl]

# ---------------------------------------------------------------- frozen netlist

# Revision B is laid out from a frozen scan netlist, so repair may size and
# buffer but must not rebuild logic, swap pins or drop inverters. The
# layout tool's setting for that is the hook in FROZEN_NETLIST_TCL.
if {$::plan::revision eq "b"} {
  source $::env(FROZEN_NETLIST_TCL)
}
