# ============================================================================
# tapcell.tcl : rows around the keep-out and macros, well taps
# ============================================================================

source [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- rows cut at the keep-out

# Rows that cross the keep-out are split into a west and an east piece, so
# that no cell, tap or followpin lands in the monitor's site.
lassign [lmap value $::plan::keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set pitch  [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set west_sites [expr {($x1 - $origin_x) / $pitch}]
  set east_start [expr {$origin_x + int(ceil(($x2 - $origin_x) / double($pitch))) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_start) / $pitch}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch
  }
}

# ---------------------------------------------------------------- taps

# Every row piece, the short ones in the macro channels too, starts and ends
# with a tap, so no cell lies beyond the kit's tap distance.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::plan::macro_halo \
  -halo_width_y   $::plan::macro_end_halo
