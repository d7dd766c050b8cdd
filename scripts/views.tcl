# ============================================================================
# views.tcl : hand-off abstract, timing models and constraints
# ============================================================================
# LAYOUT_DEF and LAYOUT_SPEF name the final layout, VIEWS_DIR the output.
# VIEW is ss, tt or ff for that corner's timing model, or abstract for the
# LEF and the constraints. Each corner's model is written in a session of
# its own, since with several corners loaded the fast model took the slow
# clock-to-output.

set here [file dirname [info script]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ---------------------------------------------------------------- libraries

set corner [expr {$view eq "abstract" ? "ss" : $view}]
set suffix [string toupper $corner]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]]
    if {![llength $found]} {
      puts "VIEWS FAIL: no $group ${vt}VT Liberty at $suffix"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib

source [file join $here layout_load.tcl]

# ---------------------------------------------------------------- constraints

# The model is written without the SDC's driving cells: the timer would
# otherwise count the clock driver into every arc, and the chip's own
# drivers come on top of the model's arcs at the top level.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$view ne "abstract"} {
  rename set_driving_cell set_driving_cell_in_sdc
  proc set_driving_cell {args} {}
}
read_sdc [file join $here .. constraints marjoram_ipf.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# ---------------------------------------------------------------- views

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/marjoram_ipf.lef
  write_sdc -digits 3 $views_dir/marjoram_ipf.sdc
} else {
  write_timing_model -library_name marjoram_ipf_$corner $views_dir/marjoram_ipf_$corner.lib
}
foreach name [glob -nocomplain -tails -directory $views_dir *] {
  puts "views: $name"
}
exit 0
