# ============================================================================
# spares.tcl : spare cell clusters added to a routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set here [file dirname [file normalize [info script]]]
source [file join $here floorplan_settings.tcl]
source [file join $here bands.tcl]
source [file join $here spare_plan.tcl]
source $::env(ECO_SESSION_TCL)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- start state

set start_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} continue
  if {[string match "$::spares::prefix*" $name]} {
    error "spares: the start already holds $name"
  }
  dict set start_cells $name [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "spares: [dict size $start_cells] start cells"

remove_fillers
eco_session_open

# ---------------------------------------------------------------- bands and room

set found     [::bands::obstacles $block]
set obstacles [dict get $found obstacles]
set bands     [::bands::bands $block [dict get $found extents]]
set free      [::bands::free_area $block $bands $obstacles]

set used [lrepeat [llength $bands] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![::bands::counts $master]} continue
  set box [$inst getBBox]
  set index [::bands::band_of $bands [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  if {$index >= 0} {
    lset used $index [expr {[lindex $used $index] + double([$master getWidth]) * [$master getHeight]}]
  }
}

set cluster_area 0.0
set cluster_inputs 0
foreach entry $::spares::cluster {
  lassign $entry kind cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell"
  }
  set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr cluster_inputs $count
    }
  }
}
set tie_master [$db findMaster $::spares::tie_master]
if {$tie_master eq "NULL"} {
  error "spares: no master $::spares::tie_master"
}
set ties_per_cluster [expr {($cluster_inputs + $::spares::tie_fanout - 1) / $::spares::tie_fanout}]
set cluster_area [expr {$cluster_area + $ties_per_cluster * double([$tie_master getWidth]) * [$tie_master getHeight]}]

# Room left in each band below the cap, in the same units as the areas
set room {}
for {set index 0} {$index < [llength $bands]} {incr index} {
  lappend room [expr {[lindex $free $index] * $::spares::band_cap / 100.0 - [lindex $used $index]}]
}

# ---------------------------------------------------------------- candidate centres

# A centre must lie on a row, clear of macros, halos and blockages by half a
# cluster's width, so that legalization keeps the cluster together
set grid   [expr {round($::spares::grid * $dbu)}]
set clear  [expr {round($::spares::cluster_width / 2.0 * $dbu)}]
set core   [$block getCoreArea]
set rows   {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc on_rows {x y} {
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    if {$y >= $y1 && $y < $y2 && $x - $::clear >= $x1 && $x + $::clear <= $x2} {
      return 1
    }
  }
  return 0
}

proc clear_of_obstacles {x y} {
  foreach obstacle $::obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$x + $::clear > $x1 && $x - $::clear < $x2 && $y + $::clear > $y1 && $y - $::clear < $y2} {
      return 0
    }
  }
  return 1
}

set candidates {}
for {set y [expr {[$core yMin] + $grid / 2}]} {$y < [$core yMax]} {incr y $grid} {
  for {set x [expr {[$core xMin] + $grid / 2}]} {$x < [$core xMax]} {incr x $grid} {
    if {![on_rows $x $y] || ![clear_of_obstacles $x $y]} continue
    lappend candidates [list $x $y [::bands::band_of $bands $x]]
  }
}
puts "spares: [llength $candidates] candidate centres"

# ---------------------------------------------------------------- cells to cover

# Cells are counted in bins of the candidate grid, keyed by column and row
proc bin_key {x y} {
  return "[expr {($x - [$::core xMin]) / $::grid}],[expr {($y - [$::core yMin]) / $::grid}]"
}

# A band with no room for a cluster at the start takes none, and its cells
# are covered from the bands beside it
set full_bands {}
for {set index 0} {$index < [llength $bands]} {incr index} {
  if {[lindex $room $index] < $cluster_area} {
    lappend full_bands $index
    puts "spares: band [lindex $bands $index 0] has no room for a cluster"
  }
}

set function_bins [dict create]
set full_bins     [dict create]
set dense_bins    [dict create]
set east_bins     [dict create]
set east_span     [expr {round($::spares::east_edge * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![::bands::counts $master] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [bin_key $x $y]
  if {[::bands::band_of $bands $x] in $full_bands} {
    dict incr full_bins $key
  } else {
    dict incr function_bins $key
  }
  if {$x >= [$core xMax] - $east_span} {
    dict incr east_bins $key
  }
  if {[$master isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::spares::dense_units {
      if {[string match $pattern $name]} {
        dict incr dense_bins $key
        break
      }
    }
  }
}

# ---------------------------------------------------------------- greedy cover

# Each round takes the candidate that covers the most uncovered cells within
# the radius, in a band with room for a cluster. Ties go to the first
# candidate, so a run repeats exactly.
set chosen {}

proc cover {bins radius allowed} {
  set reach [expr {int(floor($radius / $::spares::grid))}]
  set uncovered $bins
  foreach centre $::chosen {
    lassign $centre x y
    drop_covered uncovered $x $y $reach
  }
  set gains [dict create]
  foreach index $allowed {
    dict set gains $index [gain $index $uncovered $reach]
  }
  while {[dict size $uncovered] > 0} {
    set best -1
    set best_gain 0
    dict for {index value} $gains {
      if {$value > $best_gain} {
        set band [lindex $::candidates $index 2]
        if {[lindex $::room $band] < $::cluster_area} continue
        set best $index
        set best_gain $value
      }
    }
    if {$best < 0} break
    lassign [lindex $::candidates $best] x y band
    lappend ::chosen [list $x $y $band]
    lset ::room $band [expr {[lindex $::room $band] - $::cluster_area}]
    dict unset gains $best
    drop_covered uncovered $x $y $reach
    dict for {index value} $gains {
      lassign [lindex $::candidates $index] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= 2 * $reach * $::grid + $::grid} {
        dict set gains $index [gain $index $uncovered $reach]
      }
    }
  }
  return [dict size $uncovered]
}

proc drop_covered {name x y reach} {
  upvar $name uncovered
  lassign [split [bin_key $x $y] ,] column row
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set span [expr {$reach - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      dict unset uncovered "[expr {$column + $dx}],[expr {$row + $dy}]"
    }
  }
}

proc gain {index uncovered reach} {
  lassign [lindex $::candidates $index] x y
  lassign [split [bin_key $x $y] ,] column row
  set total 0
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set span [expr {$reach - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {[dict exists $uncovered $key]} {
        incr total [dict get $uncovered $key]
      }
    }
  }
  return $total
}

# East edge first, from centres near it, then every function cell, then the
# registers of the dense units at a closer radius
set all {}
set near_east {}
for {set index 0} {$index < [llength $candidates]} {incr index} {
  lappend all $index
  if {[lindex $candidates $index 0] >= [$core xMax] - $east_span} {
    lappend near_east $index
  }
}
set left [cover $east_bins $::spares::cover_radius $near_east]
puts "spares: [llength $chosen] clusters at the east edge, $left bins left"
if {[dict size $full_bins] > 0} {
  set left [cover $full_bins $::spares::channel_radius $all]
  puts "spares: [llength $chosen] clusters with the cells of full bands, $left bins left"
}
set left [cover $function_bins $::spares::cover_radius $all]
puts "spares: [llength $chosen] clusters cover the function cells, $left bins left"
if {$left > 0} {
  puts "spares: WARNING $left bins of function cells lie beyond the cover radius"
}
set left [cover $dense_bins $::spares::dense_radius $all]
puts "spares: [llength $chosen] clusters with the dense units, $left bins left"

# ---------------------------------------------------------------- clusters

# The cells of a cluster start side by side on the centre's row and the one
# above, and the legalizer moves them to the nearest free sites
set spare_insts {}
set added {}
set cluster_index 0
foreach centre $chosen {
  lassign $centre cx cy band
  set stem "$::spares::prefix[format c%d $cluster_index]"
  set members {}
  foreach entry $::spares::cluster {
    lassign $entry kind cell count
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members [list ${stem}_$kind$copy $cell]
    }
  }
  for {set tie 0} {$tie < $ties_per_cluster} {incr tie} {
    lappend members [list ${stem}_tie$tie $::spares::tie_master]
  }
  set width 0
  foreach member $members {
    incr width [[$db findMaster [lindex $member 1]] getWidth]
  }
  set line_x [list [expr {$cx - $width / 4}] [expr {$cx - $width / 4}]]
  set line_y [list $cy [expr {$cy + $row_height}]]
  set insts {}
  set line 0
  foreach member $members {
    lassign $member name cell
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [lindex $line_x $line] [lindex $line_y $line]
    $inst setPlacementStatus PLACED
    lset line_x $line [expr {[lindex $line_x $line] + [$master getWidth]}]
    set line [expr {1 - $line}]
    lappend insts $inst
    lappend added [list $name $cell]
  }

  # Inputs in order onto the cluster's ties, tie_fanout to a tie
  set ties {}
  for {set tie 0} {$tie < $ties_per_cluster} {incr tie} {
    set net [odb::dbNet_create $block ${stem}_low$tie]
    $net setSigType SIGNAL
    set tie_inst [$block findInst ${stem}_tie$tie]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $net
  }
  set loads 0
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $::spares::tie_master} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      $iterm connect [lindex $ties [expr {$loads / $::spares::tie_fanout}]]
      incr loads
    }
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
    lappend spare_insts $inst
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr cluster_index
}
global_connect
puts "spares: $cluster_index clusters, [llength $added] cells with ties"

# ---------------------------------------------------------------- place and route

dict for {name state} $start_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
eco_session_follow
set violations [eco_session_finish]
global_route -end_incremental
puts "Spare check: router_violations $violations"
dict for {name state} $start_cells {
  [$block findInst $name] setPlacementStatus [lindex $state 0]
}

filler_placement $::env(FILL_CELLS)
check_placement

# ---------------------------------------------------------------- record

# Any start cell moved, resized or removed stops the stage
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
foreach cell $added {
  set inst [$block findInst [lindex $cell 0]]
  lassign [$inst getLocation] x y
  puts $report [format "added   %-24s %-22s %10.3f %10.3f" [lindex $cell 0] [lindex $cell 1] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set changed 0
dict for {name state} $start_cells {
  lassign $state status master location
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $report "removed $name $master"
    incr changed
  } elseif {[[$inst getMaster] getName] ne $master} {
    puts $report "resized $name $master [[$inst getMaster] getName]"
    incr changed
  } elseif {[$inst getLocation] ne $location} {
    puts $report "moved   $name $location [$inst getLocation]"
    incr changed
  }
}
close $report
if {$changed} {
  error "spares: $changed start cells moved, resized or removed"
}
if {$violations > 0} {
  error "spares: $violations router violations"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
