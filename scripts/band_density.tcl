# ============================================================================
# band_density.tcl : local density of each vertical floorplan band
# ============================================================================
# Usage: LAYOUT_DEF=build/marjoram_ipf/final.def openroad -exit scripts/band_density.tcl

set here [file dirname [info script]]
source [file join $here .. flow floorplan_settings.tcl]
source [file join $here layout_load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc verdict {} {
  if {$::misses} {
    puts "BAND DENSITY FAIL: $::misses misses"
    exit 1
  }
  puts "BAND DENSITY PASS"
  exit 0
}

# Area of the union of boxes inside a window, by slabs between box edges
proc covered_area {x1 y1 x2 y2 boxes} {
  set clipped {}
  set edges [list $x1 $x2]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set bx1 [expr {max($bx1, $x1)}]
    set by1 [expr {max($by1, $y1)}]
    set bx2 [expr {min($bx2, $x2)}]
    set by2 [expr {min($by2, $y2)}]
    if {$bx1 < $bx2 && $by1 < $by2} {
      lappend clipped [list $bx1 $by1 $bx2 $by2]
      lappend edges $bx1 $bx2
    }
  }
  set area 0.0
  set edges [lsort -integer -unique $edges]
  for {set slab 0} {$slab < [llength $edges] - 1} {incr slab} {
    set left  [lindex $edges $slab]
    set right [lindex $edges $slab+1]
    set spans {}
    foreach box $clipped {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $left && $bx2 >= $right} { lappend spans [list $by1 $by2] }
    }
    set height 0
    set top $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$high <= $top} continue
      set height [expr {$height + $high - max($low, $top)}]
      set top $high
    }
    set area [expr {$area + double($right - $left) * $height}]
  }
  return $area
}

# ---------------------------------------------------------------- limit

set limit 65.0
if {[info exists ::env(BAND_DENSITY_LIMIT)]} {
  set limit $::env(BAND_DENSITY_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  miss "BAND_DENSITY_LIMIT '$limit' is not a percentage"
  verdict
}

# ---------------------------------------------------------------- macro bands

# Each band spans its macros with their halos. Macro and blockage outlines
# are kept as obstacles for the free row area.
set obstacles {}
set extents [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $::plan::sig_master $::plan::target_master]} continue
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set outline [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  lappend obstacles $outline
  lassign $outline x1 y1 x2 y2
  if {[dict exists $extents $master]} {
    lassign [dict get $extents $master] west east count
    dict set extents $master [list [expr {min($west, $x1)}] [expr {max($east, $x2)}] [incr count]]
  } else {
    dict set extents $master [list $x1 $x2 1]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach master [list $::plan::sig_master $::plan::target_master] {
  if {![dict exists $extents $master]} {
    miss "no $master macros in the layout"
  }
}
if {$misses} {
  verdict
}
lassign [dict get $extents $::plan::sig_master] sig_west sig_east sig_count
lassign [dict get $extents $::plan::target_master] target_west target_east target_count
if {$sig_east > $target_west} {
  miss "signature band does not lie west of the target band"
  verdict
}

# ---------------------------------------------------------------- bands

set core [$block getCoreArea]
set bands [list \
  [list west               [$core xMin]  $sig_west] \
  [list "signature channels" $sig_west    $sig_east] \
  [list centre             $sig_east     $target_west] \
  [list "target channel"   $target_west  $target_east] \
  [list east               $target_east  [$core xMax]]]

# ---------------------------------------------------------------- free row area

set free_area [lrepeat [llength $bands] 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x1 [$box xMin]
  set row_y1 [$box yMin]
  set row_x2 [$box xMax]
  set row_y2 [$box yMax]
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$x2 > $row_x1 && $x1 < $row_x2 && $y2 > $row_y1 && $y1 < $row_y2} {
      lappend near $obstacle
    }
  }
  for {set index 0} {$index < [llength $bands]} {incr index} {
    lassign [lindex $bands $index] name band_x1 band_x2
    set x1 [expr {max($row_x1, $band_x1)}]
    set x2 [expr {min($row_x2, $band_x2)}]
    if {$x1 >= $x2} continue
    set area [expr {double($x2 - $x1) * ($row_y2 - $row_y1) - [covered_area $x1 $row_y1 $x2 $row_y2 $near]}]
    lset free_area $index [expr {[lindex $free_area $index] + $area}]
  }
}

# ---------------------------------------------------------------- cell area

# A cell counts in the band that holds its centre
set cell_area [lrepeat [llength $bands] 0.0]
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    miss "cell [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set found -1
  for {set index 0} {$index < [llength $bands]} {incr index} {
    lassign [lindex $bands $index] name band_x1 band_x2
    if {$centre >= $band_x1 && ($centre < $band_x2 || ($index == [llength $bands] - 1 && $centre <= $band_x2))} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    incr outside
    continue
  }
  lset cell_area $found [expr {[lindex $cell_area $found] + double([$master getWidth]) * [$master getHeight]}]
}
if {$outside} {
  miss "$outside cells have their centre outside the core"
}

# ---------------------------------------------------------------- table

puts [format "%-20s %19s %12s %12s %9s" band "x range (um)" "free (um2)" "cells (um2)" density]
set overfull {}
set square [expr {double($dbu) * $dbu}]
for {set index 0} {$index < [llength $bands]} {incr index} {
  lassign [lindex $bands $index] name band_x1 band_x2
  set free  [expr {[lindex $free_area $index] / $square}]
  set cells [expr {[lindex $cell_area $index] / $square}]
  set range [format "%8.3f - %8.3f" [expr {$band_x1 / double($dbu)}] [expr {$band_x2 / double($dbu)}]]
  if {$free <= 0.0} {
    puts [format "%-20s %19s %12.1f %12.1f %9s" $name $range $free $cells "no rows"]
    if {$cells > 0.0} {
      lappend overfull [format "%s holds %.1f um2 of cells and no free rows" $name $cells]
    }
    continue
  }
  set density [expr {100.0 * $cells / $free}]
  puts [format "%-20s %19s %12.1f %12.1f %7.1f %%" $name $range $free $cells $density]
  if {$density > $limit} {
    lappend overfull [format "%s at %.1f%%, over the %.1f%% limit" $name $density $limit]
  }
}
puts [format "%d signature and %d target macros, limit %.1f %%" $sig_count $target_count $limit]
foreach text $overfull {
  miss $text
}

# ---------------------------------------------------------------- verdict

verdict
