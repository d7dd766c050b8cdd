# ============================================================================
# layout_picture.tcl : PNG of a layout's placement or routing
# ============================================================================
# Run in openroad under QT_QPA_PLATFORM=offscreen, with LAYOUT_DEF and
# LAYOUT_PICTURE set, LAYOUT_PICTURE_WIDTH in pixels if not 1800 or
# LAYOUT_PICTURE_RESOLUTION in um per pixel, and LAYOUT_PICTURE_ROUTES=1 for
# a routed layout.

source [file join [file dirname [info script]] layout_load.tcl]

# A placed layout shows cells, macros, pins and the M7 supply pins, since
# the rails and lower straps would cover the cells at this scale. A routed
# one shows its signal wires on M2 to M5 instead, without the supply nets;
# the long runs on M6 and M7 would cover the rest.
set options {}
if {[info exists ::env(LAYOUT_PICTURE_ROUTES)] && $::env(LAYOUT_PICTURE_ROUTES)} {
  foreach layer {M1 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
  }
}
# A scale in um per pixel keeps two outlines comparable; a width fits one
if {[info exists ::env(LAYOUT_PICTURE_RESOLUTION)]} {
  lappend options -resolution $::env(LAYOUT_PICTURE_RESOLUTION)
} elseif {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  lappend options -width $::env(LAYOUT_PICTURE_WIDTH)
} else {
  lappend options -width 1800
}
save_image {*}$options $::env(LAYOUT_PICTURE)
