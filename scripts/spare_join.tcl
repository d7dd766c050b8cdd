# ============================================================================
# spare_join.tcl : layout with one unlisted spare joined to logic
# ============================================================================
# Usage: LAYOUT_DEF=in.def SPARE_USED=metal_change.txt SPARE_JOIN_DEF=out.def \
#          openroad -exit scripts/spare_join.tcl

set here [file dirname [info script]]
source [file join $here .. flow spare_plan.tcl]
source [file join $here change_record.tcl]

proc fail {text} {
  puts "SPARE JOIN FAIL: $text"
  exit 1
}

foreach name {LAYOUT_DEF SPARE_USED SPARE_JOIN_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set record [::change_record::read $::env(SPARE_USED)]
if {[llength [dict get $record problems]]} {
  fail [lindex [dict get $record problems] 0]
}
set used [dict get $record used]
source [file join $here layout_load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# True for a net that a spare tie drives
proc spare_tie_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match $::spares::prefix* [$inst getName]]
        && [[$inst getMaster] getName] eq $::spares::tie_master} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- spare

# The free combinational spare nearest the record's first used spare
set anchor [$block findInst [lindex [dict keys $used] 0]]
if {$anchor eq "NULL"} {
  fail "[lindex [dict keys $used] 0] of the change record is not in the layout"
}
set anchor_centre [centre $anchor]
set spare ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::spares::prefix* $name] || [dict exists $used $name] || ![$inst isPlaced]} continue
  set kind [::spares::kind_of [[$inst getMaster] getName]]
  if {$kind eq "" || $kind eq "flop"} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
    } elseif {$net eq "NULL" || ![spare_tie_net $net]} {
      set free 0
    }
  }
  if {!$free} continue
  set length [distance [centre $inst] $anchor_centre]
  if {$spare eq "" || $length < $spare_distance} {
    set spare $inst
    set spare_distance $length
  }
}
if {$spare eq ""} {
  fail "no free spare outside the change record"
}
set spare_centre [centre $spare]

# ---------------------------------------------------------------- function net

# Output net of the nearest function cell
set source ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $::spares::prefix* [$inst getName]] || [$master isBlock]
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || ![$inst isPlaced]} continue
  set length [distance [centre $inst] $spare_centre]
  if {$source ne "" && $length >= $source_distance} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set source $inst
      set source_net $net
      set source_distance $length
      break
    }
  }
}
if {$source eq ""} {
  fail "no function cell drives a signal net"
}

# ---------------------------------------------------------------- join

foreach iterm [$spare getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
    set input $iterm
    break
  }
}
set tie [[$input getNet] getName]
$input disconnect
$input connect $source_net

write_def $::env(SPARE_JOIN_DEF)
puts [format "SPARE JOIN: %s/%s moved from %s to %s, the output of %s %.1f um away" [$spare getName] \
  [[$input getMTerm] getName] $tie [$source_net getName] [$source getName] [expr {$source_distance / $dbu}]]
