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
