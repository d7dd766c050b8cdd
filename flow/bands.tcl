# ============================================================================
# bands.tcl : the floorplan's vertical bands, their free row area and cells
# ============================================================================
# Sourced after floorplan_settings.tcl by the spare stage, the band density
# check and the spare check. Lengths are in database units.

namespace eval ::bands {}

# Area of the union of boxes inside a window, by slabs between box edges
proc ::bands::covered_area {x1 y1 x2 y2 boxes} {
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

# Macro outlines with their halos and the blockages, as boxes. Returns a
# dict with obstacles, and for each macro master its west edge, east edge
# and count.
proc ::bands::obstacles {block} {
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
  return [dict create obstacles $obstacles extents $extents]
}

# The five bands, west to east, as {name x1 x2}. Errors when a macro band
# is missing or out of order.
proc ::bands::bands {block extents} {
  foreach master [list $::plan::sig_master $::plan::target_master] {
    if {![dict exists $extents $master]} {
      error "no $master macros in the layout"
    }
  }
  lassign [dict get $extents $::plan::sig_master] sig_west sig_east
  lassign [dict get $extents $::plan::target_master] target_west target_east
  if {$sig_east > $target_west} {
    error "signature band does not lie west of the target band"
  }
  set core [$block getCoreArea]
  return [list \
    [list west                 [$core xMin]  $sig_west] \
    [list "signature channels" $sig_west     $sig_east] \
    [list centre               $sig_east     $target_west] \
    [list "target channel"     $target_west  $target_east] \
    [list east                 $target_east  [$core xMax]]]
}

# Index of the band that holds x, or -1 outside the core
proc ::bands::band_of {bands x} {
  set last [expr {[llength $bands] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $bands $index] name x1 x2
    if {$x >= $x1 && ($x < $x2 || ($index == $last && $x <= $x2))} {
      return $index
    }
  }
  return -1
}

# Free row area of each band: rows less macros, halos and blockages
proc ::bands::free_area {block bands obstacles} {
  set free [lrepeat [llength $bands] 0.0]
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
      lset free $index [expr {[lindex $free $index] + $area}]
    }
  }
  return $free
}

# True for cells that count in a band's density: standard cells other than
# fill and decap
proc ::bands::counts {master} {
  return [expr {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]}]
}
