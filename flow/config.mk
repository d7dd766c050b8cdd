# ============================================================================
# config.mk : flow settings of marjoram_ipf on asap7
# ============================================================================
# Read by the flow's Makefile. SYNTH_NETLIST_FILES and WORK_HOME come from
# the project's Makefile.

HOOK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(HOOK_DIR)/..)

export DESIGN_NAME     = marjoram_ipf
export DESIGN_NICKNAME = marjoram_ipf
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/marjoram_ipf_flow.sdc

# ---------------------------------------------------------------- libraries and corners

# LVT and RVT, set up at the slow corner and held at both. The macros have
# one typical view, given to both corners. SLVT is loaded for the clock
# trees' buffers and gates alone; the project's Makefile bars it from repair.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
MACRO_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ---------------------------------------------------------------- floorplan

export PRE_FLOORPLAN_TCL   = $(HOOK_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL       = $(HOOK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HOOK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export TAPCELL_TCL         = $(HOOK_DIR)/tapcell.tcl
export PDN_TCL             = $(HOOK_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ---------------------------------------------------------------- placement

export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/global_place_post.tcl

# Rows hold about 55% cells once macros, halos and keep-out are taken out;
# the density sits a fifth of the way from that to full.
export PLACE_DENSITY_LB_ADDON = 0.20

# ---------------------------------------------------------------- routing

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------- later stages

# Kept apart, so that the project's Makefile redoes only the stages that a
# change of settings reaches
include $(HOOK_DIR)/clock_tree.mk
include $(HOOK_DIR)/routing.mk
