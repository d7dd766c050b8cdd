# ============================================================================
# Makefile : marjoram_ipf from RTL to GDS and sign-off
# ============================================================================

include tools/tools.mk

BUILD     ?= build/marjoram_ipf
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

SYNTH_SDC   = constraints/marjoram_ipf_flow.sdc
NETLIST     = $(BUILD)/synth/marjoram_ipf.v
FLOW_WORK   = $(abspath $(BUILD)/flow)
RESULTS     = $(FLOW_WORK)/results/asap7/marjoram_ipf/base
STAMPS      = $(BUILD)/stamps
FINAL_DEF   = $(RESULTS)/6_final.def
FINAL_V     = $(RESULTS)/6_final.v

# Files that each stage of the flow reads, on top of the stage before
FLOORPLAN_FILES = flow/config.mk flow/floorplan_settings.tcl flow/floorplan_pre.tcl flow/die_size.tcl \
                  flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl \
                  flow/pdn.tcl $(SYNTH_SDC)
PLACE_FILES     = flow/config.mk flow/floorplan_settings.tcl flow/global_place_post.tcl \
                  flow/fanout_trees.tcl flow/scan_stitch.tcl $(SYNTH_SDC)
CTS_FILES       = flow/config.mk flow/clock_tree.mk flow/cts_pre.tcl flow/cts_post.tcl $(SYNTH_SDC)
ROUTE_FILES     = flow/config.mk flow/routing.mk flow/global_route_pre.tcl $(SYNTH_SDC)
FINAL_FILES     = flow/config.mk flow/routing.mk flow/final_checks.tcl $(SYNTH_SDC)

# Flops without a scan twin, on top of the platform's list, which the flow's
# Makefile sets unconditionally and so has to be given here. SLVT serves the
# clock trees alone: the clock tree step, which names its buffers, is run
# without that bar, and its hook sets it again before repair.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*
DONT_USE_SLVT = *_ASAP7_75t_SL

FLOW        = $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(DONT_USE) $(DONT_USE_SLVT)"

SIGNOFF     = $(PINNED) signoff run signoff/marjoram_ipf.toml -j $(FLOW_THREADS)

.PHONY: synth floorplan place cts route final check scan-flush fourstate equiv clock-report vt-share power-sources views \
        flow-check picture signoff floorplan-final scan-final ci FORCE

synth:     $(NETLIST)
floorplan: $(BUILD)/floorplan.def
place:     $(BUILD)/place.def
cts:       $(BUILD)/cts.def
route:     $(BUILD)/route.def
final:     $(BUILD)/final.def

# ---------------------------------------------------------------- content stamps

# A stage is redone only when the content of its inputs changes. It depends
# on a stamp that holds the hashes of its inputs and is rewritten only when
# they differ, so a rebuilt input of the same content stops the chain.
# $(1): input files, $(2): settings that are not files
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sha: $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(FLOW_THREADS))

$(STAMPS)/floorplan.sha: $(NETLIST) $(FLOORPLAN_FILES) FORCE
	$(call content_stamp,$(NETLIST) $(FLOORPLAN_FILES),$(DONT_USE) $(DONT_USE_SLVT))

$(STAMPS)/place.sha: $(BUILD)/floorplan.def $(PLACE_FILES) FORCE
	$(call content_stamp,$(RESULTS)/2_floorplan.odb $(PLACE_FILES),$(DONT_USE) $(DONT_USE_SLVT))

$(STAMPS)/cts.sha: $(BUILD)/place.def $(CTS_FILES) FORCE
	$(call content_stamp,$(RESULTS)/3_place.odb $(CTS_FILES),$(DONT_USE) $(DONT_USE_SLVT))

$(STAMPS)/route.sha: $(BUILD)/cts.def $(ROUTE_FILES) FORCE
	$(call content_stamp,$(RESULTS)/4_cts.odb $(ROUTE_FILES),$(DONT_USE) $(DONT_USE_SLVT))

$(STAMPS)/final.sha: $(BUILD)/route.def $(FINAL_FILES) FORCE
	$(call content_stamp,$(RESULTS)/5_route.odb $(FINAL_FILES),$(DONT_USE) $(DONT_USE_SLVT))

FORCE:

# ---------------------------------------------------------------- synthesis

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	rm -rf $(BUILD)/synth/stages
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(BUILD)/synth/stages \
	  $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

# ---------------------------------------------------------------- floorplan

# Netlist into the flow's database, die, pins, keep-out, scan flops, macros,
# taps and supply grid
$(BUILD)/floorplan.def: $(STAMPS)/floorplan.sha
	$(FLOW) do-yosys do-1_synth do-floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

# ---------------------------------------------------------------- placement

# Global placement, fanout trees and scan chains, repair, detailed placement
$(BUILD)/place.def: $(STAMPS)/place.sha
	$(FLOW) do-place
	cp $(RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$@ STAGE_VERILOG=$(BUILD)/place.v \
	  $(PNR_RUN) flow/write_def.tcl > /dev/null

# ---------------------------------------------------------------- clock trees

# Trees for clk and axi_clk, timing repair against the built trees,
# legalization and the trunk rule
$(BUILD)/cts.def: $(STAMPS)/cts.sha
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

# ---------------------------------------------------------------- routing

# Global routing with repair, detailed routing and filler cells
$(BUILD)/route.def: $(STAMPS)/route.sha
	$(FLOW) do-route
	STAGE_ODB=$(RESULTS)/5_route.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl > /dev/null

# Final database, extraction and reports, DEF, netlist and GDS with the
# kit's layer map, which sign-off reads in the flow's results
$(BUILD)/final.def: $(STAMPS)/final.sha
	$(FLOW) do-finish do-gds
	cp $(FINAL_DEF) $@

# ---------------------------------------------------------------- checks and picture

check: $(BUILD)/place.def
	LAYOUT_DEF=$< $(PINNED) openroad -exit scripts/floorplan_check.tcl
	LAYOUT_DEF=$< $(PINNED) openroad -exit scripts/scan_check.tcl

# Every chain of the final netlist flushed in the simulator
scan-flush: $(BUILD)/final.def
	SCAN_FLUSH_SIMULATOR="$(SIM_RUN)" $(PINNED) python3 scripts/scan_flush.py $(FINAL_V) \
	  $(BUILD)/scan_chains.txt --work $(BUILD)/scan_flush

# Reset and register runs of the bench in four states: no output unknown
# after reset
fourstate:
	@mkdir -p $(BUILD)/fourstate
	for test in reset axi; do \
	  $(FOURSTATE_RUN) +test=$$test > $(BUILD)/fourstate/$$test.log 2>&1 || { tail -20 $(BUILD)/fourstate/$$test.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(BUILD)/fourstate/$$test.log || { tail -20 $(BUILD)/fourstate/$$test.log; exit 1; }; \
	  echo "four-state $$test: BENCH PASS"; \
	done

# Final netlist against the RTL with scan held off
equiv: $(BUILD)/final.def
	$(EQUIV_RUN) $(BUILD)/equiv $(FINAL_V) $(BUILD)/synth/stages $(RTL_FILES)

# Clock trees of the final layout at SS and FF, on its extracted wires
clock-report: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef $(PNR_RUN) scripts/clock_report.tcl

# Share of SLVT cells in the final netlist
vt-share: $(BUILD)/final.def
	python3 scripts/vt_share.py $(FINAL_V)

# Hand-off views: GDS, abstract LEF, a timing model for each corner, netlist,
# SPEF and the functional constraints
views: $(BUILD)/final.def
	@mkdir -p $(BUILD)/views
	for view in abstract ss tt ff; do \
	  VIEW=$$view VIEWS_DIR=$(abspath $(BUILD)/views) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef \
	    $(PNR_RUN) scripts/views.tcl > $(BUILD)/views/$$view.log 2>&1 || { tail -5 $(BUILD)/views/$$view.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(BUILD)/views/marjoram_ipf.gds
	cp $(FINAL_V) $(BUILD)/views/marjoram_ipf.v
	cp $(RESULTS)/6_final.spef $(BUILD)/views/marjoram_ipf.spef
	@ls $(BUILD)/views

# Sign-off's supply feed points against the final layout's M7 straps. After
# a new die, 'make power-sources POWER_SOURCES_WRITE=--write' rewrites them.
power-sources: $(BUILD)/final.def
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/marjoram_ipf.toml $(POWER_SOURCES_WRITE)

# The flow's final reports against the rules of CI
flow-check: $(BUILD)/final.def
	python3 scripts/flow_check.py $(FLOW_WORK)/logs/asap7/marjoram_ipf/base

picture: $(BUILD)/final.png

$(BUILD)/place.png: $(BUILD)/place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PINNED) openroad -exit scripts/layout_picture.tcl

$(BUILD)/final.png: $(BUILD)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=800 LAYOUT_PICTURE_ROUTES=1 \
	  $(PINNED) openroad -exit scripts/layout_picture.tcl

# ---------------------------------------------------------------- sign-off

# Everything from a clean checkout to GDS, the sign-off command alone on four
# threads, then the project's own checks. Every check runs, and any
# failure sets the exit.
signoff:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory final
	status=0; \
	taskset -c $(CPU_SET) signoff run signoff/marjoram_ipf.toml -j 4 --out build/signoff_full || status=1; \
	for target in flow-check power-sources equiv clock-report vt-share floorplan-final scan-final scan-flush fourstate; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The routed DEF, since the final one is written without the routing
# obstructions of the keep-out, which the check reads
floorplan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/route.def $(PINNED) openroad -exit scripts/floorplan_check.tcl

scan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) $(PINNED) openroad -exit scripts/scan_check.tcl

# ---------------------------------------------------------------- continuous integration

# Sign-off's lock, design, bench, coverage and mutants, the flow at full
# size through detailed routing and its final reports, the supply feed
# points, the equivalence of the final netlist with the RTL, sign-off's early
# checks on the placed DEF, and the floorplan and scan checks. The first
# failure stops the run.
ci:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff_ci
	$(SIGNOFF) --only mutants --out build/signoff_ci_mutants
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory equiv
	$(SIGNOFF) --early $(BUILD)/place.def --out build/signoff_ci_early
	$(MAKE) --no-print-directory check
