# ============================================================================
# scan_netlist.tcl : frozen scan netlist from revision A's chains
# ============================================================================
# The synthesized netlist with the scan flops swapped in and the chains
# stitched in the order that revision A's placement drew. Revision B is laid
# out from this netlist, so both outlines carry the same chains.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeram7_128x64.lef} {
  read_lef $platform_dir/lef/$lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design marjoram_ipf

# ---------------------------------------------------------------- scan flops and chains

set hook_dir [file dirname [info script]]
source [file join $hook_dir scan_swap.tcl]

set ::env(SCAN_CHAIN_ORDER)  $::env(SCAN_CHAIN_FILE)
set ::env(SCAN_CHAIN_RECORD) $::env(SCAN_NETLIST).chains
source [file join $hook_dir scan_stitch.tcl]

# ---------------------------------------------------------------- netlist

# Every net with a load keeps a driver
set undriven 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$loads > 0 && $drivers == 0} {
    puts "Undriven net [$net getName] with $loads loads"
    incr undriven
  }
}
if {$undriven} {
  utl::error FLW 947 "$undriven nets of the scan netlist have no driver."
}

write_verilog $::env(SCAN_NETLIST)
