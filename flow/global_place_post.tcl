# ============================================================================
# global_place_post.tcl : fanout trees and scan chains after global placement
# ============================================================================

source [file join [file dirname [info script]] fanout_trees.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
