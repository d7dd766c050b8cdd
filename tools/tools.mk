# ============================================================================
# tools.mk : tool invocations for synthesis and layout
# ============================================================================
# Included by the project's Makefile. Every run is pinned to CPU_SET with at
# most FLOW_THREADS threads.

FLOW_THREADS ?= 8
CPU_SET      ?= 0-7
PINNED        = taskset -c $(CPU_SET)

# ---------------------------------------------------------------- synthesis

# gatesyn reads the sources, constraints and output path from the environment
SYNTH_RUN = $(PINNED) env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
              SYNTH_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl

# Summary line of the synthesis log: cells, registers, area and slack estimate
SYNTH_SUMMARY = grep -m1 "\[FLOW-040\]"

# ---------------------------------------------------------------- layout

# laypnr takes OpenROAD's command line and Tcl, and stands in for openroad
# in the flow's Makefile. PNR_AIM=1 has every step time as sign-off does.
PNR_EXE   = $(shell command -v laypnr)
PNR_RUN   = $(PINNED) $(PNR_EXE) -threads $(FLOW_THREADS) -exit
FLOW_RUN  = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) PNR_AIM=1

# Repair on revision B's frozen netlist sizes and buffers only
export FROZEN_NETLIST_TCL = $(abspath tools/keep_logic.tcl)

# The spare stage's cells and nets are placed and routed by following the edits
export ECO_SESSION_TCL = $(abspath tools/eco_session.tcl)

# ---------------------------------------------------------------- simulation

# poppy compiles and runs a bench in one call, in four states. The scan flush
# gives it the bench's top and a file list, the four-state runs a file list.
SIM_RUN       = $(PINNED) poppy sim
FOURSTATE_RUN = $(PINNED) poppy sim --top marjoram_ipf_tb --seed 1

# ---------------------------------------------------------------- equivalence

# Reference, netlist copy and job of eqcheck, with the work folder, the final
# netlist, the synthesis stages and the RTL as arguments
EQUIV_RUN = $(PINNED) tools/equiv.sh
