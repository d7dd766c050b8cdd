# ============================================================================
# spare_plan.tcl : spare cells of release 1.2
# ============================================================================
# Read by the spare stage and the spare check. The specification's spare
# plan gives the reasons for each figure. Lengths in um.

namespace eval ::spares {

  # Every spare and tie carries this prefix
  variable prefix        spare_

  # One cluster: kind, cell and how many. The kinds before the flop are the
  # combinational ones that the distance target names.
  variable cluster {
    {inv    INVx1_ASAP7_75t_R   2}
    {nand2  NAND2x1_ASAP7_75t_R 2}
    {nor2   NOR2x1_ASAP7_75t_R  2}
    {ao21   AO21x1_ASAP7_75t_R  1}
    {oa21   OA21x2_ASAP7_75t_R  1}
    {ao22   AO22x1_ASAP7_75t_R  1}
    {xor2   XOR2x2_ASAP7_75t_R  1}
    {xnor2  XNOR2x2_ASAP7_75t_R 1}
    {buf    BUFx4_ASAP7_75t_R   1}
    {flop   SDFHx1_ASAP7_75t_R  1}
  }

  # Each cluster's inputs are tied low by its own tie cells, at most
  # tie_fanout inputs to one tie
  variable tie_master    TIELOx1_ASAP7_75t_R
  variable tie_fanout    16

  # Targets: every function cell within this Manhattan distance, between
  # cell centres, of a spare of each combinational kind and of a spare flop
  variable reach         30.0
  variable flop_reach    60.0

  # Spares as a share of the final netlist's cells of release 1.1, ties
  # excluded, in percent
  variable share_min     1.0
  variable share_max     2.0

  # The stage first covers the cells within east_edge of the core's east
  # edge from centres as near it, then every function cell from cluster
  # centres within cover_radius, which leaves room for a cluster's own
  # spread, then the registers of the dense units within dense_radius.
  # A cluster is laid on two rows, cluster_width wide.
  variable east_edge     6.0
  variable cover_radius  24.0
  variable dense_radius  16.0
  variable cluster_width 3.0

  # Revision B's target channel stands at 64.9% density and takes no
  # cluster. Its cells are covered from clusters in the bands beside it,
  # from centres within channel_radius, and lie within channel_reach.
  variable channel_radius 33.0
  variable channel_reach  40.0
  variable dense_units   {*u_call_stack.* u_table_ctrl.* u_issue.*}

  # Candidate centres lie on this grid
  variable grid          3.0

  # No band is filled past this density by spares; the limit is 65%
  variable band_cap      64.6
}

# Number of spares in one cluster, ties excluded
proc ::spares::cluster_size {} {
  set size 0
  foreach entry $::spares::cluster {
    incr size [lindex $entry 2]
  }
  return $size
}

# Kind of a spare cell by its master, or "" for a master of no kind
proc ::spares::kind_of {master} {
  foreach entry $::spares::cluster {
    if {[lindex $entry 1] eq $master} {
      return [lindex $entry 0]
    }
  }
  return ""
}
