# ============================================================================
# fanout_trees.tcl : balanced buffer trees for scan_en and the resets
# ============================================================================
# scan_en and the two synchronized resets reach every register. Repair in
# global placement strings them into chains of twenty buffers and more, so
# its buffers are taken out and each net gets a tree by recursive bisection
# of its loads, at most max_fanout loads a buffer.

source [file join [file dirname [info script]] floorplan_settings.tcl]

namespace eval ::fanout {
  variable max_fanout 24
  variable buffer     BUFx4f_ASAP7_75t_L
  variable inverter   INVx4_ASAP7_75t_L
}

# Loads behind the repair buffers of a net, each with its location and the
# parity of repair inverters ahead of it. The buffers are destroyed and their
# nets too.
proc ::fanout::collect_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(rebuffer|split|buffer)\d+$} [$inst getName]] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set inverting [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set inner [$output getNet]
          lappend loads {*}[collect_loads $inner [expr {$parity ^ $inverting}]]
          odb::dbNet_destroy $inner
        }
      }
      odb::dbInst_destroy $inst
      continue
    }
    set box [$inst getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $parity]
  }
  return $loads
}

# Groups of at most max_fanout loads, split at the median of the longer side
proc ::fanout::bisect {loads} {
  variable max_fanout
  if {[llength $loads] <= $max_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]
}

# Buffers over the loads until the net's driver sees at most max_fanout;
# returns the number of buffers and of levels
proc ::fanout::grow {net loads stem} {
  variable buffer
  variable max_fanout
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set level 0
  set count 0
  while {[llength $loads] > $max_fanout} {
    set inputs {}
    set index 0
    foreach group [bisect $loads] {
      set name ${stem}_tree_${level}_$index
      set driver [odb::dbInst_create $block $master ${name}_buffer]
      lassign [centre $group] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      set branch [odb::dbNet_create $block $name]
      [$driver findITerm Y] connect $branch
      foreach load $group {
        [lindex $load 0] connect $branch
      }
      lappend inputs [list [$driver findITerm A] $x $y 0]
      incr index
      incr count
    }
    set loads $inputs
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  list $count $level
}

proc ::fanout::centre {loads} {
  set count [expr {double([llength $loads])}]
  list [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / $count)}] \
       [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / $count)}]
}

# Tree of the net's loads; the net's own driver keeps the root. Returns the
# loads as they were before the tree.
proc ::fanout::build_tree {net_name} {
  variable inverter
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 932 "No net $net_name for a fanout tree."
  }
  set loads [collect_loads $net 0]
  set original [lmap load $loads { lindex $load 0 }]
  set total [llength $loads]
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  set stem [regsub -all {[^A-Za-z0-9_]} $net_name _]

  # Repair may leave loads behind an odd number of its inverters, where it
  # took the complement from a neighbouring net. These take the net's
  # complement through one inverter, with a tree of their own.
  set inverted [lsearch -all -inline -exact -index 3 $loads 1]
  set loads    [lsearch -all -inline -exact -index 3 $loads 0]
  set count 0
  if {[llength $inverted]} {
    set complement [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] ${stem}_complement_inverter]
    lassign [centre $inverted] x y
    $complement setLocation $x $y
    $complement setPlacementStatus PLACED
    set complement_net [odb::dbNet_create $block ${stem}_complement]
    [$complement findITerm Y] connect $complement_net
    lassign [grow $complement_net $inverted ${stem}_complement] count
    lappend loads [list [$complement findITerm A] $x $y 0]
    incr count
  }
  lassign [grow $net $loads $stem] buffers level
  incr count $buffers
  puts "Fanout tree: $net_name, $total loads ([llength $inverted] inverted), $count cells in $level levels"
  return $original
}

# A synchronized reset leaves its synchronizer through inverters and buffers
# of synthesis, which then drive the registers. Each net behind them gets a
# tree of its own, so that repair's chains do not stay there.
proc ::fanout::build_trees_through {net_name} {
  foreach load [build_tree $net_name] {
    set inst [$load getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    if {[string match *_tree_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      build_trees_through [[$output getNet] getName]
    }
  }
}

# The net behind a port's input buffer, or the port's own net
proc ::fanout::port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^input\d+$} [[[lindex $iterms 0] getInst] getName]]} {
    return [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# ---------------------------------------------------------------- trees

set block [ord::get_db_block]
::fanout::build_tree [[::fanout::port_net scan_en] getName]
foreach synchronizer {u_reset_clk u_reset_axi} {
  ::fanout::build_trees_through [[[[$block findInst $synchronizer.u_bypass] findITerm Y] getNet] getName]
}
