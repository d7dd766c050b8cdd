# ============================================================================
# change_record.tcl : reader of a metal change's spare record
# ============================================================================
# Read by the spare and scan checks. The record is metal_change.txt of the
# metal stage's reports.

namespace eval ::change_record {}

# Returns a dict of three entries. used maps each used spare to a dict of
# kind, function, role, x, y, purpose, pins (pin to net) and takes (loads as
# instance/pin). kinds maps a kind to its used and free counts. problems
# holds a text for every line that could not be read; a record that gives
# no used spare is a problem too.
proc ::change_record::read {path} {
  set used [dict create]
  set kinds [dict create]
  set problems {}
  if {[catch {open $path} file]} {
    lappend problems "cannot read the change record $path"
    return [dict create used $used kinds $kinds problems $problems]
  }

  set spare ""
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue

    # A used spare and its pins and loads
    if {[regexp {^used\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+at\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+(.*))?$} $line \
           -> spare kind function role x y purpose]} {
      if {[dict exists $used $spare]} {
        lappend problems "change record line $number lists $spare a second time"
      }
      dict set used $spare [dict create kind $kind function $function role $role x $x y $y \
                                        purpose $purpose pins {} takes {} line $number]
      continue
    }
    if {$spare ne "" && [regexp {^\s+pin\s+(\S+)\s+(\S+)$} $line -> pin net]} {
      if {[dict exists $used $spare pins $pin]} {
        lappend problems "change record line $number gives pin $pin of $spare a second time"
      }
      dict set used $spare pins $pin $net
      continue
    }
    if {$spare ne "" && [regexp {^\s+takes\s+(\S+/\S+)$} $line -> load]} {
      set entry [dict get $used $spare]
      dict lappend entry takes $load
      dict set used $spare $entry
      continue
    }

    # Totals
    set spare ""
    if {[regexp {^kind\s+(\S+)\s+used\s+(\d+)\s+free\s+(\d+)$} $line -> kind count free]} {
      dict set kinds $kind [dict create used $count free $free]
    } elseif {![regexp {^(layers\s+\S+|nets_changed\s+\d+\s+ties_opened\s+\d+|router_violations\s+\d+)$} $line]} {
      lappend problems "change record line $number unparsed: [string trim $line]"
    }
  }
  close $file

  if {![dict size $used]} {
    lappend problems "the change record $path lists no used spare"
  }
  dict for {spare entry} $used {
    if {![dict size [dict get $entry pins]]} {
      lappend problems "change record line [dict get $entry line] gives no pin of $spare"
    }
  }
  return [dict create used $used kinds $kinds problems $problems]
}

# Instance and net names of a DEF keep the escapes of their brackets
proc ::change_record::plain {name} {
  regsub -all {\\(.)} $name {\1} plain
  return $plain
}
