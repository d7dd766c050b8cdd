# ============================================================================
# port_slack.tcl : worst port slack of the layout or its model
# ============================================================================

set here         [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set source       $::env(PORT_SLACK_SOURCE)
set mode         func
set corner       ss
if {[info exists ::env(PORT_SLACK_MODE)]} {
  set mode $::env(PORT_SLACK_MODE)
}
if {[info exists ::env(PORT_SLACK_CORNER)]} {
  set corner $::env(PORT_SLACK_CORNER)
}
if {$mode ni {func shift} || $corner ni {ss tt ff}} {
  puts "PORT SLACK FAIL: unknown mode $mode or corner $corner"
  exit 1
}
set suffix [string toupper $corner]

# ---------------------------------------------------------------- libraries of the corner

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]]
    if {![llength $found]} {
      puts "PORT SLACK FAIL: no $group ${vt}VT Liberty at $suffix"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}

# ---------------------------------------------------------------- design and constraints

# The layout is timed as sign-off times it, on its parasitics with the
# block's own constraints in the mode, with only this corner loaded. The model is timed in a wrapper
# netlist under the boundary constraints that were written with it.
if {$source eq "layout"} {
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
  source [file join $here layout_load.tcl]
  read_spef $::env(LAYOUT_SPEF)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [file join $here .. constraints marjoram_ipf.sdc]
  set_propagated_clock [all_clocks]
} elseif {$source eq "model"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::env(MODEL_LEF)
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design $::env(MODEL_WRAPPER_TOP)
  read_sdc $::env(MODEL_SDC)
} else {
  puts "PORT SLACK FAIL: unknown source $source"
  exit 1
}

# ---------------------------------------------------------------- worst paths

proc on_macro {pin} {
  if {[catch {get_cells -of_objects $pin} cells]} {
    return 0
  }
  foreach cell $cells {
    if {[string match fakeram* [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {check side} {setup max hold min} {
  foreach {label ends} [list from_inputs [list -from $inputs] to_outputs [list -to $outputs]] {
    set worst {}
    foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set macro [expr {[on_macro $start] || [on_macro $end]}]
        set worst [list $slack [get_full_name $start] [get_full_name $end] $macro]
      }
    }
    if {[llength $worst]} {
      puts [format "PORT SLACK %s %s %.3f %s %s macro=%d" $check $label {*}$worst]
    } else {
      puts "PORT SLACK $check $label none"
    }
  }
}
exit 0
