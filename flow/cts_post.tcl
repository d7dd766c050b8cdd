# ============================================================================
# cts_post.tcl : timing repair on the built trees, trunk rule
# ============================================================================

# ---------------------------------------------------------------- constraints on the tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
with_output_to_variable sdc_text { source $::env(FLOW_SDC) }
puts -nonewline $sdc_text
puts "Flow check: unmatched_constraints [regexp -all -line {not found} $sdc_text]"
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------- axi_clk against clk

# axi_clk reaches its few registers through a short tree, about 200 ps ahead
# of clk, and paths between the two are timed as synchronous. Its root is
# delayed by a chain of buffers at the pin until the mean arrivals of the two
# clocks are closest at the worse of SS and FF. The chain is SLVT like the
# trees, since LVT buffers slow down more from FF to SS: with an LVT chain
# the two clocks stood 24 ps apart at SS and 10 ps at FF.
proc mean_latency {clock scene} {
  set head "($clock ^) r "
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Each buffer is added while the next one, at the delay that the last one
# gave at each corner, leaves a smaller offset at the worse corner. The first
# buffer drives the tree's root and is slower than those after it.
# Routing makes clk's tree faster against the placement estimate than the
# short nets of the chain, by 6.5 to 12.6 ps at SS and 3.3 to 7.2 ps at FF in
# the two outlines (run R22), so the offsets are judged with the mean of
# that shift.
set ::routing_shift {-9.5 -5.2}

proc offsets {clk_means} {
  lmap scene {slow fast} shift $::routing_shift {
    expr {[dict get $clk_means $scene] - [mean_latency axi_clk $scene] + $shift}
  }
}

proc worse {offsets stages steps} {
  tcl::mathfunc::max {*}[lmap offset $offsets step $steps { expr {abs($offset - $stages * $step)} }]
}

proc delay_axi_clk {} {
  insert_buffer -net [[[ord::get_db_block] findBTerm axi_clk] getNet] -buffer_cell BUFx2_ASAP7_75t_SL \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
}

# The last buffer sits at the pin. Its loads go back to the pin's net.
proc undo_axi_clk_delay {} {
  set block [ord::get_db_block]
  set pin_net [[$block findBTerm axi_clk] getNet]
  foreach iterm [$pin_net getITerms] {
    set inst [$iterm getInst]
    if {[string match axi_clk_delay* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $pin_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      break
    }
  }
  estimate_parasitics -placement
}

# Routing made the chain slower than this estimate at SS, by 2 ps in
# revision A and 9 ps in revision B (run R10), so a buffer that brings the
# worse corner less than 2 ps closer is taken out again.
set least_gain 2.0
set clk_means [dict create slow [mean_latency clk slow] fast [mean_latency clk fast]]
set offsets [offsets $clk_means]
set steps {0.0 0.0}
set stages 0
while {($stages == 0 && [tcl::mathfunc::min {*}$offsets] > 0)
       || ($stages > 0 && $stages < 40 && [worse $offsets 1 $steps] < [worse $offsets 0 $steps])} {
  delay_axi_clk
  incr stages
  set next [offsets $clk_means]
  set steps [lmap before $offsets after $next { expr {$before - $after} }]
  if {$stages > 1 && [worse $next 0 $steps] > [worse $offsets 0 $steps] - $least_gain} {
    undo_axi_clk_delay
    incr stages -1
    break
  }
  set offsets $next
}
if {$stages} {
  set_dont_touch [get_cells axi_clk_delay*]
}
puts [format "Clock balance: axi_clk delayed by %d buffers, offsets against clk with the routing shift %.1f ps at SS and %.1f ps at FF" \
        $stages {*}$offsets]

# ---------------------------------------------------------------- repair and legalization

# SLVT serves the trees and the delay of axi_clk alone
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- trunk rule

# From each clock pin down, the nets that drive only buffers and inverters
# of the tree form the trunk. They get double width and spacing, against
# resistance and crosstalk on the long runs from the south pins.
create_ndr -name clock_trunk -width *2 -spacing *2

proc trunk_nets {net} {
  set found {}
  set stages {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend stages $inst
  }
  if {![llength $stages]} {
    return {}
  }
  lappend found [$net getName]
  foreach inst $stages {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[trunk_nets $output]
    }
  }
  return $found
}

set trunk {}
foreach port {clk axi_clk} {
  lappend trunk {*}[trunk_nets [[[ord::get_db_block] findBTerm $port] getNet]]
}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
puts "Clock trunk: [llength $trunk] nets with the double rule"

# ---------------------------------------------------------------- report

report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
