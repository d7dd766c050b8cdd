# ============================================================================
# Makefile : marjoram_ipf from RTL to GDS and sign-off
# ============================================================================

include tools/tools.mk

# ---------------------------------------------------------------- revisions

# Revision A is synthesized and stitched here. Revision B is laid out from
# A's frozen scan netlist, with A's height and chains, in a build of its own:
# 'make final REVISION=b'.
REVISION  ?= a
BUILD_A    = build/marjoram_ipf
BUILD_B    = build/marjoram_ipf_b
RTL_SOURCES = $(sort $(wildcard rtl/*.v))
SCAN_NETLIST = $(BUILD_A)/scan/marjoram_ipf.v
SCAN_CHAINS  = $(BUILD_A)/scan_chains.txt
SYNTH_STAGES = $(BUILD_A)/synth/stages

ifeq ($(REVISION),b)
NAME      = marjoram_ipf_b
BUILD    ?= $(BUILD_B)
NETLIST   = $(SCAN_NETLIST)
export PLAN_REVISION    = b
export PLAN_OUTLINE_DEF = $(abspath $(BUILD_A)/floorplan.def)
OUTLINE_FILES = $(PLAN_OUTLINE_DEF)
else
NAME      = marjoram_ipf
BUILD    ?= $(BUILD_A)
NETLIST   = $(BUILD_A)/synth/marjoram_ipf.v
export PLAN_REVISION = a
unexport PLAN_OUTLINE_DEF
OUTLINE_FILES =
endif

RTL_FILES  = $(RTL_SOURCES)
BENCH_LIST = tb/bench.f

SYNTH_SDC   = constraints/marjoram_ipf_flow.sdc
FLOW_WORK   = $(abspath $(BUILD)/flow)
RESULTS     = $(FLOW_WORK)/results/asap7/marjoram_ipf/base
REPORTS     = $(FLOW_WORK)/reports/asap7/marjoram_ipf/base
STAMPS      = $(BUILD)/stamps
FINAL_DEF   = $(RESULTS)/6_final.def
FINAL_V     = $(RESULTS)/6_final.v

# Files that each stage of the flow reads, on top of the stage before
FLOORPLAN_FILES = flow/config.mk flow/floorplan_settings.tcl flow/floorplan_pre.tcl flow/die_size.tcl \
                  flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl \
                  flow/pdn.tcl $(SYNTH_SDC) $(OUTLINE_FILES) tools/keep_logic.tcl
PLACE_FILES     = flow/config.mk flow/floorplan_settings.tcl flow/global_place_post.tcl \
                  flow/fanout_trees.tcl flow/scan_stitch.tcl $(SYNTH_SDC)
CTS_FILES       = flow/config.mk flow/clock_tree.mk flow/cts_pre.tcl flow/cts_post.tcl $(SYNTH_SDC) tools/keep_logic.tcl
ROUTE_FILES     = flow/config.mk flow/routing.mk flow/global_route_pre.tcl flow/global_route_post.tcl flow/detail_route_post.tcl tools/eco_session.tcl $(SYNTH_SDC) tools/keep_logic.tcl
SPARE_FILES     = flow/spares.tcl flow/spare_plan.tcl flow/bands.tcl flow/floorplan_settings.tcl tools/eco_session.tcl
FINAL_FILES     = flow/config.mk flow/routing.mk flow/final_checks.tcl $(SPARE_FILES) $(SYNTH_SDC)

# Flops without a scan twin, on top of the platform's list, which the flow's
# Makefile sets unconditionally and so has to be given here. SLVT serves the
# clock trees alone: the clock tree step, which names its buffers, is run
# without that bar, and its hook sets it again before repair.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*
DONT_USE_SLVT = *_ASAP7_75t_SL

FLOW        = $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(DONT_USE) $(DONT_USE_SLVT)"

SIGNOFF     = $(PINNED) signoff run signoff/$(NAME).toml -j $(FLOW_THREADS)

.PHONY: synth scan-netlist floorplan place cts route final spare-check spare-check-bad spare-cost check scan-flush \
        fourstate equiv clock-report vt-share band-density pin-compare pin-compare-spares views views-check \
        pin-table power-sources flow-check picture layout-picture spare-picture floorplan-final scan-final \
        own-checks signoff signoff-lane release-checksums release-checksums-check release-checksums-bad \
        ci ci-function ci-layout ci-flow FORCE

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
# The new stamp has a name of its own, so that two makes can judge one stage.
define content_stamp
	@mkdir -p $(dir $@); new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } > $$new; \
	 if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@) changed"; fi
endef

ifneq ($(REVISION),b)
$(STAMPS)/synth.sha: $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(FLOW_THREADS))

$(STAMPS)/scan.sha: $(NETLIST) $(BUILD)/place.def flow/scan_netlist.tcl flow/scan_swap.tcl flow/scan_stitch.tcl FORCE
	$(call content_stamp,$(NETLIST) $(SCAN_CHAINS) flow/scan_netlist.tcl flow/scan_swap.tcl flow/scan_stitch.tcl,)
endif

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

ifneq ($(REVISION),b)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	rm -rf $(BUILD)/synth/stages
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(BUILD)/synth/stages \
	  $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

# ---------------------------------------------------------------- scan netlist

# The synthesized netlist with scan flops and the chains that placement
# drew, before any layout buffering or resizing. Revision B starts from it.
scan-netlist: $(SCAN_NETLIST)

$(SCAN_NETLIST): $(STAMPS)/scan.sha
	@mkdir -p $(dir $@)
	SYNTH_NETLIST=$(NETLIST) SCAN_CHAIN_FILE=$(SCAN_CHAINS) SCAN_NETLIST=$@ \
	  $(PNR_RUN) flow/scan_netlist.tcl > $(dir $@)/scan_netlist.log 2>&1 || { tail -20 $(dir $@)/scan_netlist.log; exit 1; }
	cmp $@.chains $(SCAN_CHAINS)
else
$(NETLIST): FORCE
	$(MAKE) --no-print-directory REVISION=a BUILD=$(BUILD_A) scan-netlist
endif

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

# ---------------------------------------------------------------- spares and final

# flow/spares.tcl adds the spare clusters of flow/spare_plan.tcl to the
# routed and filled database, so that a late fix can be made in the metal
# layers alone: every cell is held, the clusters' places are found from the
# bands and the cells around them, their inputs are tied in the cluster,
# only their tie nets are routed, and the fill is put back. The layout before
# the spares is kept as unspared.def, the start of sign-off's frozen table.
# The flow's final report and GDS merge then run on the result, which
# sign-off reads in the flow's results.
$(BUILD)/final.def: $(STAMPS)/final.sha
	$(FLOW) do-6_1_fill do-6_1_fill.sdc
	STAGE_ODB=$(RESULTS)/6_1_fill.odb STAGE_DEF=$(BUILD)/unspared.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	mv $(RESULTS)/6_1_fill.odb $(RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_0_start.sdc
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares run > /dev/null
	test -f $(RESULTS)/6_1_fill.odb || { tail -30 $(FLOW_WORK)/logs/asap7/marjoram_ipf/base/6_0_spares.log; exit 1; }
	STAGE_ODB=$(RESULTS)/6_1_fill.odb STAGE_DEF=$(BUILD)/spared.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	$(FLOW) do-6_final.sdc do-6_report do-gds
	cp $(FINAL_DEF) $@

# Spare counts, ties, distances, clusters by band and band density
spare-check: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) $(PINNED) openroad -exit scripts/spare_check.tcl

# The same check on a copy without the east band's spares, which must fail
spare-check-bad: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) SPARE_DROP_BAND=east SPARE_DROP_DEF=$(BUILD)/spare_drop.def \
	  $(PINNED) openroad -exit scripts/spare_drop.tcl > $(BUILD)/spare_drop.log 2>&1 || { tail -5 $(BUILD)/spare_drop.log; exit 1; }
	! LAYOUT_DEF=$(BUILD)/spare_drop.def $(PINNED) openroad -exit scripts/spare_check.tcl > $(BUILD)/spare_check_bad.log 2>&1
	grep -q "^SPARE CHECK FAIL" $(BUILD)/spare_check_bad.log
	@echo "spare check on a copy without the east band's spares failed, as it should; its first misses:"
	@grep "^MISS" $(BUILD)/spare_check_bad.log | head -3 | sed 's/^MISS/  (expected) MISS/'

# Leakage of the spares at the typical corner, which sign-off's power
# figure uses, and their share of the stuck-at fault sites
PLATFORM_LEF   = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARE_COST_LIB = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_TT_nldm_211120 INVBUF_$(vt)VT_TT_nldm_220122 \
                   OA_$(vt)VT_TT_nldm_211120 SIMPLE_$(vt)VT_TT_nldm_211120,$(PLATFORM_LIB)/asap7sc7p5t_$(group).lib.gz) \
                   $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

spare-cost: $(BUILD)/final.def
	python3 scripts/spare_cost.py $(FINAL_V) --liberty $(SPARE_COST_LIB)

# Pins and die of the final layout against the layout before the spares
pin-compare-spares: $(BUILD)/final.def
	python3 scripts/pin_compare.py --same-outline $(BUILD)/unspared.def $(FINAL_DEF)

# ---------------------------------------------------------------- checks and picture

# Revision B's chains must equal revision A's, flop by flop
ifeq ($(REVISION),b)
SCAN_REFERENCE = SCAN_REFERENCE=$(SCAN_CHAINS)
endif

check: $(BUILD)/place.def
	LAYOUT_DEF=$< $(PINNED) openroad -exit scripts/floorplan_check.tcl
	LAYOUT_DEF=$< $(SCAN_REFERENCE) $(PINNED) openroad -exit scripts/scan_check.tcl

# Every chain of the final netlist flushed in the simulator
scan-flush: $(BUILD)/final.def
	SCAN_FLUSH_SIMULATOR="$(SIM_RUN)" $(PINNED) python3 scripts/scan_flush.py $(FINAL_V) \
	  $(RESULTS)/scan_chains.txt --work $(BUILD)/scan_flush

# Reset and register runs of the bench in four states: no output unknown
# after reset
fourstate: $(BENCH_LIST)
	@mkdir -p $(BUILD)/fourstate
	for test in reset axi; do \
	  $(FOURSTATE_RUN) -f $(BENCH_LIST) +test=$$test > $(BUILD)/fourstate/$$test.log 2>&1 || { tail -20 $(BUILD)/fourstate/$$test.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(BUILD)/fourstate/$$test.log || { tail -20 $(BUILD)/fourstate/$$test.log; exit 1; }; \
	  echo "four-state $$test of $(NAME): BENCH PASS"; \
	done

# Final netlist against the RTL with scan held off
equiv: $(BUILD)/final.def $(RTL_FILES)
	$(EQUIV_RUN) $(BUILD)/equiv $(FINAL_V) $(SYNTH_STAGES) $(RTL_FILES)

# Clock trees of the final layout at SS and FF, on its extracted wires
clock-report: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef $(PNR_RUN) scripts/clock_report.tcl

# Share of SLVT cells in the final netlist
vt-share: $(BUILD)/final.def
	python3 scripts/vt_share.py $(FINAL_V)

# Cell density of each floorplan band of the final layout
band-density: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) $(PINNED) openroad -exit scripts/band_density.tcl

# Pins of revision B against revision A: west, north and south unmoved, east
# in order at the same heights
pin-compare:
	$(MAKE) --no-print-directory REVISION=a final
	$(MAKE) --no-print-directory REVISION=b final
	python3 scripts/pin_compare.py $(BUILD_A)/final.def $(BUILD_B)/final.def

# Hand-off views named after the build: parasitics as sign-off extracts them,
# the abstract, a timing model and boundary constraints for each mode and
# corner, GDS and netlist
VIEWS     = $(BUILD)/views
VIEW_ENV  = VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_NAME=$(NAME) LAYOUT_DEF=$(FINAL_DEF) \
            LAYOUT_SPEF=$(abspath $(VIEWS))/$(NAME).spef

views: $(BUILD)/final.def
	@mkdir -p $(VIEWS)
	for view in parasitics abstract func_ss func_tt func_ff shift_ss shift_tt shift_ff; do \
	  VIEW=$$view $(VIEW_ENV) $(PNR_RUN) scripts/views.tcl > $(VIEWS)/$$view.log 2>&1 || { tail -5 $(VIEWS)/$$view.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(NAME).gds
	cp $(FINAL_V) $(VIEWS)/$(NAME).v
	@ls $(VIEWS)

# The views against the layout and each other, and each mode's model at
# each corner in a wrapper against the layout's own port slack
views-check: views
	VIEWS_CHECK_TIMER="$(PNR_RUN)" $(PINNED) python3 scripts/views_check.py $(VIEWS) $(FINAL_DEF) \
	  --name $(NAME) --work $(BUILD)/views_check

# Pin tables of the integration notes, from both routed layouts
pin-table:
	$(MAKE) --no-print-directory REVISION=a BUILD=$(BUILD_A) final
	$(MAKE) --no-print-directory REVISION=b BUILD=$(BUILD_B) final
	python3 scripts/pin_table.py $(BUILD_A)/final.def $(BUILD_B)/final.def -o doc/pins_generated.rst

# Sign-off's supply feed points against the final layout's M7 straps. After
# a new die, 'make power-sources POWER_SOURCES_WRITE=--write' rewrites them.
power-sources: $(BUILD)/final.def
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/$(NAME).power.toml $(POWER_SOURCES_WRITE)

# The flow's final reports against the rules of CI, the spare stage's
# router count among them
flow-check: $(BUILD)/final.def
	python3 scripts/flow_check.py $(FLOW_WORK)/logs/asap7/marjoram_ipf/base --stage-log 6_0_spares.log

picture: $(BUILD)/final.png

$(BUILD)/place.png: $(BUILD)/place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ $(PINNED) openroad -exit scripts/layout_picture.tcl

# Both outlines at one scale, 0.45 um a pixel
$(BUILD)/final.png: $(BUILD)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_RESOLUTION=0.45 LAYOUT_PICTURE_ROUTES=1 \
	  $(PINNED) openroad -exit scripts/layout_picture.tcl

# The README's picture: revision A above revision B, joined by ImageMagick
layout-picture:
	$(MAKE) --no-print-directory REVISION=a BUILD=$(BUILD_A) picture
	$(MAKE) --no-print-directory REVISION=b BUILD=$(BUILD_B) picture
	convert $(BUILD_A)/final.png $(BUILD_B)/final.png -background white -splice 0x12 -append \
	  -strip -colors 128 doc/layout.png

# The spare clusters on both whole outlines, in red
SPARE_RECORD = flow/reports/asap7/marjoram_ipf/base/spare_cells.txt
PICTURE_LEF  = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_LEF)/fakeram7_256x32.lef $(PLATFORM_LEF)/fakeram7_128x64.lef

spare-picture:
	$(MAKE) --no-print-directory REVISION=a final
	$(MAKE) --no-print-directory REVISION=b final
	python3 scripts/eco_picture.py --lef $(PICTURE_LEF) -o doc/spares.png --from-x 0 --scale 0.5 --grow 0.8 --spares-only \
	  --layout $(BUILD_A)/final.def $(BUILD_A)/unspared.def $(BUILD_A)/$(SPARE_RECORD) \
	  --layout $(BUILD_B)/final.def $(BUILD_B)/unspared.def $(BUILD_B)/$(SPARE_RECORD)

# The routed DEF with the spares, since the final one is written without the
# routing obstructions of the keep-out, which the check reads
floorplan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/spared.def $(PINNED) openroad -exit scripts/floorplan_check.tcl

scan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) $(SCAN_REFERENCE) $(PINNED) openroad -exit scripts/scan_check.tcl

# ---------------------------------------------------------------- sign-off

# The project's own checks of one revision's final layout. Every check
# runs, and any failure sets the exit.
OWN_CHECKS = flow-check power-sources equiv clock-report vt-share floorplan-final scan-final band-density scan-flush \
             views-check spare-check spare-check-bad spare-cost pin-compare-spares

own-checks: $(BUILD)/final.def
	status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "OWN CHECK FAIL: $(NAME) $$target"; status=1; }; \
	done; \
	exit $$status

# Both outlines from a clean build, each signed off on four jobs with its own
# checks, then the pin comparison, the four-state runs and the checksum
# record. Revision A is built first, since revision B starts from its scan
# netlist. Each outline then has a lane of its own cores, so at most two
# sign-offs run at once. The last line is MAKE SIGNOFF PASS, or MAKE SIGNOFF
# FAIL with the outlines and checks that failed.
# SIGNOFF_OPTIONS=--release holds both configurations to the release bars.
# After a change that moves the recorded figures, run each configuration
# alone with --record, since the two lanes would write runs/signoff.csv at
# the same time.
SIGNOFF_OPTIONS   ?=
SIGNOFF_SIDE_CPUS  = 8-14

signoff:
	rm -rf $(BUILD_A) $(BUILD_B)
	$(MAKE) --no-print-directory REVISION=a final
	@echo "Both outlines signed off side by side; their lanes write build/signoff_lane_a.log and build/signoff_lane_b.log"
	$(MAKE) --no-print-directory REVISION=a CPU_SET=$(SIGNOFF_SIDE_CPUS) signoff-lane > build/signoff_lane_a.log 2>&1 & lane=$$!; \
	failed=""; \
	$(MAKE) --no-print-directory REVISION=b signoff-lane > build/signoff_lane_b.log 2>&1 || failed="$$failed marjoram_ipf_b"; \
	wait $$lane || failed=" marjoram_ipf$$failed"; \
	grep -h "^SIGNOFF \|OWN CHECK FAIL" build/signoff_lane_a.log build/signoff_lane_b.log; \
	$(MAKE) --no-print-directory pin-compare || failed="$$failed pin-compare"; \
	$(MAKE) --no-print-directory fourstate || failed="$$failed fourstate"; \
	$(MAKE) --no-print-directory release-checksums-check || failed="$$failed release-checksums-check"; \
	$(MAKE) --no-print-directory release-checksums-bad || failed="$$failed release-checksums-bad"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS: both outlines' sign-off and own checks, the pin comparison, the four-state runs and the release checksums"

signoff-lane:
	status=0; \
	$(MAKE) --no-print-directory final || exit 1; \
	$(PINNED) signoff run signoff/$(NAME).toml -j 4 $(SIGNOFF_OPTIONS) --out build/signoff_$(NAME) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------- release checksums

# The final DEF, netlist and GDS of both outlines against the committed
# record of the current release, GDS without its date records. The record
# also keeps the rows of earlier releases. After a release, 'make
# release-checksums' rewrites the current release's rows from the builds.
RELEASE        = 2.1
CHECKSUMS      = runs/release_checksums.txt
CHECKSUMS_TEST = build/release_checksums_test
CHECKSUMS_CASE = tests/cases/checksums
CHECKSUMS_A    = marjoram_ipf/flow/results/asap7/marjoram_ipf/base
CHECKSUMS_B    = marjoram_ipf_b/flow/results/asap7/marjoram_ipf/base
CHECKSUMS_RUN  = python3 scripts/release_checksums.py --build-root $(CHECKSUMS_TEST)/root

release-checksums:
	python3 scripts/release_checksums.py --write $(CHECKSUMS) --release $(RELEASE)

release-checksums-check:
	python3 scripts/release_checksums.py --check $(CHECKSUMS) --release $(RELEASE)

# The comparison on a small case: dates ignored, a changed byte of each
# file, a missing netlist and a cut GDS caught. Each case's output goes to
# its own log; a case that fails as it should prints one line saying so, and
# any other outcome stops the target with the log printed.
CHECKSUMS_CHECK = $(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt

# $(1): case, $(2): the line that the case's log must hold
define checksums_case_fails
	@if $(CHECKSUMS_CHECK) > $(CHECKSUMS_TEST)/$(1).log 2>&1; then \
	  cat $(CHECKSUMS_TEST)/$(1).log; echo "RELEASE CHECKSUMS CASE FAIL: $(1) passed the comparison"; exit 1; fi
	@grep -q $(2) $(CHECKSUMS_TEST)/$(1).log || { cat $(CHECKSUMS_TEST)/$(1).log; \
	  echo "RELEASE CHECKSUMS CASE FAIL: $(1) without the line $(2)"; exit 1; }
	@echo "release checksums case $(1): the comparison failed, as it should"
endef

# $(1): case that the comparison must pass
define checksums_case_passes
	@$(CHECKSUMS_CHECK) --release 1.0 > $(CHECKSUMS_TEST)/$(1).log 2>&1 || { cat $(CHECKSUMS_TEST)/$(1).log; \
	  echo "RELEASE CHECKSUMS CASE FAIL: $(1) did not pass the comparison"; exit 1; }
	@echo "release checksums case $(1): the comparison passed, as it should"
endef

release-checksums-bad:
	@rm -rf $(CHECKSUMS_TEST); mkdir -p $(CHECKSUMS_TEST); cp -r $(CHECKSUMS_CASE) $(CHECKSUMS_TEST)/root
	@$(CHECKSUMS_RUN) --write $(CHECKSUMS_TEST)/record.txt --release 1.0 > $(CHECKSUMS_TEST)/write.log 2>&1 \
	  || { cat $(CHECKSUMS_TEST)/write.log; exit 1; }
	$(call checksums_case_passes,unchanged)
	@for byte in 11 79 187; do printf '\351' | dd of=$(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds bs=1 seek=$$byte conv=notrunc status=none; done
	@! cmp -s $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.gds $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds
	$(call checksums_case_passes,gds_dates)
	@printf '\341' | dd of=$(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds bs=1 seek=255 conv=notrunc status=none
	$(call checksums_case_fails,gds_geometry,"^DIFFER 1.0  A  gds")
	@cp $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.gds $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/
	@sed -i 's/( 150000 100000 )/( 150001 100000 )/' $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/6_final.def
	$(call checksums_case_fails,def_byte,"^DIFFER 1.0  B  def")
	@cp $(CHECKSUMS_CASE)/$(CHECKSUMS_B)/6_final.def $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/
	@sed -i 's/BUFx2/BUFx3/' $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.v
	$(call checksums_case_fails,netlist_byte,"^DIFFER 1.0  A  netlist")
	@cp $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.v $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/
	@rm $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/6_final.v
	$(call checksums_case_fails,missing_netlist,"^ERROR  1.0  B  netlist .* is missing")
	@cp $(CHECKSUMS_CASE)/$(CHECKSUMS_B)/6_final.v $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/
	@truncate -s 200 $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds
	$(call checksums_case_fails,cut_gds,"^ERROR  1.0  A  gds .* runs past the end")
	@cp $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.gds $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/
	$(call checksums_case_passes,restored)
	@echo "release checksums ignore GDS dates and fail on a changed byte, a missing file and a cut GDS"

# ---------------------------------------------------------------- continuous integration

# Two halves run side by side on their own cores. The function half runs
# sign-off's lock, design, bench, coverage and mutants. The layout half runs,
# for each outline, the flow at full size through detailed routing, the
# spare stage and its final reports, the supply feed points, the equivalence
# of the final netlist with the RTL, sign-off's early checks on the placed
# DEF, the floorplan, scan, band density and spare checks, and last the pin
# comparison. Within a half the first failure stops the run.
CI_FUNCTION_CPUS = 8-14
CI_FUNCTION_JOBS = 7

# The halves run as two shell jobs of a serial make: a parallel make would
# pass its job slots to the flow's Makefile, which then streams the GDS
# before the final DEF is written, and to sign-off's own compiles.
ci:
	$(MAKE) --no-print-directory ci-function & function=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; function_status=$$?; \
	test $$layout -eq 0 && test $$function_status -eq 0

ci-function:
	taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/marjoram_ipf.toml -j $(CI_FUNCTION_JOBS) \
	  --only lock,design,bench,coverage --out build/signoff_ci_marjoram_ipf
	taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/marjoram_ipf.toml -j $(CI_FUNCTION_JOBS) \
	  --only mutants --out build/signoff_ci_mutants_marjoram_ipf

ci-layout:
	$(MAKE) --no-print-directory REVISION=a ci-flow
	$(MAKE) --no-print-directory REVISION=b ci-flow
	$(MAKE) --no-print-directory pin-compare

ci-flow:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory equiv
	$(SIGNOFF) --early $(BUILD)/place.def --out build/signoff_ci_early_$(NAME)
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory band-density
	$(MAKE) --no-print-directory scan-final
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory spare-check-bad
