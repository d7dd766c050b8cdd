# ============================================================================
# global_place_post.tcl : fanout trees and scan chains after global placement
# ============================================================================

source [file join [file dirname [info script]] fanout_trees.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------- port buffers

# Repair takes out buffers that it finds of no use, the buffer of an input
# port among them (bp_call_thread[0] in revision B, run R22), which leaves the
# port on logic. Every buffer on a port's net is therefore held from here on.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk axi_clk} || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "Port buffers: $held held"
