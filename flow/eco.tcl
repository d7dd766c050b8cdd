# ============================================================================
# eco.tcl : functional ECO on a routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PATCH)

# The flow's steps bar these cells themselves, so the ECO's repair must too
set_dont_use $::env(DONT_USE_CELLS)

# Global routing settings of the flow, and repair that only sizes and buffers
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FROZEN_NETLIST_TCL)
source $::env(ECO_SESSION_TCL)

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- start state

# Every cell of the start but the fillers is held in place, and its name
# marks it as the start's
set start_cells [dict create]
set start_shapes [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_shapes [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
puts "eco: [dict size $start_cells] start cells"

# The router follows the cells and nets that the edits touch
eco_session_open

# ---------------------------------------------------------------- nets of the patch

# A net of the patch is new, or a net of the layout with the same signal. Of
# several such nets the one whose driver lies nearest to the pin is taken,
# once the patch is placed.
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc nearest_net {candidates x y} {
  set block [ord::get_db_block]
  set best NULL
  set best_distance 0
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend boxes [[$iterm getInst] getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: none of the nets $candidates is in the layout"
  }
  return $best
}

# ---------------------------------------------------------------- gates

set touched [dict create]
set taps {}
foreach gate $eco_gates {
  lassign $gate name cell pins
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no master $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    lassign $reference kind names
    if {$kind eq "new"} {
      set net [new_net $names]
      [$inst findITerm $pin] connect $net
      dict set touched [$net getName] 1
    } elseif {$kind eq "net"} {
      lappend taps [list $inst $pin $names]
    } else {
      error "eco: $name/$pin is tied to a constant, which the patch script does not place"
    }
  }
}

# ---------------------------------------------------------------- endpoints

# Each changed data or enable pin leaves its net for the patch's. The old
# net loses a load, and the gates that fed only such pins are swept below.
set sweep {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend sweep $old
  }
  lassign $reference kind names
  if {$kind eq "new"} {
    set net [new_net $names]
    $iterm connect $net
    dict set touched [$net getName] 1
  } else {
    lappend taps [list $inst $pin $names]
  }
}

# ---------------------------------------------------------------- placement

# A new gate starts at the mean of its loads. Gates whose loads are all new
# follow in later rounds, so each cone grows back from its endpoints, and
# the signals that it taps reach over to it.
set new_insts {}
foreach gate $eco_gates {
  lappend new_insts [$block findInst [lindex $gate 0]]
}
set placed [dict create]
for {set round 0} {$round < 64} {incr round} {
  set moved 0
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst || [$load isOutputSignal]} {
          continue
        }
        set load_name [$load_inst getName]
        if {[string match eco_g* $load_name] && ![dict exists $placed $load_name]} {
          continue
        }
        set box [$load_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      if {![dict exists $placed [$inst getName]]} {
        dict set placed [$inst getName] 1
        incr moved
      }
    }
  }
  if {$moved == 0 && $round > 4} {
    break
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  error "eco: [expr {[llength $new_insts] - [dict size $placed]}] gates of the patch reach no load"
}

# ---------------------------------------------------------------- taps

foreach tap $taps {
  lassign $tap inst pin names
  set box [$inst getBBox]
  set net [nearest_net $names [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  [$inst findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# Then each gate moves to the mean of the pins of its nets, drivers too, so
# that a gate that reads held registers lies between them and its loads.
# Nets of many pins, such as broadcasts, pull no gate.
for {set round 0} {$round < 24} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

# ---------------------------------------------------------------- dead gates

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
while {[llength $sweep] > 0} {
  set net [lindex $sweep end]
  set sweep [lrange $sweep 0 end-1]
  if {[catch {$net getName}] || [net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach inst $drivers {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
      set inputs {}
      set drivers {}
      break
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  if {[llength $drivers] == 0} {
    continue
  }
  foreach inst $drivers {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    dict unset start_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend sweep $input
  }
}
puts "eco: [llength $eco_gates] gates added, [llength $eco_endpoints] endpoints moved, [llength $removed] gates swept"

# ---------------------------------------------------------------- legal places

dict for {name status} $start_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
eco_session_follow

# ---------------------------------------------------------------- repair

# Repair may size and buffer only the patch and the nets it touches. It
# aims 10 ps past the period, because the final report on extracted wires
# read revision B's patch 9 ps worse than this estimate.
set eco_setup_margin 10
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -digits 1
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
set_dont_touch [get_nets *]
foreach name [dict keys $touched] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    unset_dont_touch $net
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ---------------------------------------------------------------- names

# Cells that repair added take the patch's prefix, so that the frozen
# comparison can name the patch with one pattern
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco_* $name]
      && [[$inst getMaster] getType] eq "CORE"} {
    $inst rename eco_r$index
    incr index
  }
}

# ---------------------------------------------------------------- routing

eco_session_follow
set violations [eco_session_finish]
global_route -end_incremental
puts "Eco check: router_violations $violations"
dict for {name status} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# Gaps that the patch left are filled again
filler_placement $::env(FILL_CELLS)
check_placement

# ---------------------------------------------------------------- record

set report [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach gate $eco_gates {
  puts $report "added   [lindex $gate 0] [lindex $gate 1]"
}
foreach inst [$block getInsts] {
  if {[string match eco_r* [$inst getName]]} {
    puts $report "added   [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach cell $removed {
  puts $report "removed [lindex $cell 0] [lindex $cell 1]"
}
dict for {name status} $start_cells {
  lassign [dict get $start_shapes $name] master location
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    puts $report "resized $name $master [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location} {
    puts $report "moved   $name $location [$inst getLocation]"
  }
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
