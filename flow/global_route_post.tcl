# ============================================================================
# global_route_post.tcl : leaf trim of the clk tree on the global routes
# ============================================================================

estimate_parasitics -global_routing

# The routed registers of clk stood 25 to 33 ps apart at SS against the
# 30 ps target (run R22), 4 to 9 ps more than the placement estimate showed
# after the tree, and within 2 ps of the estimate on the global routes. Here
# a clock buffer or gate on the path of the latest or the earliest register
# is therefore resized one step at a time, up for a late register and down
# for an early one, and the move is kept only where the spread falls.
# Resizing many leaves at once loads their parents and moved the spread the
# wrong way. The tree's smallest leaf buffer is BUFx12f, so early leaves step
# down to the kit's BUFx10 and BUFx8.
set leaf_steps {
  {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}

proc register_latencies {clock} {
  set found {}
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc spread {latencies} {
  set values [dict values $latencies]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# The cells on a register's clock path from its pin up, the leaf buffer or
# clock gate first, each with the masters one step up and down, as far as
# three levels. A late group that its leaves cannot pull in may be pulled in
# by the buffer or gate above them.
proc clock_path_cells {pin steps} {
  set found {}
  set pin [get_pins $pin]
  for {set level 0} {$level < 3} {incr level} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    foreach family $steps {
      set index [lsearch -exact $family $master]
      if {$index >= 0} {
        lappend found [list [get_full_name $cell] $master \
                         [lindex $family [expr {$index + 1}]] [lindex $family [expr {$index - 1}]]]
      }
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set pin [lindex [lsearch -all -inline -glob [lmap input $inputs { get_full_name $input }] */A] 0]
    if {$pin eq ""} {
      set pin [lindex [lsearch -all -inline -glob [lmap input $inputs { get_full_name $input }] */CLK] 0]
    }
    if {$pin eq ""} break
  }
  return $found
}

proc swap_leaf {name master} {
  global_route -start_incremental
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $master]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Only registers further than this from the mean are moved in. A move is
# kept when the spread falls, and taken back otherwise.
set leaf_window 11.0

set latencies [register_latencies clk]
set before [spread $latencies]
set tried {}
set resized 0
for {set round 0} {$round < 20} {incr round} {
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  # Late and early ends in turn, since a late end that its leaf cannot pull
  # in may still be met by moving the early end out
  set late [expr {$round % 2 == 0}]
  set deviations {}
  dict for {pin latency} $latencies {
    lappend deviations $pin [expr {$late ? $latency - $mean : $mean - $latency}]
  }
  set step {}
  foreach {pin deviation} [lsort -real -decreasing -stride 2 -index 1 $deviations] {
    if {$deviation <= $leaf_window} break
    foreach cell [clock_path_cells $pin $leaf_steps] {
      lassign $cell name master up down
      set to [expr {$late ? $up : $down}]
      if {$to ne "" && $name ni $tried} {
        set step [list $name $master $to]
        break
      }
    }
    if {[llength $step]} break
  }
  if {![llength $step]} {
    puts "Clock trim: round $round, no leaf to step at the [expr {$late ? "late" : "early"}] end"
    continue
  }
  lassign $step name from to
  lappend tried $name
  swap_leaf $name $to
  set next [register_latencies clk]
  puts [format "Clock trim: round %d, %s %s to %s, spread %.1f to %.1f ps" $round $name $from $to \
          [spread $latencies] [spread $next]]
  if {[spread $next] > [spread $latencies] - 0.2} {
    swap_leaf $name $from
    set latencies [register_latencies clk]
    continue
  }
  incr resized
  set latencies $next
}
puts [format "Clock trim: %d leaf buffers resized, clk spread %.1f ps to %.1f ps at SS" $resized $before [spread $latencies]]
# A move taken back was routed twice as well, so the guides are written
# again after any move
if {[llength $tried]} {
  check_placement -verbose
  write_guides $::env(RESULTS_DIR)/route.guide
}

