# ============================================================================
# views.tcl : hand-off abstract, parasitics, timing models and constraints
# ============================================================================

set here          [file dirname [info script]]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set view          $::env(VIEW)
set views_dir     $::env(VIEWS_DIR)
set name          $::env(VIEWS_NAME)
file mkdir $views_dir

# ---------------------------------------------------------------- abstract

# Every layer that the block uses, M1 to M7, is blocked over the whole die,
# which also covers the keep-out's M1 to M4 blockage. M8 and M9 stay free
# for the chip grid.
if {$view eq "abstract"} {
  source [file join $here layout_load.tcl]
  write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef
  puts "views: $name.lef"
  exit 0
}

# ---------------------------------------------------------------- parasitics

# Extracted as sign-off extracts, with the kit's rules and cut resistances,
# which the technology LEF lacks. The kit has one set of rules, so this one
# file serves SS, TT and FF.
if {$view eq "parasitics"} {
  source [file join $here layout_load.tcl]
  foreach {layer ohms} {V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2  V7 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$name.spef
  puts "views: $name.spef"
  exit 0
}

# ---------------------------------------------------------------- libraries

lassign [split $view _] mode corner
if {$mode ni {func shift} || $corner ni {ss tt ff}} {
  puts "VIEWS FAIL: unknown view $view"
  exit 1
}
set stem    ${name}_${mode}_${corner}
set suffix  [string toupper $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]]
    if {![llength $found]} {
      puts "VIEWS FAIL: no $group ${vt}VT Liberty at $suffix"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib

source [file join $here layout_load.tcl]
read_spef $::env(LAYOUT_SPEF)

# ---------------------------------------------------------------- constraints

# The SDC's driving cells are recorded and set only after the model is
# written, because the timer would count the clock driver into every arc of
# the model. The chip's own drivers come on top of the model's arcs.
set port_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::port_drivers $args
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [file join $here .. constraints marjoram_ipf.sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- timing model

write_timing_model -library_name $stem -cell_name marjoram_ipf $views_dir/$stem.lib
puts "views: $stem.lib"

# ---------------------------------------------------------------- boundary constraints

foreach driver $port_drivers {
  sdc_set_driving_cell {*}$driver
}

set raw_sdc $views_dir/.$stem.raw.sdc
write_sdc -digits 3 $raw_sdc
set raw [open $raw_sdc]
set raw_lines [split [read $raw] \n]
close $raw
file delete $raw_sdc

# Early and late arrival of a clock's rising edge at a pin
proc rising_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts "VIEWS FAIL: no rising arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late]
}

# The block's port budgets count from the clock at a register near the mean
# arrival (the SDC's -reference_pin), which the chip cannot name. At the
# boundary they count from the clock pin, so inputs are later and outputs
# earlier by that register's latency at this corner. A max delay at an input
# and a min delay at an output take the late latency, and the other two the
# early one.
set clock_ports {}
foreach line $raw_lines {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict set clock_ports $clock $port
  }
}

# Pins of the clock path from a register's clock pin back to the clock port,
# root first: each cell's output and the input that the clock enters by
proc clock_path {pin} {
  set path {}
  while {1} {
    set path [linsert $path 0 [get_full_name $pin]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return $path
    }
    set path [linsert $path 0 [get_full_name $driver]]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set inputs [lsearch -all -inline -exact -index 1 \
                    [lmap input $inputs {list $input [get_property $input lib_pin_name]}] CLK]
      set inputs [lmap entry $inputs {lindex $entry 0}]
    }
    if {[llength $inputs] != 1} {
      puts "VIEWS FAIL: no single clock input on [get_full_name $cell] ([get_property $cell ref_name])"
      exit 1
    }
    set pin [lindex $inputs 0]
  }
}

set latencies {}
set reference_paths {}
dict for {clock port} $clock_ports {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  lassign [rising_arrival $reference $clock] early late
  dict set latencies $clock [list $early $late [get_full_name $reference]]
  dict set reference_paths $clock [clock_path $reference]
  puts [format "views: %s reference %s early %.3f late %.3f" $clock [get_full_name $reference] $early $late]
}

# The block's own timing credits an output path with the derate on the clock
# path that its launching register shares with the reference register (clock
# reconvergence pessimism). A port's output delays take the least such credit
# of the registers that launch into it, and none where an input port or
# another clock reaches it, so that the model is never more optimistic than
# the layout.
proc output_credit {port clock} {
  set reference_path [dict get $::reference_paths $clock]
  set least {}
  foreach start [get_fanin -to [get_ports $port] -flat -startpoints_only] {
    set credit 0.0
    # A port has no such property
    if {![catch {get_property $start is_register_clock} on_register] && $on_register} {
      set path [clock_path $start]
      set common {}
      foreach here $path there $reference_path {
        if {$here ne $there} break
        set common $here
      }
      if {$common ne ""} {
        lassign [rising_arrival [get_pins $common] $clock] common_early common_late
        set credit [expr {$common_late - $common_early}]
      }
    }
    if {$least eq "" || $credit < $least} {
      set least $credit
    }
  }
  if {$least eq ""} {
    return 0.0
  }
  return $least
}

# Ports by name, bus bits in order
proc port_order {first second} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $first -> first_name first_bit
  regexp {^(.*?)(?:\[(\d+)\])?$} $second -> second_name second_bit
  set order [string compare $first_name $second_name]
  if {$order == 0 && $first_bit ne "" && $second_bit ne ""} {
    set order [expr {$first_bit - $second_bit}]
  }
  return $order
}

# A port list with whole buses as name[*], wrapped
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}
proc port_list {names} {
  set names [lsort -command port_order $names]
  set counts {}
  foreach port $names {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
      dict incr counts $bus
    }
  }

  set listed {}
  foreach port $names {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus] && [dict get $counts $bus] == [dict get $::bus_widths $bus]} {
      set port "$bus\[*\]"
    }
    if {$port ni $listed} {
      lappend listed $port
    }
  }

  set lines {}
  set line {}
  foreach entry $listed {
    if {$line ne "" && [string length "$line $entry"] > 72} {
      lappend lines $line
      set line {}
    }
    set line [string trim "$line $entry"]
  }
  lappend lines $line
  return "\[get_ports {[join $lines " \\\n    "]}\]"
}

# Each command of the written constraints goes to its section, and lines
# that differ only in their port are joined. Derates on library cells are
# left out, since those cells lie inside the model.
set sections [dict create clocks {} mode {} environment {} budgets {} other {}]
set ports_of [dict create]
foreach line $raw_lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set command [lindex [split $line] 0]
  if {$command eq "current_design" || ($command eq "set_timing_derate" && [string match *get_lib_cells* $line])} continue

  if {$command in {set_input_delay set_output_delay}} {
    if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> command delay clock options port]} {
      puts "VIEWS FAIL: unexpected port delay: $line"
      exit 1
    }
    lassign [dict get $latencies $clock] early late
    set credit 0.0
    if {$command eq "set_output_delay"} {
      set credit [output_credit $port $clock]
    }
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    set rest [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    foreach side $sides {
      switch $command,$side {
        set_input_delay,-max  { set value [expr {$delay + $late}] }
        set_input_delay,-min  { set value [expr {$delay + $early}] }
        set_output_delay,-max { set value [expr {$delay - $early - $credit}] }
        set_output_delay,-min { set value [expr {$delay - $late + $credit}] }
      }
      set key [join [concat $command [format %.3f $value] -clock $clock $side $rest]]
      dict lappend ports_of $key $port
      if {[lsearch -exact [dict get $sections budgets] $key] < 0} {
        dict lappend sections budgets $key
      }
    }
    continue
  }

  switch -glob $command {
    create_clock      { set section clocks }
    set_clock_*       { set section clocks }
    set_propagated_*  { set section clocks }
    set_case_analysis { set section mode }
    set_timing_derate { set section environment }
    set_driving_cell  { set section environment }
    set_load          { set section environment }
    set_input_trans*  { set section environment }
    default           { set section other }
  }
  if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> key port]} {
    dict lappend ports_of $key $port
    if {[lsearch -exact [dict get $sections $section] $key] < 0} {
      dict lappend sections $section $key
    }
  } else {
    dict lappend sections $section $line
  }
}

set sdc [open $views_dir/$stem.sdc w]
puts $sdc "# $stem.sdc : boundary constraints of marjoram_ipf, mode $mode, corner $suffix"
puts $sdc "# Written by scripts/views.tcl from constraints/marjoram_ipf.sdc. Times in ps,"
puts $sdc "# capacitance in fF. Port delays count from the clock at the block's pin. They"
puts $sdc "# hold the latency of the reference register at this corner, and output delays"
puts $sdc "# the derate credit of the clock path that the port's launching registers"
puts $sdc "# share with it:"
dict for {clock figures} $latencies {
  lassign $figures early late reference
  puts $sdc [format "#   %-8s early %8.3f   late %8.3f   %s" $clock $early $late $reference]
}
foreach {section title} [list clocks "clocks" mode "mode $mode" environment "derates, drivers and loads" \
                           budgets "port budgets" other "other constraints"] {
  if {![llength [dict get $sections $section]]} continue
  puts $sdc ""
  puts $sdc "# [string repeat - 16] $title"
  puts $sdc ""
  foreach key [dict get $sections $section] {
    if {[dict exists $ports_of $key]} {
      puts $sdc "$key [port_list [dict get $ports_of $key]]"
    } else {
      puts $sdc $key
    }
  }
}
close $sdc
puts "views: $stem.sdc"
exit 0
