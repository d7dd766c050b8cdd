# ============================================================================
# global_route_pre.tcl : capacity of M6 for global routing
# ============================================================================

# M6 carries the horizontal supply straps, whose tracks the router already
# takes off, and it held nearly all of the overflow against the platform's
# 25% reduction of every layer (193 of 211 tracks in the first routes), with
# M7 above it at 22% use. Its reduction is cut to 10%, which detailed routing
# still closes beside the straps.
set_global_routing_layer_adjustment M6 0.10

source [file join [file dirname [info script]] floorplan_settings.tcl]

# ---------------------------------------------------------------- frozen netlist

# Revision B is laid out from a frozen scan netlist, so repair may size and
# buffer but must not rebuild logic, swap pins or drop inverters. The
# layout tool's setting for that is the hook in FROZEN_NETLIST_TCL.
if {$::plan::revision eq "b"} {
  source $::env(FROZEN_NETLIST_TCL)
}
