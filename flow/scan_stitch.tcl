# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after placement
# ============================================================================
# Chains 0 to 14 hold the clk registers and chain 15 the axi_clk ones. Each
# clk chain takes a vertical strip of the die with an equal share of the
# registers, runs north through the strip's west half and back south through
# its east half, so that it starts and ends near the south pins. The kit's
# scan flop has only QN, so every hop inverts.

source [file join [file dirname [info script]] floorplan_settings.tcl]

namespace eval ::scan {
  variable clk_chains 15
  variable band       2.0
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc ::scan::clock_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers as {inst x y}, in bands of band um from south to north, each
# band swept west to east or back, so that neighbours in the list are
# neighbours on the die
proc ::scan::serpentine {flops north} {
  variable band
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / ($band * $dbu))}]
    if {!$north} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# North through the west half of a strip and south through its east half
proc ::scan::loop_order {flops} {
  set sorted [lsort -integer -index 1 $flops]
  set half   [expr {[llength $sorted] / 2}]
  concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]
}

# A tie net that no longer has a load loses its tie cell
proc ::scan::release_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# scan_in[index] to the first SI, QN to SI along the chain, last QN to
# scan_out[index], whose tie cell and its buffer input are released
proc ::scan::stitch {index chain} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port is tied low until now, by a tie cell or through an output
  # buffer. A tie cell that synthesis shares with other loads stays.
  set out [$block findBTerm "scan_out\[$index\]"]
  set net [$out getNet]
  set buffer_input ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      set buffer_input [[$iterm getInst] findITerm A]
    }
  }
  if {$buffer_input eq ""} {
    # With no output buffer to take over, one is added beside the chain's
    # last register, so that the port never meets that register's logic
    $out disconnect
    release_tie $net
    set last [lindex $chain end 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_L] "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out connect $port_net
    if {[$last isPlaced]} {
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
    }
  } else {
    set tied [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    release_tie $tied
  }
}

# Chain order of a chain file: chain lines, each followed by its registers
# from scan_in, as {inst x y} with no location
proc ::scan::read_order {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set chains {}
  set chain {}
  set started 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain \d+ \S+ \d+$} $line]} {
      if {$started} {
        lappend chains $chain
      }
      set chain {}
      set started 1
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 942 "Chain file $path names $name, which is no scan flop of this netlist."
      }
      lappend chain [list $inst 0 0]
    } elseif {$line ne ""} {
      utl::error FLW 943 "Chain file $path has an unread line: $line"
    }
  }
  close $file
  if {$started} {
    lappend chains $chain
  }
  return $chains
}

# Scan inputs and scan_out ports that a net reaches, through the buffers
# and inverters that timing-driven placement may have put in
proc ::scan::sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[sinks [$output getNet]]
      }
    }
  }
  return $found
}

# Registers from scan_in to scan_out of a stitched netlist, along QN to SI
proc ::scan::trace {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set found [sinks $net]
    if {[llength $found] != 1} {
      utl::error FLW 944 "Chain $index reaches [llength $found] scan inputs or ports after [llength $chain] registers."
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        utl::error FLW 946 "Chain $index ends at $target."
      }
      return $chain
    }
    lappend chain [list $target 0 0]
    set net [[$target findITerm QN] getNet]
  }
}

# Stitched already, unless a scan flop's SI still takes its own QN, as the
# swap leaves it
set block [ord::get_db_block]
set stitched 1
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      set stitched 0
    }
    break
  }
}

# ---------------------------------------------------------------- chains

# A netlist stitched before layout keeps its chains, which are only traced
# and recorded. A chain file in SCAN_CHAIN_ORDER gives the order of a
# netlist stitched outside the flow. Otherwise the chains are drawn from
# the placement.
if {$stitched} {
  set chains {}
  for {set index 0} {$index <= $::scan::clk_chains} {incr index} {
    lappend chains [::scan::trace $index]
  }
} elseif {[info exists ::env(SCAN_CHAIN_ORDER)]} {
  set chains [::scan::read_order $::env(SCAN_CHAIN_ORDER)]
  if {[llength $chains] != $::scan::clk_chains + 1} {
    utl::error FLW 945 "Chain file $::env(SCAN_CHAIN_ORDER) has [llength $chains] chains."
  }
} else {
  set by_clock [dict create clk {} axi_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [::scan::clock_of [$inst findITerm CLK]]
    if {$clock ni {clk axi_clk}} {
      utl::error FLW 941 "Scan flop [$inst getName] has no clock port behind it."
    }
    set box [$inst getBBox]
    dict lappend by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Equal shares of the clk registers by x, one strip a chain, west to east
  set clk_flops [lsort -integer -index 1 [dict get $by_clock clk]]
  set total     [llength $clk_flops]
  set chains    {}
  for {set index 0} {$index < $::scan::clk_chains} {incr index} {
    set first [expr {$index * $total / $::scan::clk_chains}]
    set last  [expr {($index + 1) * $total / $::scan::clk_chains - 1}]
    lappend chains [::scan::loop_order [lrange $clk_flops $first $last]]
  }
  lappend chains [::scan::loop_order [dict get $by_clock axi_clk]]
}

# ---------------------------------------------------------------- stitch and record

set record_path [expr {[info exists ::env(SCAN_CHAIN_RECORD)] ? $::env(SCAN_CHAIN_RECORD) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set record [open $record_path w]
set index 0
foreach chain $chains {
  if {!$stitched} {
    ::scan::stitch $index $chain
  }
  puts $record "chain $index [expr {$index < $::scan::clk_chains ? "clk" : "axi_clk"}] [llength $chain]"
  foreach flop $chain {
    puts $record "  [[lindex $flop 0] getName]"
  }
  incr index
}
close $record

puts "Scan chains: [expr {$stitched ? "kept from the netlist" : "stitched"}], [lmap chain $chains { llength $chain }]"
