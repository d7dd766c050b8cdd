# ============================================================================
# layout_picture.tcl : PNG of a layout's placement
# ============================================================================
# Run in openroad under QT_QPA_PLATFORM=offscreen, with LAYOUT_DEF and
# LAYOUT_PICTURE set, and LAYOUT_PICTURE_WIDTH in pixels if not 1800.

source [file join [file dirname [info script]] layout_load.tcl]

# Cells, macros, pins and the M7 supply pins; the rails and lower straps
# would cover the cells at this scale
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
set width 1800
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(LAYOUT_PICTURE)
