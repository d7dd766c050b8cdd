# ============================================================================
# die_size.tcl : die and core from the macro stacks and cell area
# ============================================================================
# Revision A is drawn at 1.40:1 around the core that the placed area
# needs, and revision B keeps its height.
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

# ---------------------------------------------------------------- macro stacks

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
set least_height [expr {$stack + 2.0 * $::plan::macro_end_halo + $::plan::macro_track}]

proc core_width_at {utilization placed_area keepout_area core_height site_width} {
  set core_area [expr {$placed_area / $utilization + $keepout_area}]
  expr {ceil($core_area / $core_height / $site_width - 1e-6) * $site_width}
}

# ---------------------------------------------------------------- revision A: 1.40:1 at 60%

# The die of aspect a with core margin m holds the core area C when
# (a h - 2m)(h - 2m) = C. The core height is rounded up to whole rows and
# the width to whole sites, so the core is never smaller than C.
set margin    $::plan::core_margin
set core_area [expr {$placed_area / $::plan::revision_a_utilization + $keepout_area}]
set a         $::plan::aspect
set b         [expr {-2.0 * $margin * ($a + 1.0)}]
set c         [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height - 1e-6) * $row_height}]
if {$core_height < $least_height} {
  utl::error FLW 902 [format "Core height %.3f um is below the macro stacks' %.3f um." $core_height $least_height]
}

# ---------------------------------------------------------------- revision B: A's height at 66%

if {$::plan::revision eq "b"} {
  set outline [open $::env(PLAN_OUTLINE_DEF)]
  set found [regexp -line {^DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} [read $outline] -> a_width a_height]
  close $outline
  if {!$found} {
    utl::error FLW 903 "No rectangular DIEAREA from the origin in $::env(PLAN_OUTLINE_DEF)."
  }
  set revision_a_height [expr {$a_height / double($dbu)}]
  if {abs($revision_a_height - 2.0 * $margin - $core_height) > 1e-6} {
    utl::warn FLW 904 [format "This netlist gives a core %.3f um high, revision A's is %.3f um; A's is kept." \
                         $core_height [expr {$revision_a_height - 2.0 * $margin}]]
  }
  set core_height [expr {$revision_a_height - 2.0 * $margin}]
}

set core_width [core_width_at $::plan::utilization $placed_area $keepout_area $core_height $site_width]
set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "Die size: this netlist at %.0f%% gives a die of %.3f x %.3f um" \
        [expr {100.0 * $::plan::utilization}] $die_width $die_height]

# ---------------------------------------------------------------- outline kept

lassign $::plan::release_die die_width die_height
if {$::plan::revision eq "b"} {
  set die_width $::plan::release_die_b_width
}
set core_width  [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
if {$core_height < $least_height} {
  utl::error FLW 905 [format "Core height %.3f um is below the macro stacks' %.3f um." $core_height $least_height]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# ---------------------------------------------------------------- report

set revision_b_width [expr {[core_width_at $::plan::revision_b_utilization $placed_area $keepout_area \
                               $core_height $site_width] + 2.0 * $margin}]
set utilization [expr {$placed_area / ($core_width * $core_height - $keepout_area)}]

puts [format "Die size: netlist cells %.1f um2, placed cells %.1f um2, macros %.1f um2" \
        $cell_area [expr {$cell_area * $::plan::placed_growth}] $macro_area]
puts [format "Die size: revision %s, stacks %.3f and %.3f um, die %.3f x %.3f um (%.1f um2), aspect %.3f, utilization %.2f%%" \
        [string toupper $::plan::revision] $sig_stack $target_stack $die_width $die_height \
        [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]
puts [format "Die size: revision B east edge at %.3f um" $revision_b_width]
