# ============================================================================
# macros.tcl : signature and target macros as facing pairs
# ============================================================================
# A facing pair is two macro columns with their pins towards a shared
# channel: the west column mirrored (MY), the east column in R0. Macros are
# found by master name and ordered by instance name, so that the signature
# macro comp * 6 + way lands in row comp.

source [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [::plan::site_size] site_width row_height
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Lower-left corner on the site grid in x and on an M4 track in y,
# orientation, fixed, with halo
proc place_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [::plan::site_size] site_width row_height
  set core_x1 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set x [expr {$core_x1 + round(($x - $core_x1) / $site_width) * $site_width}]
  set y [expr {round($y / $::plan::macro_track) * $::plan::macro_track}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set side [expr {round($::plan::macro_halo * $dbu)}]
  set end  [expr {round($::plan::macro_end_halo * $dbu)}]
  odb::dbBox_create $inst $side $end $side $end
}

# Lowest y at or above a height that lies on an M4 track
proc on_macro_track {y} {
  expr {ceil($y / $::plan::macro_track - 1e-6) * $::plan::macro_track}
}

# ---------------------------------------------------------------- signature band

set sig_macros [macros_of $block $::plan::sig_master]
if {[llength $sig_macros] != $::plan::sig_rows * $::plan::sig_pairs * 2} {
  utl::error FLW 911 "Found [llength $sig_macros] $::plan::sig_master macros."
}
set sig_master [[lindex $sig_macros 0] getMaster]
set sig_width  [expr {[$sig_master getWidth] / double($dbu)}]
set sig_height [expr {[$sig_master getHeight] / double($dbu)}]
set sig_pitch  [expr {$sig_height + $::plan::stack_gap}]
set sig_stack  [expr {($::plan::sig_rows - 1) * $sig_pitch + $sig_height}]
set sig_bottom [on_macro_track [expr {($core_y1 + $core_y2 - $sig_stack) / 2.0}]]
set sig_pair_width [expr {2.0 * $sig_width + $::plan::sig_channel}]

set index 0
foreach inst $sig_macros {
  set row  [expr {$index / (2 * $::plan::sig_pairs)}]
  set way  [expr {$index % (2 * $::plan::sig_pairs)}]
  set pair [expr {$way / 2}]
  set x [expr {$::plan::sig_band_west + $::plan::macro_halo + $pair * ($sig_pair_width + $::plan::sig_pair_gap)}]
  set y [expr {$sig_bottom + $row * $sig_pitch}]
  if {$way % 2 == 0} {
    place_macro $inst $x $y MY
  } else {
    place_macro $inst [expr {$x + $sig_width + $::plan::sig_channel}] $y R0
  }
  incr index
}
set sig_band_east [expr {$::plan::sig_band_west + 2.0 * $::plan::macro_halo
                         + $::plan::sig_pairs * $sig_pair_width + ($::plan::sig_pairs - 1) * $::plan::sig_pair_gap}]

# ---------------------------------------------------------------- target band

# The centre and east logic bands share what the macro bands leave
set target_macros [macros_of $block $::plan::target_master]
if {[llength $target_macros] != $::plan::target_rows * 2} {
  utl::error FLW 912 "Found [llength $target_macros] $::plan::target_master macros."
}
set target_master [[lindex $target_macros 0] getMaster]
set target_width  [expr {[$target_master getWidth] / double($dbu)}]
set target_height [expr {[$target_master getHeight] / double($dbu)}]
set target_pitch  [expr {$target_height + $::plan::stack_gap}]
set target_stack  [expr {($::plan::target_rows - 1) * $target_pitch + $target_height}]
set target_bottom [on_macro_track [expr {($core_y1 + $core_y2 - $target_stack) / 2.0}]]
if {$target_bottom < $core_y1 + $::plan::macro_end_halo - 1e-6
    || $target_bottom + $target_stack + $::plan::macro_end_halo > $core_y2 + 1e-6} {
  utl::error FLW 913 "Target column of $target_stack um does not fit the core."
}

set logic_width  [expr {$core_x2 + $::plan::core_margin - $sig_band_east - $::plan::target_band}]
set centre_width [expr {$logic_width * $::plan::centre_share / ($::plan::centre_share + $::plan::east_share)}]
set target_west  [expr {$sig_band_east + $centre_width + $::plan::macro_halo}]

set index 0
foreach inst $target_macros {
  set y [expr {$target_bottom + ($index / 2) * $target_pitch}]
  if {$index % 2 == 0} {
    place_macro $inst $target_west $y MY
  } else {
    place_macro $inst [expr {$target_west + $target_width + $::plan::target_channel}] $y R0
  }
  incr index
}

puts [format "Macros: signature band %.2f to %.2f um, centre band %.2f um, target band from %.2f um" \
        $::plan::sig_band_west $sig_band_east $centre_width [expr {$target_west - $::plan::macro_halo}]]
