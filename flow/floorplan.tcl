# ============================================================================
# floorplan.tcl : keep-out and scan flops after the floorplan
# ============================================================================

source [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- keep-out

# No cell or macro in the monitor's site, and no wire on M1 to M4 over it
lassign [lmap value $::plan::keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer_name $::plan::keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

# ---------------------------------------------------------------- scan flops

source [file join [file dirname [info script]] scan_swap.tcl]
