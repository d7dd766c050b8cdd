# ============================================================================
# metal.tcl : release 1.3's change on the spares of a routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set here [file dirname [file normalize [info script]]]
source [file join $here spare_plan.tcl]
source $::env(ECO_SESSION_TCL)
source $::env(METAL_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- start state

# Every cell, fill included, with its master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
puts "metal: [dict size $start_cells] start cells"

# ---------------------------------------------------------------- free spares

# A spare is free when each of its inputs is on a tie net of its cluster and
# its output is open
proc is_tie_net {net} {
  return [string match "$::spares::prefix*_low*" [$net getName]]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match "$::spares::prefix*" [$inst getName]]} continue
  set kind [::spares::kind_of [[$inst getMaster] getName]]
  if {$kind eq ""} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set open 0
      }
    } elseif {$net eq "NULL" || ![is_tie_net $net]} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $kind $inst
  }
}
set free_start [dict create]
dict for {kind insts} $free {
  dict set free_start $kind [llength $insts]
}
puts "metal: free spares $free_start"

# ---------------------------------------------------------------- spare choice

# A gate function is made by spares of these kinds; an AND keeps one input
# of an AO21 or OA21 on its tie
set kinds_of {
  flop  {flop}
  and2  {ao21 oa21}
  nor2  {nor2}
  ao21  {ao21}
  inv   {inv}
  buf   {buf}
}
set pins_of {
  flop,flop {D D CLK CLK}
  and2,ao21 {A A1 B A2}
  and2,oa21 {A A1 B B}
  nor2,nor2 {A A B B}
  ao21,ao21 {A1 A1 A2 A2 B B}
  inv,inv   {A A}
  buf,buf   {A A}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_centre {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal: no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "metal: net $net_name has no pins"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Target of a gate: its fixed input nets' drivers, the loads that it takes
# over, and the spares already chosen at its inputs and outputs
proc target_of {gate} {
  lassign $gate name function inputs moves
  set points {}
  foreach {role source} $inputs {
    lassign $source kind reference
    if {$kind eq "net" && $function ne "flop"} {
      lappend points [driver_centre $reference]
    } elseif {$kind eq "net"} {
      lappend points [driver_centre_loads $reference]
    } elseif {$kind eq "gate" && [dict exists $::chosen $reference]} {
      lappend points [centre [dict get $::chosen $reference]]
    } elseif {$kind eq "register" && [dict exists $::chosen $::register]} {
      lappend points [centre [dict get $::chosen $::register]]
    }
  }
  foreach move $moves {
    lappend points [centre [$::block findInst [lindex $move 0]]]
  }
  foreach other $::metal_gates {
    lassign $other other_name other_function other_inputs
    if {![dict exists $::chosen $other_name]} continue
    foreach {role source} $other_inputs {
      if {[lindex $source 1] eq $name || ([lindex $source 0] eq "register" && $name eq $::register)} {
        lappend points [centre [dict get $::chosen $other_name]]
      }
    }
  }
  if {$points eq {}} {
    error "metal: no place to aim $name at"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The register sits among the sinks of its clock net
proc driver_centre_loads {net_name} {
  set net [$::block findNet $net_name]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The register comes first, then the gates in the plan's order
set register ""
foreach gate $metal_gates {
  if {[lindex $gate 1] eq "flop"} {
    set register [lindex $gate 0]
  }
}
set order {}
foreach gate $metal_gates {
  if {[lindex $gate 1] eq "flop"} {
    set order [linsert $order 0 $gate]
  } else {
    lappend order $gate
  }
}

set chosen [dict create]
set chosen_kind [dict create]
foreach gate $order {
  lassign $gate name function
  lassign [target_of $gate] target_x target_y
  set best ""
  set best_distance 0
  foreach kind [dict get $kinds_of $function] {
    if {![dict exists $free $kind]} continue
    foreach inst [dict get $free $kind] {
      lassign [centre $inst] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_kind $kind
      }
    }
  }
  if {$best eq ""} {
    error "metal: no free spare for $name ($function)"
  }
  dict set free $best_kind [lsearch -all -inline -not -exact [dict get $free $best_kind] $best]
  dict set chosen $name $best
  dict set chosen_kind $name $best_kind
  puts [format "metal: %-16s %-5s -> %-24s %-5s %7.1f um from its target" $name $function \
    [$best getName] $best_kind [expr {$best_distance / $dbu}]]
}

# ---------------------------------------------------------------- connections

eco_session_open

# The spares and their tie nets are held from repair; the hold is lifted
# for the edits and set again after them
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_tie_net $net]} {
      $net setDoNotTouch 0
    }
  }
}

# Output nets first, so that every input can name them
set output_net [dict create]
set changed_nets {}
foreach gate $order {
  set name [lindex $gate 0]
  set inst [dict get $chosen $name]
  set net [odb::dbNet_create $block "metal_$name"]
  $net setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set output_net $name $net
  lappend changed_nets $net
}

proc source_net {source} {
  lassign $source kind reference
  switch $kind {
    net {
      set net [$::block findNet $reference]
      if {$net eq "NULL"} {
        error "metal: no net $reference"
      }
      return $net
    }
    gate {
      return [dict get $::output_net $reference]
    }
    register {
      return [dict get $::output_net $::register]
    }
  }
  error "metal: unknown source $source"
}

set opened_ties {}
foreach gate $order {
  lassign $gate name function inputs moves
  set inst [dict get $chosen $name]
  set pin_map [dict get $pins_of "$function,[dict get $chosen_kind $name]"]
  foreach {role pin} $pin_map {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL" && [is_tie_net $tie]} {
      lappend opened_ties $tie
    }
    $iterm disconnect
    set net [source_net [dict get $inputs $role]]
    $iterm connect $net
    lappend changed_nets $net
  }

  # Loads of a rectification point move to the new gate
  foreach move $moves {
    lassign $move load_name load_pin
    set iterm [[$block findInst $load_name] findITerm $load_pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $output_net $name]
    lappend changed_nets $old
  }
}
set changed_nets [lsort -unique $changed_nets]
set opened_ties [lsort -unique $opened_ties]
dict for {name inst} $chosen {
  $inst setDoNotTouch 1
}
foreach net $opened_ties {
  $net setDoNotTouch 1
}

# ---------------------------------------------------------------- routing

# The change's wires are kept to the lowest layers that route them with no
# violation and no negative slack, so that the upper masks of release 1.2
# are reused
dict for {name state} $start_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach net [concat $changed_nets $opened_ties] {
  lappend routed_names [$net getName]
}
set layer_ranges [split $::env(METAL_LAYER_RANGES) " "]
set violations -1
set metal_layers ""
foreach range $layer_ranges {
  eco_session_try
  eco_session_layers $range [get_nets $routed_names]
  eco_session_follow
  set violations [eco_session_finish]
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  puts [format "metal: layers %s, %d router violations, setup %.1f ps, hold %.1f ps" $range $violations \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
  if {$violations == 0 && $setup >= 0 && $hold >= 0} {
    set metal_layers $range
    eco_session_keep
    break
  }
  eco_session_undo
}
global_route -end_incremental
dict for {name state} $start_cells {
  [$block findInst $name] setPlacementStatus [lindex $state 0]
}

# ---------------------------------------------------------------- record

set report [open $::env(REPORTS_DIR)/metal_change.txt w]
puts $report "# Release 1.3 change on the spares: CTRL.ISSUE_OFF"
puts $report "# Written by flow/metal.tcl. Each used spare with its kind, the function"
puts $report "# that it takes, its role, place and purpose, then its pins' nets and the"
puts $report "# loads that it takes over; then the spares used and left by kind."
foreach gate $order {
  lassign $gate name function inputs moves purpose
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  puts $report [format "used  %-24s %-5s %-6s %-16s at %8.3f %8.3f  %s" [$inst getName] \
    [dict get $chosen_kind $name] $function $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $purpose]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    puts $report [format "      pin %-4s %s" [[$iterm getMTerm] getName] $net_name]
  }
  foreach move $moves {
    puts $report [format "      takes %s/%s" [lindex $move 0] [lindex $move 1]]
  }
}
set used_kinds [dict create]
dict for {name kind} $chosen_kind {
  dict incr used_kinds $kind
}
foreach entry $::spares::cluster {
  set kind [lindex $entry 0]
  set used [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  set left [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  puts $report [format "kind  %-6s used %3d  free %5d" $kind $used $left]
}
puts $report "layers $metal_layers"
puts $report "nets_changed [llength $changed_nets] ties_opened [llength $opened_ties]"
puts $report "router_violations $violations"

# Any start cell moved, resized or removed, or any cell added, stops the stage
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
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $report "added   [$inst getName] [[$inst getMaster] getName]"
    incr changed
  }
}
close $report
if {$changed} {
  error "metal: $changed cells added, moved, resized or removed"
}
if {$metal_layers eq ""} {
  error "metal: no layer range routes the change without violations and negative slack"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
