# ============================================================================
# die_size.tcl : die and core from the synthesized cell area
# ============================================================================
# Utilization counts standard cells and macros over the core less the
# keep-out. Taps, tree and repair come on top of the scan netlist's area.

source [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [::plan::site_size] site_width row_height

# ---------------------------------------------------------------- cell and macro area

# Plain flops count at the area of the scan flops that replace them
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::plan::keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_area [expr {($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]
set core_needed  [expr {($cell_area + $macro_area) / $::plan::utilization + $keepout_area}]

# ---------------------------------------------------------------- outline at the aspect ratio

# Solve (aspect * H - 2m) (H - 2m) = core for the die height H
set aspect $::plan::aspect
set margin $::plan::core_margin
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# The macro stacks set a least height, with their halos and 2 um of rows
# above and below for the wires that leave the channels
set sig_height    [expr {$::plan::sig_rows * 42.0 + ($::plan::sig_rows - 1) * $::plan::sig_row_gap}]
set target_height [expr {$::plan::target_rows * 21.6 + ($::plan::target_rows - 1) * $::plan::target_row_gap}]
set least_height  [expr {max($sig_height, $target_height) + 2.0 * ($::plan::macro_halo + $margin) + 4.0}]
set die_height    [expr {max($die_height, $least_height)}]

# Whole rows and sites; rounding up keeps utilization at or under the target
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height - 1e-6) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set core_width  [expr {ceil(($aspect * $die_height - 2.0 * $margin) / $site_width - 1e-6) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Die size: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
        $cell_area $macro_area $die_width $die_height [expr {100.0 * $utilization}]]
