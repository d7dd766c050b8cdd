# ============================================================================
# pins.tcl : pin placement by edge and interface
# ============================================================================
# West and east pins sit on M4 at the middle of their edges, north and south
# pins on M5 inside fixed ranges. No north or south pin lies east of the
# revision B edge, so both outlines share their coordinates.

source [file join [file dirname [info script]] floorplan_settings.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

# Port bits of each pattern in turn, each bus from bit 0 up
proc ports_in_order {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
      }
    }
    foreach entry [lsort -integer -index 1 $found] {
      if {[lindex $entry 2] ni $names} {
        lappend names [lindex $entry 2]
      }
    }
  }
  return $names
}

# Nearest track of a layer in its own direction
proc on_track {position layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set steps [$grid getGridX]
  } else {
    set steps [$grid getGridY]
  }
  set offset [expr {[lindex $steps 0] / double($dbu)}]
  set pitch  [expr {([lindex $steps 1] - [lindex $steps 0]) / double($dbu)}]
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc place_row {names layer side start pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set position $start
  foreach name $names {
    set at [on_track $position $layer]
    switch $side {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $at] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $die_width $at] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $at 0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $at $die_height] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc centred_start {count pitch middle} {
  expr {$middle - ($count - 1) * $pitch / 2.0}
}

# ---------------------------------------------------------------- west: predicted calls and fetch-directed requests

set west [ports_in_order $block {bp_call_valid bp_call_thread* bp_call_pc* bp_call_target*
                                  fdp_req_valid fdp_req_ready fdp_req_thread* fdp_req_line*}]
place_row $west $::plan::side_layer west \
  [centred_start [llength $west] $::plan::side_pitch [expr {$die_height / 2.0}]] $::plan::side_pitch

# ---------------------------------------------------------------- east: commit records

set east [ports_in_order $block {cmt_valid cmt_thread* cmt_kind* cmt_pc* cmt_target*}]
place_row $east $::plan::side_layer east \
  [centred_start [llength $east] $::plan::side_pitch [expr {$die_height / 2.0}]] $::plan::side_pitch

# ---------------------------------------------------------------- north: L1I prefetch port

set north [ports_in_order $block {l1i_req0_valid l1i_req0_ready l1i_req0_thread* l1i_req0_line* l1i_req0_source*
                                   l1i_req1_valid l1i_req1_ready l1i_req1_thread* l1i_req1_line* l1i_req1_source*}]
lassign $::plan::north_range north_west north_east
set north_pitch 0.24
place_row $north $::plan::end_layer north \
  [centred_start [llength $north] $north_pitch [expr {($north_west + $north_east) / 2.0}]] $north_pitch

# ---------------------------------------------------------------- south: AXI4-Lite, clocks, resets and scan

# Read channels west of the clocks, write channels east of them, then
# resets and scan. The clock pins keep 1.92 um to their neighbours.
set south_pitch 0.384
set clock_gap   1.92
set read_channels  [ports_in_order $block {s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_arprot*
                                            s_axi_rvalid s_axi_rready s_axi_rdata* s_axi_rresp*}]
set write_channels [ports_in_order $block {s_axi_awvalid s_axi_awready s_axi_awaddr* s_axi_awprot*
                                            s_axi_wvalid s_axi_wready s_axi_wdata* s_axi_wstrb*
                                            s_axi_bvalid s_axi_bready s_axi_bresp*}]
set test_and_reset [ports_in_order $block {rst_n axi_rst_n scan_en scan_mode scan_in* scan_out*}]

set start [expr {$::plan::clock_x - $clock_gap - ([llength $read_channels] - 1) * $south_pitch}]
place_row $read_channels $::plan::end_layer south $start $south_pitch
place_row {clk} $::plan::end_layer south $::plan::clock_x 0
set next [place_row {axi_clk} $::plan::end_layer south [expr {$::plan::clock_x + $clock_gap}] 0]
set next [place_row $write_channels $::plan::end_layer south [expr {$::plan::clock_x + 2.0 * $clock_gap}] $south_pitch]
place_row $test_and_reset $::plan::end_layer south [expr {$next - $south_pitch + $clock_gap}] $south_pitch

# ---------------------------------------------------------------- every port placed

set placed [concat $west $east $north $read_channels clk axi_clk $write_channels $test_and_reset]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 901 "Pin [$bterm getName] has no edge in the pin plan."
  }
}
puts "Pins: [llength $west] west, [llength $north] north, [llength $east] east, [expr {[llength $read_channels] + [llength $write_channels] + [llength $test_and_reset] + 2}] south"
