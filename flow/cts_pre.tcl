# ============================================================================
# cts_pre.tcl : clock wire estimate before the clock trees
# ============================================================================

# The platform estimates clock wires at about 51 ohm/um, as on the lowest
# layers. The trees run on M5 and above, whose wires have 19 ohm/um or less,
# so the tree is planned with M5's values; with the stock figure it comes out
# too deep.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- clock gates

# The RTL instantiates the kit's smallest clock gate, whose slow edge behind
# each gate set the depth of the first tree: clk reached the gates about
# 190 ps before the registers behind them. Each gate is given the x4 SLVT
# cell of the same pins, like the tree's buffers, before the tree is built.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
    incr resized
  }
}
puts "Clock gates: $resized resized to [$strong_gate getName]"

source [file join [file dirname [info script]] floorplan_settings.tcl]

# ---------------------------------------------------------------- frozen netlist

# Revision B is laid out from a frozen scan netlist, so repair may size and
# buffer but must not rebuild logic, swap pins or drop inverters. The
# layout tool's setting for that is the hook in FROZEN_NETLIST_TCL.
if {$::plan::revision eq "b"} {
  source $::env(FROZEN_NETLIST_TCL)
}
