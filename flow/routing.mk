# ============================================================================
# routing.mk : routing and finishing settings of marjoram_ipf
# ============================================================================
# Included by config.mk. The project's Makefile redoes routing and the final
# stage when this file changes, and the final stage when its hook changes.

# ---------------------------------------------------------------- global routing

export PRE_GLOBAL_ROUTE_TCL  = $(HOOK_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route_post.tcl

# ---------------------------------------------------------------- detailed routing

# The kit has no antenna rules, so the router's antenna repair has nothing
# to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Clock buffers resized on the routed layout where clk's spread is over
# its aim, routed as an ECO
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)/detail_route_post.tcl

# ---------------------------------------------------------------- final stage

# Legality, supplies, routing and slack of the final database, printed as
# lines for the flow check
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/final_checks.tcl
