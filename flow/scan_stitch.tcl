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

  # The port's driver, through an output buffer, is a tie cell until now
  set out [$block findBTerm "scan_out\[$index\]"]
  set net [$out getNet]
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        set sink port
      } else {
        set sink [$driver findITerm A]
      }
    }
  }
  if {$sink eq "" || $sink eq "port"} {
    $out disconnect
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    $out connect $previous
  } else {
    set tied [$sink getNet]
    $sink disconnect
    $sink connect $previous
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}

# ---------------------------------------------------------------- registers by clock

set block [ord::get_db_block]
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

# ---------------------------------------------------------------- chains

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

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  ::scan::stitch $index $chain
  puts $record "chain $index [expr {$index < $::scan::clk_chains ? "clk" : "axi_clk"}] [llength $chain]"
  foreach flop $chain {
    puts $record "  [[lindex $flop 0] getName]"
  }
  incr index
}
close $record

puts "Scan chains: [lmap chain $chains { llength $chain }]"
