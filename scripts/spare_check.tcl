# ============================================================================
# spare_check.tcl : spare cells of a layout against the spare plan
# ============================================================================
# Usage: LAYOUT_DEF=build/marjoram_ipf_spares/final.def openroad -exit scripts/spare_check.tcl
# After a metal change, SPARE_USED names its record (metal_change.txt). The
# spares that the record lists must be connected as it says, every other
# spare stays tied and open, and distances are taken to the free spares.

set here [file dirname [info script]]
source [file join $here .. flow floorplan_settings.tcl]
source [file join $here .. flow bands.tcl]
source [file join $here .. flow spare_plan.tcl]

set misses 0
set tallies [dict create]

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc verdict {} {
  if {$::misses} {
    puts "SPARE CHECK FAIL: $::misses misses"
    exit 1
  }
  puts "SPARE CHECK PASS"
  exit 0
}

# Problems of one sort make one miss, with their count and a few examples
proc tally {problem example} {
  dict lappend ::tallies $problem $example
}

proc report_tallies {} {
  dict for {problem examples} $::tallies {
    set shown [join [lrange $examples 0 2] ", "]
    if {[llength $examples] > 3} {
      append shown ", ..."
    }
    miss "[llength $examples] $problem: $shown"
  }
  set ::tallies [dict create]
}

proc title {text} {
  puts ""
  puts "---- $text"
}

# Nearest spare of each kind to every cell, in um. The spares are binned on
# a square grid. Each bin of cells first gathers, ring by ring, the spares
# that can be nearest to some point of the bin, so every cell measures only
# a few. Returns a dict of kind and distance list, in the order of the cells.
proc nearest_spares {kinds spare_points cell_x cell_y origin_x origin_y size} {
  set grid_x1 1000000
  set grid_y1 1000000
  set grid_x2 -1000000
  set grid_y2 -1000000
  foreach {kind x y} $spare_points {
    set column [expr {int(floor(($x - $origin_x) / $size))}]
    set row    [expr {int(floor(($y - $origin_y) / $size))}]
    lappend grid($column,$row) $kind $x $y
    set grid_x1 [expr {min($grid_x1, $column)}]
    set grid_y1 [expr {min($grid_y1, $row)}]
    set grid_x2 [expr {max($grid_x2, $column)}]
    set grid_y2 [expr {max($grid_y2, $row)}]
  }

  set index 0
  foreach x $cell_x y $cell_y {
    lappend members([expr {int(floor(($x - $origin_x) / $size))}],[expr {int(floor(($y - $origin_y) / $size))}]) $index
    incr index
  }
  foreach kind $kinds {
    set distance($kind) [lrepeat $index 0.0]
  }

  foreach key [array names members] {
    lassign [split $key ,] column row
    set x1 [expr {$origin_x + $column * $size}]
    set y1 [expr {$origin_y + $row * $size}]
    set x2 [expr {$x1 + $size}]
    set y2 [expr {$y1 + $size}]

    # Rings of bins until every kind's bound lies inside
    foreach kind $kinds {
      set bound($kind) 1e30
      set gathered($kind) {}
    }
    set last [expr {max(abs($column - $grid_x1), abs($column - $grid_x2), abs($row - $grid_y1), abs($row - $grid_y2))}]
    for {set ring 0} {$ring <= $last} {incr ring} {
      set ring_bins {}
      if {$ring == 0} {
        lappend ring_bins $column,$row
      } else {
        for {set step -$ring} {$step <= $ring} {incr step} {
          lappend ring_bins [expr {$column + $step}],[expr {$row - $ring}] [expr {$column + $step}],[expr {$row + $ring}]
        }
        for {set step [expr {1 - $ring}]} {$step < $ring} {incr step} {
          lappend ring_bins [expr {$column - $ring}],[expr {$row + $step}] [expr {$column + $ring}],[expr {$row + $step}]
        }
      }
      foreach bin $ring_bins {
        if {![info exists grid($bin)]} continue
        foreach {kind x y} $grid($bin) {
          set far [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
          if {$far < $bound($kind)} {
            set bound($kind) $far
          }
          lappend gathered($kind) $x $y
        }
      }
      set reach [expr {$ring * $size}]
      set done 1
      foreach kind $kinds {
        if {$bound($kind) > $reach} {
          set done 0
          break
        }
      }
      if {$done} break
    }
    foreach kind $kinds {
      set candidates($kind) {}
      foreach {x y} $gathered($kind) {
        set near [expr {max(0.0, $x1 - $x, $x - $x2) + max(0.0, $y1 - $y, $y - $y2)}]
        if {$near <= $bound($kind)} {
          lappend candidates($kind) $x $y
        }
      }
    }

    # Each cell against its bin's candidates
    foreach index $members($key) {
      set x [lindex $cell_x $index]
      set y [lindex $cell_y $index]
      foreach kind $kinds {
        set best 1e30
        foreach {spare_x spare_y} $candidates($kind) {
          set length [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
          if {$length < $best} {
            set best $length
          }
        }
        lset distance($kind) $index $best
      }
    }
  }
  return [array get distance]
}

# ---------------------------------------------------------------- layout

if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
  miss "LAYOUT_DEF is not set or names no readable file"
  verdict
}
source [file join $here layout_load.tcl]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_x1 [expr {[$core xMin] / $dbu}]
set core_y1 [expr {[$core yMin] / $dbu}]
set core_x2 [expr {[$core xMax] / $dbu}]
set square  [expr {$dbu * $dbu}]

set found [::bands::obstacles $block]
set obstacles [dict get $found obstacles]
if {[catch {::bands::bands $block [dict get $found extents]} bands]} {
  miss $bands
  verdict
}
set band_names {}
foreach band $bands {
  lappend band_names [lindex $band 0]
}

# ---------------------------------------------------------------- plan

set prefix     $::spares::prefix
set tie_master $::spares::tie_master
set kinds {}
foreach entry $::spares::cluster {
  lassign $entry kind master count
  lappend kinds $kind
  dict set planned $kind $count
  dict set kind_master $kind $master
  dict set kind_total $kind 0
}
set combinational [lsearch -all -inline -not -exact $kinds flop]
set dense_patterns $::spares::dense_units

# ---------------------------------------------------------------- change record

set with_record [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
set used [dict create]
if {$with_record} {
  source [file join $here change_record.tcl]
  set record [::change_record::read $::env(SPARE_USED)]
  set used [dict get $record used]
  foreach problem [dict get $record problems] {
    miss $problem
  }
}

# ---------------------------------------------------------------- instances

# Spares and ties go by their prefix. Function cells are every other
# standard cell but fill, decap and taps.
set spare_insts {}
set tie_insts   {}
set role [dict create]
set cluster_of [dict create]
set spare_kind [dict create]
set spare_centre [dict create]
set clusters [dict create]
set content [dict create]
set function_x {}
set function_y {}
set function_name {}
set function_band {}
set function_dense {}
set function_count 0
set master_class [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]

  # Spares and ties
  if {[string match $prefix* $name]} {
    if {$master_name eq $tie_master} {
      set kind tie
    } else {
      set kind [::spares::kind_of $master_name]
      if {$kind eq ""} {
        tally "instances with the spare prefix of a master outside the plan" "$name ($master_name)"
        continue
      }
    }
    if {![regexp "^${prefix}c(\[0-9\]+)_${kind}_?\[0-9\]+\$" $name -> cluster]} {
      tally "spares or ties whose name does not give their cluster and kind" "$name ($master_name)"
      continue
    }
    dict set role $name $kind
    dict set cluster_of $name $cluster
    if {$kind eq "tie"} {
      lappend tie_insts $inst
      dict incr clusters $cluster 0
    } else {
      lappend spare_insts $inst
      dict set spare_kind $name $kind
      dict incr kind_total $kind
      dict incr clusters $cluster
      dict set content $cluster $kind [expr {[dict exists $content $cluster $kind] ? [dict get $content $cluster $kind] + 1 : 1}]
    }
    if {![$inst isPlaced]} {
      tally "spares or ties not placed" $name
      continue
    }
    set box [$inst getBBox]
    dict set spare_centre $name [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
                                      [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
    continue
  }

  # Function cells, registers among them
  if {![dict exists $master_class $master_name]} {
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
      set class other
    } else {
      set clock 0
      set output 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set clock 1
        }
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getName] in {Q QN}} {
          set output 1
        }
      }
      set class [expr {$clock && $output ? "register" : "function"}]
    }
    dict set master_class $master_name $class
  }
  set class [dict get $master_class $master_name]
  if {$class eq "other" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr function_count
  if {![$inst isPlaced]} {
    tally "function cells not placed" $name
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set band [::bands::band_of $bands [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  if {$band < 0} {
    tally "function cells centred outside the core" $name
    continue
  }
  set dense 0
  if {$class eq "register"} {
    regsub -all {\\(.)} $name {\1} plain
    foreach pattern $dense_patterns {
      if {[string match $pattern $plain]} {
        set dense 1
        break
      }
    }
  }
  lappend function_x $x
  lappend function_y $y
  lappend function_name $name
  lappend function_band $band
  lappend function_dense $dense
}

# ---------------------------------------------------------------- counts

title "spares by kind"
puts [format "%-8s %-22s %7s %9s" kind master count planned]
foreach kind $kinds {
  puts [format "%-8s %-22s %7d %9d" $kind [dict get $kind_master $kind] [dict get $kind_total $kind] \
                                    [expr {[dict get $planned $kind] * [dict size $clusters]}]]
}
puts [format "%-8s %-22s %7d" tie $tie_master [llength $tie_insts]]

set spare_count [llength $spare_insts]
puts ""
puts [format "%-22s %9d" spares $spare_count]
puts [format "%-22s %9d" ties [llength $tie_insts]]
puts [format "%-22s %9d" clusters [dict size $clusters]]
puts [format "%-22s %9d" "function cells" $function_count]
report_tallies

if {$spare_count == 0} {
  miss "no spares in the layout, so nothing of the plan can be measured"
  verdict
}

set share [expr {$function_count ? 100.0 * $spare_count / $function_count : 0.0}]
puts [format "%-22s %9.2f %%  (%.1f to %.1f %%)" "spare share" $share $::spares::share_min $::spares::share_max]
if {$share < $::spares::share_min || $share > $::spares::share_max} {
  miss [format "spare share %.2f%% outside %.1f%% to %.1f%%" $share $::spares::share_min $::spares::share_max]
}

# Used spares against the layout and the record's totals
if {$with_record} {
  set used_count [dict create]
  set used_clusters [dict create]
  dict for {spare entry} $used {
    if {![dict exists $spare_kind $spare]} {
      miss "the change record lists $spare, which is not a spare of the layout"
      continue
    }
    set kind [dict get $spare_kind $spare]
    dict incr used_count $kind
    dict set used_clusters [dict get $cluster_of $spare] 1
    if {[dict get $entry kind] ne $kind} {
      miss "the change record gives $spare as [dict get $entry kind], the layout as $kind"
    }
    lassign [[$block findInst $spare] getLocation] x y
    if {abs($x / $dbu - [dict get $entry x]) > 0.001 || abs($y / $dbu - [dict get $entry y]) > 0.001} {
      miss [format "the change record places %s at %s %s, the layout at %.3f %.3f" $spare \
                   [dict get $entry x] [dict get $entry y] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }

  title "spares after the change ($::env(SPARE_USED))"
  puts [format "%-8s %7s %7s %13s" kind used free "record free"]
  set record_kinds [dict get $record kinds]
  set uncounted {}
  foreach kind $kinds {
    set count [expr {[dict exists $used_count $kind] ? [dict get $used_count $kind] : 0}]
    set free  [expr {[dict get $kind_total $kind] - $count}]
    if {![dict exists $record_kinds $kind]} {
      puts [format "%-8s %7d %7d %13s" $kind $count $free -]
      lappend uncounted $kind
      continue
    }
    set record_free [dict get $record_kinds $kind free]
    puts [format "%-8s %7d %7d %13d" $kind $count $free $record_free]
    if {[dict get $record_kinds $kind used] != $count || $record_free != $free} {
      miss "the change record counts $kind spares as [dict get $record_kinds $kind used] used and $record_free free"
    }
  }
  puts [format "%-8s %7d %7d" all [dict size $used] [expr {$spare_count - [dict size $used]}]]
  if {[llength $uncounted]} {
    miss "the change record gives no count of the [join $uncounted {, }] spares"
  }
}

# Cluster content
foreach cluster [lsort -integer [dict keys $clusters]] {
  set differences {}
  foreach kind $kinds {
    set held [expr {[dict exists $content $cluster $kind] ? [dict get $content $cluster $kind] : 0}]
    if {$held != [dict get $planned $kind]} {
      lappend differences "$kind $held of [dict get $planned $kind]"
    }
  }
  if {[llength $differences]} {
    miss "cluster c$cluster holds [join $differences {, }]"
  }
}

# ---------------------------------------------------------------- ties

# Supply pins are left out: every cell shares VDD and VSS
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Spare ties that drive a net
proc net_ties {net} {
  set ties {}
  foreach other [$net getITerms] {
    set driver [[$other getInst] getName]
    if {[$other getIoType] eq "OUTPUT" && [dict exists $::role $driver] && [dict get $::role $driver] eq "tie"} {
      lappend ties $driver
    }
  }
  return $ties
}

# A used spare's pins go on the nets of its record, and the loads that it
# takes over sit on its output. Its nets are function nets, so they are
# left out of the spare nets.
proc check_used {inst entry} {
  set name [$inst getName]
  set pins [dict get $entry pins]
  set output "NULL"
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "open" : [::change_record::plain [$net getName]]}]
    if {![dict exists $pins $pin]} {
      tally "used spare pins that the change record does not give" "$name/$pin on $net_name"
    } elseif {[dict get $pins $pin] ne $net_name} {
      tally "used spare pins on another net than the change record gives" "$name/$pin on $net_name, record [dict get $pins $pin]"
    }
    dict unset pins $pin
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $net
      continue
    }
    if {$net eq "NULL"} continue
    set ties [net_ties $net]
    if {[llength $ties] == 1} {
      dict incr ::tie_load [lindex $ties 0]
    }
  }
  foreach pin [dict keys $pins] {
    tally "pins in the change record that the used spare lacks" "$name/$pin"
  }
  foreach load [dict get $entry takes] {
    set found 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {"[::change_record::plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" eq $load} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      tally "loads in the change record not on their used spare's output" "$load from $name"
    }
  }
}

set spare_nets [dict create]
set tie_load [dict create]
set off_tie [dict create]
foreach inst $spare_insts {
  set name [$inst getName]
  if {[dict exists $used $name]} {
    check_used $inst [dict get $used $name]
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set spare_nets [$net getName] $net
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        if {$with_record} {
          dict lappend off_tie $name "[[$iterm getMTerm] getName] drives [$net getName]"
        } else {
          tally "spare outputs on a net with other pins" $pin
        }
      }
      continue
    }
    if {$net eq "NULL"} {
      if {$with_record} {
        dict lappend off_tie $name "[[$iterm getMTerm] getName] open"
      } else {
        tally "spare inputs left unconnected" $pin
      }
      continue
    }
    set ties [net_ties $net]
    if {[llength $ties] != 1} {
      if {$with_record} {
        dict lappend off_tie $name "[[$iterm getMTerm] getName] on [$net getName]"
      } else {
        tally "spare inputs not driven by exactly one spare tie" $pin
      }
      continue
    }
    set tie [lindex $ties 0]
    dict incr tie_load $tie
    if {[dict get $cluster_of $tie] ne [dict get $cluster_of $name]} {
      tally "spare inputs tied by another cluster's tie" "$pin from $tie"
    }
  }
}

foreach inst $tie_insts {
  set name [$inst getName]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set spare_nets [$net getName] $net
    }
  }
  set load [expr {[dict exists $tie_load $name] ? [dict get $tie_load $name] : 0}]
  if {$load == 0 && $with_record && [dict exists $used_clusters [dict get $cluster_of $name]]} {
    puts "note: $name drives no spare since the change took its last inputs"
  } elseif {$load == 0} {
    tally "ties that drive no spare" $name
  } elseif {$load > $::spares::tie_fanout} {
    tally "ties over $::spares::tie_fanout spare inputs" "$name ($load)"
  }
}

# No spare net reaches a function cell, a macro or a port
dict for {net_name net} $spare_nets {
  foreach iterm [$net getITerms] {
    if {![dict exists $role [[$iterm getInst] getName]]} {
      tally "spare nets that hold a function pin" "$net_name ([[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
      break
    }
  }
  if {[llength [$net getBTerms]]} {
    tally "spare nets that hold a port" $net_name
  }
}

title "ties"
set loads [dict values $tie_load]
puts [format "%-22s %9d" "ties in use" [llength $loads]]
puts [format "%-22s %9d" "tied spare inputs" [tcl::mathop::+ 0 {*}$loads]]
if {[llength $loads]} {
  puts [format "%-22s %9d  (limit %d)" "largest tie fanout" [tcl::mathfunc::max {*}$loads] $::spares::tie_fanout]
}
report_tallies

# Each spare off its tie that the record does not list
dict for {name pins} $off_tie {
  miss "$name is off its tie and the change record does not list it: [join $pins {, }]"
}

# ---------------------------------------------------------------- distances

# Placed spares only; a kind with none placed cannot be measured. After a
# change its used spares are left out.
set spare_points {}
dict for {name kind} $spare_kind {
  if {[dict exists $spare_centre $name] && ![dict exists $used $name]} {
    lappend spare_points $kind {*}[dict get $spare_centre $name]
  }
}
set measured {}
foreach kind $kinds {
  if {[lsearch -exact $spare_points $kind] >= 0} {
    lappend measured $kind
  } else {
    miss "no $kind spare is placed, so no distance to one is measured"
  }
}

set started [clock milliseconds]
set distance [nearest_spares $measured $spare_points $function_x $function_y $core_x1 $core_y1 6.0]
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]

title [format "distance to the nearest %sspare (um): worst, and cells beyond the target (%d cells in %.1f s)" \
              [expr {$with_record ? "free " : ""}] [llength $function_x] $elapsed]
set line [format "%-7s %7s" kind target]
foreach name $band_names {
  append line [format " %19s" $name]
}
puts $line
# Revision B's target channel takes no cluster (see below), so its cells
# are held to the plan's channel reach, and those beyond the target are
# noted with their count
set beyond_list {}
set channel_notes {}
foreach kind $measured {
  set target [expr {$kind in $combinational ? $::spares::reach : $::spares::flop_reach}]
  set spare_text [expr {$with_record ? "free $kind" : $kind}]
  set targets {}
  foreach name $band_names {
    if {$::plan::revision eq "b" && $name eq "target channel" && $kind in $combinational} {
      lappend targets $::spares::channel_reach
    } else {
      lappend targets $target
    }
  }
  set worst  [lrepeat [llength $bands] -1.0]
  set beyond [lrepeat [llength $bands] 0]
  set past_target [lrepeat [llength $bands] 0]
  set worst_cell [lrepeat [llength $bands] -1]
  set index 0
  foreach length [dict get $distance $kind] band $function_band {
    if {$length > [lindex $worst $band]} {
      lset worst $band $length
      lset worst_cell $band $index
    }
    if {$length > [lindex $targets $band]} {
      lset beyond $band [expr {[lindex $beyond $band] + 1}]
    }
    if {$length > $target} {
      lset past_target $band [expr {[lindex $past_target $band] + 1}]
    }
    incr index
  }
  for {set band 0} {$band < [llength $bands]} {incr band} {
    if {[lindex $targets $band] != $target && [lindex $past_target $band]} {
      lappend channel_notes [format "note: %d cells of the %s band lie beyond %.1f um of a %s spare, worst %.1f um, held to %.1f um" \
        [lindex $past_target $band] [lindex $band_names $band] $target $spare_text [lindex $worst $band] [lindex $targets $band]]
    }
  }
  set line [format "%-7s %7.1f" $kind $target]
  for {set band 0} {$band < [llength $bands]} {incr band} {
    if {[lindex $worst $band] < 0} {
      append line [format " %19s" -]
      continue
    }
    append line [format " %11.1f %7d" [lindex $worst $band] [lindex $beyond $band]]
    if {[lindex $beyond $band]} {
      set cell [lindex $worst_cell $band]
      lappend beyond_list [format "%d function cells of the %s band with no %s spare within %.1f um, worst %s at (%.2f, %.2f), %.1f um away" \
        [lindex $beyond $band] [lindex $band_names $band] $spare_text [lindex $targets $band] [lindex $function_name $cell] \
        [lindex $function_x $cell] [lindex $function_y $cell] [lindex $worst $band]]
    }
  }
  puts $line
}
foreach text $channel_notes {
  puts $text
}
# The targets hold for the spares as placed. Once a change has used some,
# the reach to the free ones is reported against the same targets, since a
# metal change cannot restore it.
foreach text $beyond_list {
  if {$with_record} {
    puts "note: $text"
  } else {
    miss $text
  }
}

# ---------------------------------------------------------------- clusters by band

# A cluster stands at the mean of its spares' centres
set cluster_sum [dict create]
dict for {name kind} $spare_kind {
  if {![dict exists $spare_centre $name]} continue
  lassign [dict get $spare_centre $name] x y
  set cluster [dict get $cluster_of $name]
  if {[dict exists $cluster_sum $cluster]} {
    lassign [dict get $cluster_sum $cluster] sum_x sum_y count
    dict set cluster_sum $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  } else {
    dict set cluster_sum $cluster [list $x $y 1]
  }
}
set band_clusters [lrepeat [llength $bands] 0]
set east_clusters {}
dict for {cluster sum} $cluster_sum {
  lassign $sum sum_x sum_y count
  set x [expr {$sum_x / $count}]
  set band [::bands::band_of $bands [expr {$x * $dbu}]]
  if {$band < 0} {
    miss [format "cluster c%s centred outside the core at x %.2f um" $cluster $x]
    continue
  }
  lset band_clusters $band [expr {[lindex $band_clusters $band] + 1}]
  if {$core_x2 - $x <= 8.0} {
    lappend east_clusters c$cluster
  }
}

title "clusters by band"
puts [format "%-20s %9s" band clusters]
for {set band 0} {$band < [llength $bands]} {incr band} {
  puts [format "%-20s %9d" [lindex $band_names $band] [lindex $band_clusters $band]]
}
puts [format "%-20s %9d  (centre within 8 um of the core's east edge)" "east edge" [llength $east_clusters]]

# Revision B's target channel is left without spares: it stands at 64.9%
# density, and one cluster would take it past the 65% limit.
for {set band 0} {$band < [llength $bands]} {incr band} {
  if {[lindex $band_clusters $band]} continue
  set name [lindex $band_names $band]
  if {$::plan::revision eq "b" && $name eq "target channel"} {
    puts "note: revision B's target channel holds no cluster, as planned"
    continue
  }
  miss "the $name band holds no cluster"
}
if {![llength $east_clusters]} {
  miss "no cluster stands within 8 um of the core's east edge"
}

# ---------------------------------------------------------------- dense units

# Nearest spare of any kind
set nearest [lrepeat [llength $function_x] 1e30]
foreach kind $measured {
  set index 0
  foreach length [dict get $distance $kind] {
    if {$length < [lindex $nearest $index]} {
      lset nearest $index $length
    }
    incr index
  }
}
set dense_sum 0.0
set dense_count 0
set other_sum 0.0
set other_count 0
foreach length $nearest dense $function_dense {
  if {$dense} {
    set dense_sum [expr {$dense_sum + $length}]
    incr dense_count
  } else {
    set other_sum [expr {$other_sum + $length}]
    incr other_count
  }
}

title "dense units"
puts [format "%-34s %7s %12s" cells count "mean (um)"]
if {$dense_count == 0 || $other_count == 0 || [llength $measured] == 0} {
  miss "no registers of the dense units ([join $dense_patterns {, }]) or no other cells to compare"
} else {
  set dense_mean [expr {$dense_sum / $dense_count}]
  set other_mean [expr {$other_sum / $other_count}]
  puts [format "%-34s %7d %12.2f" "registers of the dense units" $dense_count $dense_mean]
  puts [format "%-34s %7d %12.2f" "other function cells" $other_count $other_mean]
  set text [format "registers of the dense units stand %.2f um from a %sspare on average, other cells %.2f um" \
                    $dense_mean [expr {$with_record ? "free " : ""}] $other_mean]
  if {$dense_mean >= $other_mean && $with_record} {
    puts "note: $text"
  } elseif {$dense_mean >= $other_mean} {
    miss $text
  }
}

# ---------------------------------------------------------------- keep-out and halos

# Macros grown by their halos, placement blockages and the keep-out. The
# floorplan places a blockage on the keep-out, so duplicates are dropped.
lassign $::plan::keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout [list [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
                  [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]]
set blocked [lsort -unique [concat $obstacles [list $keepout]]]
set spare_area 0.0
set tie_area 0.0
set band_spare_area [lrepeat [llength $bands] 0.0]
foreach inst [concat $spare_insts $tie_insts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
  if {[dict get $role $name] eq "tie"} {
    set tie_area [expr {$tie_area + $area}]
  } else {
    set spare_area [expr {$spare_area + $area}]
  }
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set band [::bands::band_of $bands [expr {($x1 + $x2) / 2.0}]]
  if {$band >= 0} {
    lset band_spare_area $band [expr {[lindex $band_spare_area $band] + $area}]
  }
  foreach obstacle $blocked {
    lassign $obstacle obstacle_x1 obstacle_y1 obstacle_x2 obstacle_y2
    if {$x2 > $obstacle_x1 && $x1 < $obstacle_x2 && $y2 > $obstacle_y1 && $y1 < $obstacle_y2} {
      set where [format "(%.3f %.3f %.3f %.3f)" [expr {$obstacle_x1 / $dbu}] [expr {$obstacle_y1 / $dbu}] \
                                                [expr {$obstacle_x2 / $dbu}] [expr {$obstacle_y2 / $dbu}]]
      if {$obstacle eq $keepout} {
        tally "spares or ties over the keep-out" "$name on $where"
      } else {
        tally "spares or ties over a macro halo or blockage" "$name on $where"
      }
    }
  }
}

title "keep-out and halos"
puts [format "%-22s %9d  (keep-out, macros with halos, blockages)" obstacles [llength $blocked]]
report_tallies

# ---------------------------------------------------------------- band density

# Standard cells other than fill and decap count in the band that holds
# their centre, spares and ties among them
set density_limit 65.0
set free_area [::bands::free_area $block $bands $obstacles]
set cell_area [lrepeat [llength $bands] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![::bands::counts $master] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set band [::bands::band_of $bands [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  if {$band < 0} continue
  lset cell_area $band [expr {[lindex $cell_area $band] + double([$master getWidth]) * [$master getHeight] / $square}]
}

title "band density"
puts [format "%-20s %19s %12s %12s %13s %9s" band "x range (um)" "free (um2)" "cells (um2)" "spares (um2)" density]
for {set band 0} {$band < [llength $bands]} {incr band} {
  lassign [lindex $bands $band] name band_x1 band_x2
  set free  [expr {[lindex $free_area $band] / $square}]
  set cells [lindex $cell_area $band]
  set range [format "%8.3f - %8.3f" [expr {$band_x1 / $dbu}] [expr {$band_x2 / $dbu}]]
  set density [expr {$free > 0.0 ? 100.0 * $cells / $free : ($cells > 0.0 ? 1e30 : 0.0)}]
  puts [format "%-20s %19s %12.1f %12.1f %13.1f %7.1f %%" $name $range $free $cells \
               [lindex $band_spare_area $band] [expr {min($density, 999.9)}]]
  if {$density > $density_limit} {
    miss [format "the %s band at %.1f%%, over the %.1f%% limit" $name $density $density_limit]
  }
}
puts ""
puts [format "%-22s %9.1f um2" "spare area" $spare_area]
puts [format "%-22s %9.1f um2" "tie area" $tie_area]

# ---------------------------------------------------------------- verdict

verdict
