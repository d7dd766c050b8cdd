# ============================================================================
# final_checks.tcl : legality, supplies, routing and slack, final layout
# ============================================================================
# Prints one 'Final check:' line for each figure, which the flow check reads.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc final_figure {name value} {
  puts [format "Final check: %-22s %s" $name $value]
}

proc first_number {text} {
  if {[regexp {(-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?)} $text -> number]} {
    return $number
  }
  return NaN
}

# ---------------------------------------------------------------- constraints

# The timer lists input ports that drive nothing among the unconstrained
# endpoints. These are bits that the RTL leaves unread, counted apart.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set unread {}
foreach line [split $setup_text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
      && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    lappend unread $name
  } else {
    lappend unconstrained $name
  }
}
final_figure unconstrained_endpoints [llength $unconstrained]
final_figure unread_inputs [llength $unread]
foreach name $unconstrained {
  puts "Unconstrained endpoint $name"
}

# ---------------------------------------------------------------- macros

# Each macro fixed inside the core, on the manufacturing grid, in one of the
# plan's orientations, and clear of every other macro
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY}} { lappend faults "orientation [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts "Illegal macro [$inst getName]: [join $faults {, }]"
    incr illegal
  }
}
final_figure macros [llength $macros]
final_figure illegal_macros $illegal

# ---------------------------------------------------------------- supplies

# Every supply pin of every instance on the supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 20} {
        puts "Unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
final_figure unconnected_supplies $unconnected

# ---------------------------------------------------------------- routing

# Every signal net with a driver and a load carries wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      puts "Unrouted net [$net getName]"
    }
    incr unrouted
  }
}
final_figure unrouted_nets $unrouted

# ---------------------------------------------------------------- slack

# Worst over the slow and fast corners
with_output_to_variable text { report_worst_slack -max -digits 1 }
final_figure setup_slack_ps [first_number $text]
with_output_to_variable text { report_tns -digits 1 }
final_figure setup_tns_ps [first_number $text]
with_output_to_variable text { report_worst_slack -min -digits 1 }
final_figure hold_slack_ps [first_number $text]
