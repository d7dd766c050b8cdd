# ============================================================================
# floorplan_check.tcl : placed layout against the floorplan targets
# ============================================================================
# Checks utilization, the keep-out, pin edges and layers, macro orientation
# and halos, the routing layers of the flow's settings and the supply wires.
# Routed signal wires are left to sign-off's routing check. Prints each miss
# and exits 1 if there is any:
#   LAYOUT_DEF=build/marjoram_ipf/place.def openroad -exit scripts/floorplan_check.tcl

set here [file dirname [info script]]
source [file join $here .. flow floorplan_settings.tcl]
set ::utilization_as_library 1
source [file join $here utilization.tcl]
source [file join $here layout_load.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2}
}

# ---------------------------------------------------------------- utilization

# The die is sized for the target on the routed cells. A placed design,
# before the clock trees and their repair, reads about 2 points less, and
# routing may add up to 5 points before the bands pass the 65% local
# density limit.
set target [expr {100.0 * $::plan::utilization}]
set utilization [utilization_by_plan]

# Revision B's east edge: the same cells at 66% of a core of this height
set core [$block getCoreArea]
lassign $::plan::keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set used_area [expr {$utilization / 100.0 * ([$core dx] * [$core dy] / double($dbu * $dbu)
                                             - ($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1))}]
set revision_b_core [expr {($used_area / $::plan::revision_b_utilization
                            + ($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)) / ([$core dy] / double($dbu))}]
set revision_b_x [expr {$revision_b_core + 2.0 * $::plan::core_margin}]
puts [format "revision B east edge %.3f um" $revision_b_x]
if {$utilization < $target - 3.0 || $utilization > $target + 5.0} {
  miss [format "utilization %.2f%% outside %.0f%% to %.0f%%" $utilization [expr {$target - 3.0}] [expr {$target + 5.0}]]
}
puts [format "utilization %.2f %%" $utilization]

# ---------------------------------------------------------------- outline

# Revision A is 1.40:1 within 0.01. Revision B keeps A's origin and height,
# read from A's layout in PLAN_OUTLINE_DEF.
set die [$block getDieArea]
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  miss "die origin at ([um [$die xMin]], [um [$die yMin]]), not (0, 0)"
}
puts [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
if {$::plan::revision eq "a" && abs($die_width / $die_height - $::plan::aspect) > 0.01} {
  miss [format "aspect %.3f, not %.2f within 0.01" [expr {$die_width / $die_height}] $::plan::aspect]
}
if {$::plan::revision eq "b"} {
  set outline [open $::env(PLAN_OUTLINE_DEF)]
  set text [read $outline]
  close $outline
  if {![regexp -line {^UNITS DISTANCE MICRONS (\d+)} $text -> a_dbu]
      || ![regexp -line {^DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $text -> a_width a_height]} {
    miss "no units or rectangular die in $::env(PLAN_OUTLINE_DEF)"
  } else {
    if {abs($a_height / double($a_dbu) - $die_height) > 1e-6} {
      miss [format "die height %.3f um, revision A's is %.3f um" $die_height [expr {$a_height / double($a_dbu)}]]
    }
    if {$die_width >= $a_width / double($a_dbu)} {
      miss [format "die width %.3f um, not narrower than revision A's %.3f um" $die_width [expr {$a_width / double($a_dbu)}]]
    }
  }
}

# ---------------------------------------------------------------- keep-out

foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    miss "instance [$inst getName] in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    miss "row [$row getName] crosses the keep-out"
  }
}

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= $keepout_x1 && [um [$box yMin]] <= $keepout_y1
      && [um [$box xMax]] >= $keepout_x2 && [um [$box yMax]] >= $keepout_y2} {
    set blocked 1
  }
}
if {!$blocked} {
  miss "no placement blockage covers the keep-out"
}

foreach layer_name $::plan::keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name
        && [um [$box xMin]] <= $keepout_x1 && [um [$box yMin]] <= $keepout_y1
        && [um [$box xMax]] >= $keepout_x2 && [um [$box yMax]] >= $keepout_y2} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "no $layer_name routing obstruction covers the keep-out"
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] in $::plan::keepout_layers
          && [overlaps $wire $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        miss "[$net getName] wire on [[$wire getTechLayer] getName] in the keep-out"
      }
    }
  }
}

# ---------------------------------------------------------------- pins

lassign $::plan::north_range north_west north_east
lassign $::plan::south_range south_west south_east

proc pin_edge {box die_width die_height} {
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {$x1 <= 0.0}          { return west }
  if {$x2 >= $die_width}   { return east }
  if {$y1 <= 0.0}          { return south }
  if {$y2 >= $die_height}  { return north }
  return none
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    bp_*  - fdp_*  { set edge west;  set layer $::plan::side_layer }
    cmt_*          { set edge east;  set layer $::plan::side_layer }
    l1i_*          { set edge north; set layer $::plan::end_layer }
    default        { set edge south; set layer $::plan::end_layer }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    miss "pin $name has [llength $pins] shapes"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set found [pin_edge $box $die_width $die_height]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  if {$found eq "none"} {
    miss "pin $name off the die edge, not on the $edge one"
  } elseif {$found ne $edge} {
    miss "pin $name on the $found edge, not the $edge one"
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    miss "pin $name on [[$box getTechLayer] getName], not $layer"
  }
  if {$edge eq "north" && ($x < $north_west || $x > $north_east)} {
    miss [format "pin %s at x %.3f, outside %.0f to %.0f" $name $x $north_west $north_east]
  }
  if {$edge eq "south" && ($x < $south_west || $x > $south_east)} {
    miss [format "pin %s at x %.3f, outside %.0f to %.0f" $name $x $south_west $south_east]
  }
  if {$edge in {north south} && $x > min($revision_b_x, $die_width) - $::plan::revision_b_margin} {
    miss [format "pin %s at x %.3f, within %.0f um of revision B's edge" $name $x $::plan::revision_b_margin]
  }
  if {$name in {clk axi_clk} && abs($x - $::plan::clock_x) > 3.0} {
    miss [format "clock pin %s at x %.3f, more than 3 um from %.0f" $name $x $::plan::clock_x]
  }
}

# ---------------------------------------------------------------- macros

# A mirrored macro faces an R0 macro across its channel at the same height,
# the mirrored one to the west
set halo     [expr {round($::plan::macro_halo * $dbu)}]
set end_halo [expr {round($::plan::macro_end_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $::plan::sig_master $::plan::target_master]} continue
  lappend macros $inst
  set orient [$inst getOrient]
  if {$orient ni {MY R0}} {
    miss "macro [$inst getName] in $orient"
  }
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $end_halo || [$box xMax] < $halo || [$box yMax] < $end_halo} {
    miss "macro [$inst getName] has no halo of $::plan::macro_halo um at its sides and $::plan::macro_end_halo um at its ends"
  }
  if {$master eq $::plan::sig_master} {
    set channel $::plan::sig_channel
  } else {
    set channel $::plan::target_channel
  }
  set facing 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne $master || [$other getOrient] eq $orient} continue
    if {[[$other getBBox] yMin] != [[$inst getBBox] yMin]} continue
    if {$orient eq "MY"} {
      set gap [um [expr {[[$other getBBox] xMin] - [[$inst getBBox] xMax]}]]
    } else {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$other getBBox] xMax]}]]
    }
    if {abs($gap - $channel) < 0.1} {
      set facing 1
    }
  }
  if {!$facing} {
    miss "macro [$inst getName] ($orient) faces no macro across a $channel um channel"
  }
}
if {[llength $macros] != 40} {
  miss "[llength $macros] macros, not 40"
}

# No standard cell within a macro's halo
set halo_boxes {}
foreach macro $macros {
  set outline [$macro getBBox]
  lappend halo_boxes [list [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $end_halo}] \
                           [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $end_halo}] [$macro getName]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach halo_box $halo_boxes {
    lassign $halo_box hx1 hy1 hx2 hy2 macro_name
    if {$x2 > $hx1 && $x1 < $hx2 && $y2 > $hy1 && $y1 < $hy2} {
      miss "cell [$inst getName] within the halo of $macro_name"
    }
  }
}

# ---------------------------------------------------------------- routing layers

set settings [open [file join $here .. flow config.mk]]
set config [read $settings]
close $settings
foreach {variable wanted} [list MIN_ROUTING_LAYER $::plan::min_layer MAX_ROUTING_LAYER $::plan::max_layer] {
  if {![regexp "export $variable\\s*=\\s*(\\S+)" $config -> value] || $value ne $wanted} {
    miss "flow setting $variable is not $wanted"
  }
}

set top_level [[$tech findLayer $::plan::max_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        miss "[$net getName] has a wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# Each supply has followpins, straps on M5 to M7, and its pins on the M7 straps
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    miss "no $supply pins"
  }
  set layers {}
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  foreach layer_name {M1 M2 M5 M6 M7} {
    if {$layer_name ni $layers} {
      miss "no $supply wires on $layer_name"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $::plan::max_layer} {
        miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# ---------------------------------------------------------------- verdict

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
