# ============================================================================
# scan_check.tcl : scan chains of a placed layout against the test plan
# ============================================================================
# Follows each chain from scan_in[i] to scan_out[i] through QN to SI hops
# and repair buffers. Prints each miss and exits 1 if there is any:
#   LAYOUT_DEF=build/marjoram_ipf/place.def openroad -exit scripts/scan_check.tcl

source [file join [file dirname [info script]] layout_load.tcl]

set block  [ord::get_db_block]
set misses 0

proc miss {text} {
  if {$::misses < 50} {
    puts "MISS $text"
  }
  incr ::misses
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
set lengths [dict create clk {} axi_clk {}]
for {set index 0} {$index < 16} {incr index} {
  set wanted [expr {$index < 15 ? "clk" : "axi_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set ended 0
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
    set clock [clock_port [$target findITerm CLK]]
    if {$clock ne $wanted} { miss "chain $index: $name is clocked by '$clock', not $wanted" }
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$ended} {
    dict lappend lengths $wanted $length
  }
  puts "chain $index $wanted $length"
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
    miss "scan flop [$inst getName] is in no chain"
  }
  if {[string match DFFHQN* $master] && ![regexp {stage[12]} [$inst getName]]} {
    miss "register [$inst getName] is not a scan flop"
  }
}

# ---------------------------------------------------------------- verdict

if {$misses} {
  puts "SCAN CHECK FAIL: $misses misses"
  exit 1
}
puts "SCAN CHECK PASS"
exit 0
