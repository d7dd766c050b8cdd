# ============================================================================
# utilization.tcl : utilization of a layout by the floorplan's definition
# ============================================================================
# Placed standard cells (taps and clock cells included, filler and decap
# not) plus macros, over the core area less the keep-out. Run alone, it
# prints the figure for LAYOUT_DEF:
#   LAYOUT_DEF=build/marjoram_ipf/place.def openroad -exit scripts/utilization.tcl

source [file join [file dirname [info script]] .. flow floorplan_settings.tcl]

proc utilization_by_plan {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  lassign $::plan::keepout x1 y1 x2 y2
  set free_area [expr {$core_area - ($x2 - $x1) * ($y2 - $y1)}]
  return [expr {100.0 * $used / $free_area}]
}

# Alone, load the layout and print; the floorplan check sources the proc only
if {![info exists ::utilization_as_library]} {
  source [file join [file dirname [info script]] layout_load.tcl]
  puts [format "utilization %.2f %%" [utilization_by_plan]]
}
