# ============================================================================
# floorplan_pre.tcl : barred cells and die size before the floorplan
# ============================================================================

# The flow resizes cells in the floorplan step, before its placement step
# bars any, so the barred cells are set here first.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] die_size.tcl]
