# ============================================================================
# floorplan_settings.tcl : outline, bands, keep-out and pin ranges
# ============================================================================
# Lengths in um from the die origin at its south-west corner. The floorplan
# hooks and the floorplan check read these figures.

namespace eval ::plan {

  # ---------------------------------------------------------------- outline

  variable utilization   0.60
  variable aspect        1.4
  variable core_margin   2.16
  variable site          asap7sc7p5t

  # Keep-out of the process and thermal monitor, fixed by the chip floorplan
  variable keepout       {114.048 112.050 129.048 127.050}
  variable keepout_layers {M1 M2 M3 M4}

  # ---------------------------------------------------------------- macro bands

  variable sig_master      fakeram7_256x32
  variable target_master   fakeram7_128x64
  variable macro_halo      2.0

  # Signature band: 4 rows, one per length, of 3 facing pairs
  variable sig_band_west   24.0
  variable sig_rows        4
  variable sig_pairs       3
  variable sig_channel     10.0
  variable sig_pair_gap    2.0
  variable sig_row_gap     1.0

  # Target band: 8 rows of one facing pair
  variable target_rows     8
  variable target_channel  12.0
  variable target_row_gap  1.0

  # Logic bands east of the signature band share the width in this ratio
  variable centre_share    50.0
  variable east_share      57.0
  variable target_band     49.44

  # ---------------------------------------------------------------- pins

  variable side_layer      M4
  variable end_layer       M5
  variable side_pitch      0.576
  variable north_range     {212.0 238.0}
  variable south_range     {112.0 200.0}
  variable clock_x         135.0
  variable revision_b_x    240.0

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
