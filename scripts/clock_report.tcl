# ============================================================================
# clock_report.tcl : clock tree skew, insertion and offsets at SS and FF
# ============================================================================
# Reads LAYOUT_DEF, and LAYOUT_SPEF if the layout is routed (placement
# estimates otherwise), in mode func. Prints each figure against its target
# and exits 1 on a miss or when no tree is built. The Makefile's target
# clock-report runs it on the final layout.

set here [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Targets in ps
set targets {skew 30 insertion 300 port_spread 30 tree_offset 20}

# ---------------------------------------------------------------- corners

define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
      read_liberty -corner $corner [lindex [lsort $found] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

source [file join $here layout_load.tcl]

# ---------------------------------------------------------------- constraints and wires

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join $here .. constraints marjoram_ipf.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
  }
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- register latencies

# Latency of each register's rising edge at each corner, midway between
# early and late, in ps. Macros and clock gates are no sinks of the tree.
proc register_latencies {clock corner} {
  set found {}
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $cell] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

set latencies [dict create]
foreach clock {clk axi_clk} {
  foreach corner {ss ff} {
    dict set latencies $clock $corner [register_latencies $clock $corner]
  }
}

# Registers on port paths: loaded from an input or launching towards an
# output, other than the clock and scan ports
set port_registers {}
set inputs [get_ports -filter "direction == input" {bp_* fdp_* cmt_* l1i_* s_axi_* rst_n axi_rst_n}]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
set outputs [get_ports -filter "direction == output" {fdp_* l1i_* s_axi_*}]
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# ---------------------------------------------------------------- figures

set misses 0
proc judge {label value target} {
  set verdict [expr {$value <= $target ? "met" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr ::misses
  }
  puts [format "  %-34s %8.1f ps   target %5.0f ps   %s" $label $value $target $verdict]
}


foreach corner {ss ff} {
  puts "Corner $corner"
  set means {}
  foreach clock {clk axi_clk} {
    set pins [dict get $latencies $clock $corner]
    if {![dict size $pins]} {
      puts "CLOCK REPORT FAIL: no propagated latency of $clock at $corner; is the tree built?"
      exit 1
    }
    set values [dict values $pins]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set means $clock $mean

    set spread 0.0
    set ports 0
    dict for {pin time} $pins {
      if {[dict exists $port_registers $pin]} {
        set spread [expr {max($spread, abs($time - $mean))}]
        incr ports
      }
    }
    puts [format "  %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, %d on port paths" \
            $clock [llength $values] $low $high $mean $ports]
    judge "$clock skew" [expr {$high - $low}] [dict get $targets skew]
    judge "$clock insertion delay" $high [dict get $targets insertion]
    judge "$clock port registers from mean" $spread [dict get $targets port_spread]
  }
  judge "axi_clk mean against clk mean" [expr {abs([dict get $means axi_clk] - [dict get $means clk])}] \
    [dict get $targets tree_offset]
}

if {$misses} {
  puts "CLOCK REPORT FAIL: $misses misses"
  exit 1
}
puts "CLOCK REPORT PASS"
exit 0
