# ============================================================================
# band_density.tcl : local density of each vertical floorplan band
# ============================================================================
# Usage: LAYOUT_DEF=build/marjoram_ipf/final.def openroad -exit scripts/band_density.tcl

set here [file dirname [info script]]
source [file join $here .. flow floorplan_settings.tcl]
source [file join $here .. flow bands.tcl]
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

# ---------------------------------------------------------------- limit

set limit 65.0
if {[info exists ::env(BAND_DENSITY_LIMIT)]} {
  set limit $::env(BAND_DENSITY_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  miss "BAND_DENSITY_LIMIT '$limit' is not a percentage"
  verdict
}

# ---------------------------------------------------------------- bands

# Each band spans its macros with their halos. Macro and blockage outlines
# are kept as obstacles for the free row area.
set found [::bands::obstacles $block]
set extents [dict get $found extents]
if {[catch {::bands::bands $block $extents} bands]} {
  miss $bands
  verdict
}
lassign [dict get $extents $::plan::sig_master] sig_west sig_east sig_count
lassign [dict get $extents $::plan::target_master] target_west target_east target_count
set free_area [::bands::free_area $block $bands [dict get $found obstacles]]

# ---------------------------------------------------------------- cell area

# A cell counts in the band that holds its centre
set cell_area [lrepeat [llength $bands] 0.0]
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![::bands::counts $master]} continue
  if {![$inst isPlaced]} {
    miss "cell [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set found [::bands::band_of $bands $centre]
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
