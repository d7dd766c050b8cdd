# ============================================================================
# floorplan_settings.tcl : outline, bands, keep-out and pin ranges
# ============================================================================
# Lengths in um from the die origin at its south-west corner. The floorplan
# hooks and the floorplan check read these figures.

namespace eval ::plan {

  # ---------------------------------------------------------------- outline

  # Revision A is the full outline at 60% and 1.40:1. Revision B keeps A's
  # origin and height and moves the east edge west until the same cells
  # fill 66% of the core; PLAN_REVISION selects it, and PLAN_OUTLINE_DEF
  # names revision A's floorplan, whose height it takes.
  variable revision      [expr {[info exists ::env(PLAN_REVISION)] ? $::env(PLAN_REVISION) : "a"}]
  variable aspect        1.40
  variable core_margin   2.16
  variable site          asap7sc7p5t
  variable revision_a_utilization 0.60
  variable revision_b_utilization 0.66
  variable utilization   [expr {$revision eq "b" ? $revision_b_utilization : $revision_a_utilization}]

  # Taps, port buffers, the scan_en and reset trees, the clock trees and
  # timing repair add this share to the scan netlist's cell area, as
  # measured on routed layouts (1.14 to 1.16 in run R06). The die is sized
  # for the routed cells, not the netlist's.
  variable placed_growth 1.15

  # The chip floorplan holds the outlines of release 1.0, which later
  # netlists keep, so the die is sized from the netlist only as a check
  variable release_die   {265.842 190.350}
  variable release_die_b_width 242.190

  # North and south pins keep this margin to revision B's east edge
  variable revision_b_margin      5.0

  # Keep-out of the process and thermal monitor, fixed by the chip floorplan
  variable keepout       {114.048 112.050 129.048 127.050}
  variable keepout_layers {M1 M2 M3 M4}

  # ---------------------------------------------------------------- macro bands

  variable sig_master      fakeram7_256x32
  variable target_master   fakeram7_128x64

  # Halos: 2 um at the sides of a band, where the pins face the channels.
  # Top and bottom edges carry no signal pins, so a column ends 1 um from
  # the core edge, as far as stacked macros stand apart.
  variable macro_halo      2.0
  variable macro_end_halo  1.0

  # Stacked macros stand 1 um apart, rounded up to the M4 track pitch, so
  # that every macro origin and signal pin lies on an M4 track
  variable macro_track     0.048
  variable stack_gap       1.008

  # Signature band: 4 rows, one per length, of 3 facing pairs
  variable sig_band_west   24.0
  variable sig_rows        4
  variable sig_pairs       3
  variable sig_channel     10.0
  variable sig_pair_gap    2.0

  # Target band: 8 rows of one facing pair
  variable target_rows     8
  variable target_channel  12.0

  # Logic bands east of the signature band share the width in this ratio,
  # in both revisions. Revision B's strip comes out of both bands, whose
  # densities stay under 65% (run R10).
  variable centre_share    50.0
  variable east_share      57.0
  variable target_band     49.44

  # ---------------------------------------------------------------- pins

  variable side_layer      M4
  variable end_layer       M5
  variable side_pitch      0.576
  variable north_range     {206.0 230.0}
  variable south_range     {112.0 200.0}
  variable clock_x         135.0

  # ---------------------------------------------------------------- routing

  variable min_layer       M2
  variable max_layer       M7
}

# Width and height of the placement site in um
proc ::plan::site_size {} {
  set dbu [[ord::get_db] getDbuPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::plan::site]
    if {$site ne "NULL"} {
      return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
    }
  }
  error "No site $::plan::site in the libraries"
}
