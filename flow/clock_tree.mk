# ============================================================================
# clock_tree.mk : clock tree settings of marjoram_ipf
# ============================================================================
# Included by config.mk. The project's Makefile redoes the clock tree and
# what follows when this file or the clock tree hooks change.

# ---------------------------------------------------------------- trees

# The skew limit keeps the tree builder from spending skew on timing. Strong
# buffers only keep the tree shallow: the first tree, from all buffers, had
# 9 to 13 levels and 357 ps of insertion delay at SS. With LVT buffers the
# ten stages to a gated register still took 312 ps, so the trees are built
# from SLVT buffers, a few hundred cells. The trunk rule and the delay of
# axi_clk are set in the hook after the tree.
export CLOCK_TREE_ROOT        = BUFx24_ASAP7_75t_SL
export CLOCK_TREE_BUFFERS     = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS               = -max_skew 12 -apply_ndr none -root_buf $(CLOCK_TREE_ROOT) \
                                -buf_list "$(CLOCK_TREE_BUFFERS)"
export PRE_CTS_TCL            = $(HOOK_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(HOOK_DIR)/cts_post.tcl

# Clock nets on M5 to M7, whose wires have a third of the resistance of M2
# to M4
export MIN_CLK_ROUTING_LAYER  = M5

# ---------------------------------------------------------------- repair after the tree

# Timing is repaired in the hook, once the port budgets have been read
# against the tree's mean arrival. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(PROJECT_DIR)/constraints/marjoram_ipf_flow.sdc

# Repair keeps a hold margin, since sign-off reads extracted wires. Detailed
# routing took up to 10 ps of hold from a scan input path that global
# routing's repair had left at the old margin of 5 ps (run R22).
export HOLD_SLACK_MARGIN      = 10
