# ============================================================================
# die_size.tcl : die and core from the macro stacks and cell area
# ============================================================================
# The target column sets the height and the placed area the width.
# Utilization counts placed standard cells and macros over the core less
# the keep-out.

source [file join [file dirname [info script]] floorplan_settings.tcl]

set db    [ord::get_db]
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
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * $::plan::placed_growth + $macro_area}]

lassign $::plan::keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_area [expr {($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]

# ---------------------------------------------------------------- height from the macro stacks

proc stack_height {master_name count} {
  set master [[ord::get_db] findMaster $master_name]
  set height [expr {[$master getHeight] / double([[ord::get_db] getDbuPerMicron])}]
  expr {$count * $height + ($count - 1) * $::plan::stack_gap}
}

# Each column ends one halo from the core edge. The lowest macro starts on
# the next M4 track above its halo, which can cost up to one track pitch.
set sig_stack    [stack_height $::plan::sig_master $::plan::sig_rows]
set target_stack [stack_height $::plan::target_master $::plan::target_rows]
set stack        [expr {max($sig_stack, $target_stack)}]
set core_height  [expr {ceil(($stack + 2.0 * $::plan::macro_end_halo + $::plan::macro_track) / $row_height - 1e-6) * $row_height}]
set die_height   [expr {$core_height + 2.0 * $::plan::core_margin}]

# ---------------------------------------------------------------- width from the placed area

proc core_width_at {utilization placed_area keepout_area core_height site_width} {
  set core_area [expr {$placed_area / $utilization + $keepout_area}]
  expr {ceil($core_area / $core_height / $site_width - 1e-6) * $site_width}
}

set core_width [core_width_at $::plan::utilization $placed_area $keepout_area $core_height $site_width]
set die_width  [expr {$core_width + 2.0 * $::plan::core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::plan::core_margin $::plan::core_margin \
                        [expr {$die_width - $::plan::core_margin}] [expr {$die_height - $::plan::core_margin}]]

# ---------------------------------------------------------------- report

# Revision B keeps the height and the cells and moves the east edge
set revision_b_width [expr {[core_width_at $::plan::revision_b_utilization $placed_area $keepout_area \
                               $core_height $site_width] + 2.0 * $::plan::core_margin}]
set utilization [expr {$placed_area / ($core_width * $core_height - $keepout_area)}]

puts [format "Die size: netlist cells %.1f um2, placed cells %.1f um2, macros %.1f um2" \
        $cell_area [expr {$cell_area * $::plan::placed_growth}] $macro_area]
puts [format "Die size: stacks %.3f and %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
        $sig_stack $target_stack $die_width $die_height [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]
puts [format "Die size: revision B east edge at %.3f um" $revision_b_width]
