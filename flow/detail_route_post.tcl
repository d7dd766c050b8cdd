# ============================================================================
# detail_route_post.tcl : clock buffer resizing on the routed layout
# ============================================================================

# The clock report holds the spread of clk's register arrivals to 30 ps at
# SS and FF. On this routed layout, with extracted wires, the spread is
# measured at both corners and, where it is over the aim below, clock
# buffers and gates on the paths of the latest and earliest registers, at
# any level up to the root, are resized one at a time to any size of their
# family, up or down: in these SLVT trees a smaller buffer often speeds its
# branch, since its input loads the stage above it less. The best move of
# each round is kept if it narrows the wider corner's spread by 0.2 ps or
# more and leaves the flow's worst setup and hold slack at or above the
# lower of their start values and 5 ps. The moves are then routed as an
# ECO and the spread measured again. A layout within the aim is left as it
# is.
source $::env(ECO_SESSION_TCL)

set clock_aim   28.0
set end_window  1.5
set slack_floor 5.0
set most_rounds 16
set families {
  {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}

# Register clock pins of clk, as the clock report takes them: macros and
# clock gates are no sinks of the tree
set ::trim_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} continue
  lappend ::trim_pins $pin
}

# Latency of each pin's rising edge at a scene, midway between early and
# late, in ps
proc trim_latencies {scene} {
  set found {}
  set head "(clk ^) r "
  foreach pin $::trim_pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  if {[dict size $found] != [llength $::trim_pins]} {
    error "clock trim: [expr {[llength $::trim_pins] - [dict size $found]}] clk register pins without a latency"
  }
  return $found
}

proc trim_spread {latencies} {
  set values [dict values $latencies]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc trim_worst {kind} {
  with_output_to_variable text { report_worst_slack $kind -digits 3 }
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "clock trim: no worst slack in '$text'"
  }
  return $value
}

# Spread at SS and FF, worst setup and hold slack, and SS latencies
proc trim_state {} {
  set slow [trim_latencies slow]
  set fast [trim_latencies fast]
  return [list [trim_spread $slow] [trim_spread $fast] [trim_worst -max] [trim_worst -min] $slow]
}

# The clock buffers and gates from a register's clock pin up to the root
proc trim_path_cells {pin} {
  set found {}
  set pin [get_pins $pin]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    lappend found [get_full_name $cell]
    set inputs [lmap input [get_pins -of_objects $cell -filter "direction == input"] { get_full_name $input }]
    set pin [lindex [lsearch -all -inline -glob $inputs */A] 0]
    if {$pin eq ""} {
      set pin [lindex [lsearch -all -inline -glob $inputs */CLK] 0]
    }
    if {$pin eq ""} break
  }
  return $found
}

proc trim_swap {name master} {
  [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $master]
}

eco_session_extract $::env(RCX_RULES)
lassign [trim_state] slow_spread fast_spread setup hold latencies
puts [format "Clock trim: routed clk spread %.1f ps at SS and %.1f ps at FF, worst setup %.1f ps, hold %.1f ps" \
        $slow_spread $fast_spread $setup $hold]
set setup_floor [expr {min($setup, $slack_floor)}]
set hold_floor  [expr {min($hold, $slack_floor)}]

# Rounds on the timer alone: each move is tried and taken back, and the
# best one is put in
set moves {}
for {set round 0} {$round < $most_rounds && max($slow_spread, $fast_spread) > $clock_aim} {incr round} {
  set worse [expr {max($slow_spread, $fast_spread)}]
  set values [dict values $latencies]
  set latest   [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set candidates {}
  dict for {pin latency} $latencies {
    if {$latency >= $latest - $end_window || $latency <= $earliest + $end_window} {
      foreach cell [trim_path_cells $pin] {
        dict set candidates $cell 1
      }
    }
  }
  set best {}
  set best_spread $worse
  foreach cell [dict keys $candidates] {
    set from [get_property [get_cells $cell] ref_name]
    foreach family $families {
      if {$from ni $family} continue
      foreach to $family {
        if {$to eq $from} continue
        trim_swap $cell $to
        lassign [trim_state] try_slow try_fast try_setup try_hold
        trim_swap $cell $from
        set try_spread [expr {max($try_slow, $try_fast)}]
        if {$try_spread <= $best_spread - 0.2 && $try_setup >= $setup_floor && $try_hold >= $hold_floor} {
          set best [list $cell $from $to]
          set best_spread $try_spread
        }
      }
    }
  }
  if {![llength $best]} {
    puts "Clock trim: round $round, no move among [dict size $candidates] cells narrows the spread"
    break
  }
  lassign $best cell from to
  trim_swap $cell $to
  lappend moves $best
  lassign [trim_state] slow_spread fast_spread setup hold latencies
  puts [format "Clock trim: round %d, %s %s to %s, spread %.1f ps at SS and %.1f ps at FF, worst setup %.1f ps, hold %.1f ps" \
          $round $cell $from $to $slow_spread $fast_spread $setup $hold]
}

# The moves routed as an ECO: taken back, then put in again once the
# session follows the edits
if {[llength $moves]} {
  foreach move [lreverse $moves] {
    lassign $move cell from to
    trim_swap $cell $from
  }
  eco_session_open
  foreach move $moves {
    lassign $move cell from to
    trim_swap $cell $to
  }
  set violations [eco_session_finish]
  global_route -end_incremental
  if {$violations} {
    error "clock trim: the ECO left $violations routing violations"
  }
  eco_session_extract $::env(RCX_RULES)
  lassign [trim_state] slow_spread fast_spread setup hold latencies
}
puts [format "Clock trim: %d clock cells resized on the routed layout, clk spread %.1f ps at SS and %.1f ps at FF, worst setup %.1f ps, hold %.1f ps" \
        [llength $moves] $slow_spread $fast_spread $setup $hold]
