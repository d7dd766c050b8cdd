# ============================================================================
# spare_drop.tcl : layout with one band's spares removed
# ============================================================================
# Usage: LAYOUT_DEF=in.def SPARE_DROP_BAND=centre SPARE_DROP_DEF=out.def \
#          openroad -exit scripts/spare_drop.tcl

set here [file dirname [info script]]
source [file join $here .. flow floorplan_settings.tcl]
source [file join $here .. flow bands.tcl]
source [file join $here .. flow spare_plan.tcl]

proc fail {text} {
  puts "SPARE DROP FAIL: $text"
  exit 1
}

foreach name {LAYOUT_DEF SPARE_DROP_BAND SPARE_DROP_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
source [file join $here layout_load.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------- band

set found [::bands::obstacles $block]
if {[catch {::bands::bands $block [dict get $found extents]} bands]} {
  fail $bands
}
set band_names {}
foreach band $bands {
  lappend band_names [lindex $band 0]
}
set chosen [lsearch -exact $band_names $::env(SPARE_DROP_BAND)]
if {$chosen < 0} {
  fail "no band '$::env(SPARE_DROP_BAND)', the bands are: [join $band_names {, }]"
}

# ---------------------------------------------------------------- spares and ties

# Their nets go once no pin is left on them
set dropped {}
set nets [dict create]
foreach inst [$block getInsts] {
  if {![string match $::spares::prefix* [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[::bands::band_of $bands [expr {([$box xMin] + [$box xMax]) / 2.0}]] != $chosen} continue
  lappend dropped $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
if {![llength $dropped]} {
  fail "no spare or tie is centred in the $::env(SPARE_DROP_BAND) band"
}

set instance_count [llength $dropped]
foreach inst $dropped {
  odb::dbInst_destroy $inst
}
set net_count 0
dict for {name net} $nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr net_count
  }
}

write_def $::env(SPARE_DROP_DEF)
puts "SPARE DROP: $instance_count spares and ties and $net_count nets removed from the $::env(SPARE_DROP_BAND) band"
