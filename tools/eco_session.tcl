# ============================================================================
# eco_session.tcl : incremental placement and routing of an ECO
# ============================================================================

# laypnr follows the edits of a routed design: a first call opens the
# session, later ones place the cells and route the nets that changed, and
# -detailed also routes them in detail and extracts them.
proc eco_session_open {} {
  follow_edits
}

proc eco_session_follow {} {
  set result [follow_edits]
  puts "eco: follow_edits $result"
}

# Returns the violations that detailed routing left
proc eco_session_finish {} {
  set result [follow_edits -detailed]
  puts "eco: follow_edits -detailed $result"
  return [dict get $result violations]
}

# A try that can be taken back, wires and all
proc eco_session_try {} {
  begin_trial
}

proc eco_session_keep {} {
  end_trial -keep
}

proc eco_session_undo {} {
  end_trial -undo
}

# Routing layers of the given nets, as a range such as M2-M5
proc eco_session_layers {range nets} {
  set_net_routing -layers $range $nets
}

# Parasitics of the routed design, extracted with the platform's rules and
# read by the timer
proc eco_session_extract {rules} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $rules
}
