# ============================================================================
# scan_check.tcl : scan chains of a placed layout against the test plan
# ============================================================================
# Follows each chain from scan_in[i] to scan_out[i] through QN to SI hops
# and repair buffers. Prints each miss and exits 1 if there is any:
#   LAYOUT_DEF=build/marjoram_ipf/place.def openroad -exit scripts/scan_check.tcl
# With SCAN_REFERENCE naming a chain file (scan_chains.txt of the flow), each
# chain must hold the same registers in the same order as that file. Spare
# flops stay out of the chains, with scan enable and scan input tied low,
# and with clock and D tied low too unless SCAN_SPARES_USED names the
# record of a metal change (metal_change.txt) that lists the flop as used.

source [file join [file dirname [info script]] .. flow spare_plan.tcl]
source [file join [file dirname [info script]] layout_load.tcl]

set block  [ord::get_db_block]
set misses 0

proc miss {text} {
  if {$::misses < 50} {
    puts "MISS $text"
  }
  incr ::misses
}

# True for a pin on a net that a tie-low cell drives, one named with prefix
# if given
proc tied_low {iterm {prefix ""}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach candidate [$net getITerms] {
    set inst [$candidate getInst]
    if {[$candidate isOutputSignal] && [[$inst getMaster] getName] eq $::spares::tie_master
        && [string match $prefix* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Clock port behind a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Scan inputs and ports reached from a net through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend sinks {*}[scan_sinks [$output getNet]] }
    }
  }
  return $sinks
}

# ---------------------------------------------------------------- chains

set seen [dict create]
set traced [dict create]
set lengths [dict create clk {} axi_clk {}]
for {set index 0} {$index < 16} {incr index} {
  set wanted [expr {$index < 15 ? "clk" : "axi_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set ended 0
  set registers {}
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      miss "chain $index: [llength $sinks] scan inputs or ports after $length registers"
      break
    }
    lassign [lindex $sinks 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} { miss "chain $index ends at $target" }
      set ended 1
      break
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      miss "chain $index: $name already in chain [dict get $seen $name]"
      break
    }
    dict set seen $name $index
    lappend registers $name
    set clock [clock_port [$target findITerm CLK]]
    if {$clock ne $wanted} { miss "chain $index: $name is clocked by '$clock', not $wanted" }
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$ended} {
    dict lappend lengths $wanted $length
  }
  dict set traced $index [list $wanted $registers]
  puts "chain $index $wanted $length"
}

# ---------------------------------------------------------------- used spare flops

set record_path ""
set used_flops [dict create]
if {[info exists ::env(SCAN_SPARES_USED)] && $::env(SCAN_SPARES_USED) ne ""} {
  set record_path $::env(SCAN_SPARES_USED)
  source [file join [file dirname [info script]] change_record.tcl]
  set record [::change_record::read $record_path]
  foreach problem [dict get $record problems] {
    miss $problem
  }
  dict for {spare entry} [dict get $record used] {
    if {[dict get $entry kind] eq "flop"} {
      dict set used_flops $spare 0
    }
  }
}

# ---------------------------------------------------------------- balance and coverage

dict for {clock list} $lengths {
  if {[llength $list] && [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} {
    miss "$clock chains range from [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list] registers"
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $seen [$inst getName]]} {
    if {![string match $::spares::prefix* [$inst getName]]} {
      miss "scan flop [$inst getName] is in no chain"
      continue
    }
    set name [$inst getName]
    foreach pin {SE SI} {
      if {![tied_low [$inst findITerm $pin]]} {
        miss "spare flop $name has $pin not tied low"
      }
    }

    # A used spare flop keeps its spare ties and takes a clock that
    # reaches a clock port
    if {[dict exists $used_flops $name]} {
      dict set used_flops $name 1
      foreach pin {SE SI} {
        if {![tied_low [$inst findITerm $pin] $::spares::prefix]} {
          miss "used spare flop $name has $pin off the spare ties"
        }
      }
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock in {clk axi_clk}} {
        puts "used spare flop $name on $clock"
      } else {
        miss "used spare flop $name is clocked by '$clock', not clk or axi_clk"
      }
      continue
    }
    foreach pin {CLK D} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL" && ![tied_low $iterm]} {
        miss "spare flop $name has $pin on [[$iterm getNet] getName], and no change record lists it"
      }
    }
  }
  if {[string match DFFHQN* $master] && ![regexp {stage[12]} [$inst getName]]} {
    miss "register [$inst getName] is not a scan flop"
  }
}

dict for {name found} $used_flops {
  if {!$found} {
    miss "the change record lists spare flop $name, which is not an unchained spare flop of the layout"
  }
}
if {$record_path ne ""} {
  puts "change record $record_path: [dict size $used_flops] used spare flops"
}

# ---------------------------------------------------------------- reference chains

if {[info exists ::env(SCAN_REFERENCE)]} {
  set reference [dict create]
  set reference_registers [dict create]
  if {[catch {open $::env(SCAN_REFERENCE)} file]} {
    miss "cannot read the reference $::env(SCAN_REFERENCE)"
  } else {
    set chain ""
    set line_number 0
    while {[gets $file line] >= 0} {
      incr line_number
      if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
        if {[dict exists $reference $chain]} {
          miss "reference lists chain $chain twice"
        }
        dict set reference $chain [list $clock $length]
        dict set reference_registers $chain {}
      } elseif {$chain ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend reference_registers $chain $name
      } elseif {[string trim $line] ne ""} {
        miss "reference line $line_number unparsed: $line"
      }
    }
    close $file
  }

  foreach chain [dict keys $reference] {
    if {![dict exists $traced $chain]} {
      miss "reference chain $chain is not one of the 16 chains"
    }
  }

  # Only the first few mismatches of a chain are printed, every one counts
  dict for {index chain_record} $traced {
    if {![dict exists $reference $index]} {
      miss "chain $index is not in the reference"
      continue
    }
    lassign $chain_record clock registers
    lassign [dict get $reference $index] reference_clock reference_length
    set expected [dict get $reference_registers $index]
    if {$reference_length != [llength $expected]} {
      miss "reference chain $index lists [llength $expected] registers, not $reference_length"
    }
    if {$reference_clock ne $clock} {
      miss "chain $index is on $clock, the reference on $reference_clock"
    }
    set differ 0
    set count [expr {max([llength $registers], [llength $expected])}]
    for {set position 0} {$position < $count} {incr position} {
      set found [lindex $registers $position]
      set wanted [lindex $expected $position]
      if {$found eq $wanted} continue
      incr differ
      if {$found eq ""} { set found "no register" }
      if {$wanted eq ""} { set wanted "no register" }
      if {$differ <= 3} {
        miss "chain $index position $position: $found, reference $wanted"
      } else {
        incr misses
      }
    }
    if {$differ} {
      puts "chain $index: $differ of $count positions differ from the reference"
    }
  }
  puts "reference $::env(SCAN_REFERENCE): [dict size $reference] chains compared"
}

# ---------------------------------------------------------------- verdict

if {$misses} {
  puts "SCAN CHECK FAIL: $misses misses"
  exit 1
}
puts "SCAN CHECK PASS"
exit 0
