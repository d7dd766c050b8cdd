# ============================================================================
# keep_logic.tcl : repair keeps a frozen netlist's logic
# ============================================================================

# laypnr's repair may rebuild cones of logic and swap pins. On a frozen
# netlist it only sizes and buffers.
set_opt_config -keep_logic 1
