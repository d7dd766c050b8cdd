# ============================================================================
# scan_swap.tcl : plain flops to scan flops of the same drive
# ============================================================================
# DFFHQNx1..3 become SDFHx1..3, which keep CLK, D and QN and add SE and SI.
# SE joins scan_en. SI takes the flop's own QN until the chains are stitched
# by location after global placement. The reset synchronizers (registers
# stage1 and stage2 of ipf_reset_sync) stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[regexp {[./]stage[12]\$} $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # A flop that nothing reads gets a net on QN, so that SI has a driver
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {[llength $kept] != 4} {
  utl::warn FLW 921 "Expected 4 reset synchronizer flops, found [llength $kept]: $kept"
}
puts "Scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops kept plain"
