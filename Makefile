# ============================================================================
# Makefile : marjoram_ipf from RTL to placed layout
# ============================================================================

include tools/tools.mk

BUILD     ?= build/marjoram_ipf
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

SYNTH_SDC   = constraints/marjoram_ipf_flow.sdc
NETLIST     = $(BUILD)/synth/marjoram_ipf.v
FLOW_WORK   = $(abspath $(BUILD)/flow)
RESULTS     = $(FLOW_WORK)/results/asap7/marjoram_ipf/base
STAMPS      = $(BUILD)/stamps
FLOW_FILES  = flow/config.mk $(wildcard flow/*.tcl) $(SYNTH_SDC)

# Flops without a scan twin, on top of the platform's list, which the flow's
# Makefile sets unconditionally and so has to be given here.
DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*

FLOW        = $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(DONT_USE)"

SIGNOFF     = $(PINNED) signoff run signoff/marjoram_ipf.toml -j $(FLOW_THREADS)

.PHONY: synth floorplan place check scan-flush picture ci FORCE

synth:     $(NETLIST)
floorplan: $(BUILD)/floorplan.def
place:     $(BUILD)/place.def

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

$(STAMPS)/floorplan.sha: $(NETLIST) $(FLOW_FILES) FORCE
	$(call content_stamp,$(NETLIST) $(FLOW_FILES),$(DONT_USE))

$(STAMPS)/place.sha: $(BUILD)/floorplan.def $(FLOW_FILES) FORCE
	$(call content_stamp,$(RESULTS)/2_floorplan.odb $(FLOW_FILES),$(DONT_USE))

FORCE:

# ---------------------------------------------------------------- synthesis

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ \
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

# ---------------------------------------------------------------- checks and picture

check: $(BUILD)/place.def
	LAYOUT_DEF=$< $(PINNED) openroad -exit scripts/floorplan_check.tcl
	LAYOUT_DEF=$< $(PINNED) openroad -exit scripts/scan_check.tcl

# Every chain of the placed netlist flushed in the simulator, about 12 minutes
scan-flush: $(BUILD)/place.def
	$(PINNED) python3 scripts/scan_flush.py $(BUILD)/place.v $(BUILD)/scan_chains.txt --work $(BUILD)/scan_flush

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PINNED) openroad -exit scripts/layout_picture.tcl

# ---------------------------------------------------------------- continuous integration

# Sign-off's lock, design and bench, the flow through placement at full
# size, sign-off's early constraint checks on the placed DEF, and the
# floorplan and scan checks. The first failure stops the run.
ci:
	$(SIGNOFF) --only lock,design,bench --out build/signoff_ci
	$(MAKE) --no-print-directory place
	$(SIGNOFF) --early $(BUILD)/place.def --out build/signoff_ci_early
	$(MAKE) --no-print-directory check
