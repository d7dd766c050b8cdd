# ============================================================================
# metal_paths.tcl : slack of a metal change's own paths at one corner
# ============================================================================
# Reads LAYOUT_DEF and LAYOUT_SPEF at METAL_CORNER (ss or ff), in mode func,
# and the spares of the change record METAL_RECORD. Prints the worst setup
# and hold slack of the paths into the new register, out of it, through the
# read-back and through the two gated terms, and exits 1 when one is
# negative or has no path. One corner is loaded in a run, so that each
# corner's delays are its own.

set here [file dirname [info script]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set corner $::env(METAL_CORNER)
set suffix [dict get {ss SS ff FF} $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib

source [file join $here layout_load.tcl]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join $here .. constraints marjoram_ipf.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# ---------------------------------------------------------------- spares of the record

set roles [dict create]
set record [open $::env(METAL_RECORD)]
while {[gets $record line] >= 0} {
  if {[regexp {^used\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> spare kind function role]} {
    dict set roles $role $spare
  }
}
close $record
foreach role {issue_off read_bit first_offered second_offered} {
  if {![dict exists $roles $role]} {
    puts "METAL PATHS FAIL: the record names no spare for $role"
    exit 1
  }
}

# ---------------------------------------------------------------- paths

set register [dict get $roles issue_off]
set groups {}
lappend groups "into the register"   [list -to [get_pins $register/D]]
lappend groups "out of the register" [list -from [get_cells $register]]
lappend groups "read-back"           [list -through [get_pins [dict get $roles read_bit]/Y]]
lappend groups "first found term"    [list -through [get_pins [dict get $roles first_offered]/Y]]
lappend groups "second found term"   [list -through [get_pins [dict get $roles second_offered]/Y]]

set misses 0
puts [format "%-22s %12s %12s   (%s, ps)" path setup hold [string toupper $corner]]
foreach {name selection} $groups {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks none
      incr misses
      continue
    }
    set slack ""
    foreach path $paths {
      set this [get_property $path slack]
      if {$slack eq "" || $this < $slack} {
        set slack $this
      }
    }
    lappend slacks [format %.1f $slack]
    if {$slack < 0} {
      incr misses
    }
  }
  puts [format "%-22s %12s %12s" $name {*}$slacks]
}

if {$misses} {
  puts "METAL PATHS FAIL: $misses slacks negative or without a path"
  exit 1
}
puts "METAL PATHS PASS"
