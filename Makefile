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
NAME_1_0  = marjoram_ipf_b
BUILD_1_0 = $(BUILD_B)
NETLIST   = $(SCAN_NETLIST)
export PLAN_REVISION    = b
export PLAN_OUTLINE_DEF = $(abspath $(BUILD_A)/floorplan.def)
OUTLINE_FILES = $(PLAN_OUTLINE_DEF)
else
NAME_1_0  = marjoram_ipf
BUILD_1_0 = $(BUILD_A)
NETLIST   = $(BUILD_A)/synth/marjoram_ipf.v
export PLAN_REVISION = a
unexport PLAN_OUTLINE_DEF
OUTLINE_FILES =
endif

# ECO=1 names release 1.1 of the outline: its 1.0 layout with the ECO of
# flow/eco.tcl. Release 1.1's sources are rtl/, tb/ and model/ with the
# patches of eco/ applied, in a copy under build/.
ECO        ?= 0
ECO_SYNTH   = build/marjoram_ipf_eco/synth
METAL_SYNTH = build/marjoram_ipf_metal_synth
RELEASE_1_1 = build/release_1_1
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
RTL_1_1     = $(addprefix $(RELEASE_1_1)/,$(RTL_SOURCES))

# SPARES=1 names release 1.2: release 1.1's layout of the outline with the
# spare clusters of flow/spares.tcl, from release 1.1's sources
SPARES     ?= 0
RESULTS_1_0 = $(abspath $(BUILD_1_0))/flow/results/asap7/marjoram_ipf/base
RESULTS_1_1 = $(abspath $(BUILD_1_0))_eco/flow/results/asap7/marjoram_ipf/base

# METAL=1 names release 1.3: release 1.2's layout of the outline with the
# metal change of flow/metal.tcl on its spares, from release 1.3's sources
METAL      ?= 0
RESULTS_1_2 = $(abspath $(BUILD_1_0))_spares/flow/results/asap7/marjoram_ipf/base

ifneq ($(filter 11,$(ECO)$(SPARES) $(ECO)$(METAL) $(SPARES)$(METAL)),)
$(error ECO=1, SPARES=1 and METAL=1 name three releases)
endif

ifeq ($(METAL),1)
NAME          = $(NAME_1_0)_metal
BUILD        ?= $(BUILD_1_0)_metal
RTL_FILES     = $(RTL_1_3)
BENCH_LIST    = $(RELEASE_1_3)/bench.f
SYNTH_STAGES  = $(METAL_SYNTH)/stages
else ifeq ($(SPARES),1)
NAME          = $(NAME_1_0)_spares
BUILD        ?= $(BUILD_1_0)_spares
RTL_FILES     = $(RTL_1_1)
BENCH_LIST    = $(RELEASE_1_1)/bench.f
SYNTH_STAGES  = $(ECO_SYNTH)/stages
else ifeq ($(ECO),1)
NAME          = $(NAME_1_0)_eco
BUILD        ?= $(BUILD_1_0)_eco
RTL_FILES     = $(RTL_1_1)
BENCH_LIST    = $(RELEASE_1_1)/bench.f
SYNTH_STAGES  = $(ECO_SYNTH)/stages
else
NAME          = $(NAME_1_0)
BUILD        ?= $(BUILD_1_0)
RTL_FILES     = $(RTL_SOURCES)
BENCH_LIST    = tb/bench.f
endif

SYNTH_SDC   = constraints/marjoram_ipf_flow.sdc
FLOW_WORK   = $(abspath $(BUILD)/flow)
RESULTS     = $(FLOW_WORK)/results/asap7/marjoram_ipf/base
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
ROUTE_FILES     = flow/config.mk flow/routing.mk flow/global_route_pre.tcl $(SYNTH_SDC) tools/keep_logic.tcl
FINAL_FILES     = flow/config.mk flow/routing.mk flow/final_checks.tcl $(SYNTH_SDC)

# Flops without a scan twin, on top of the platform's list, which the flow's
# Makefile sets unconditionally and so has to be given here. SLVT serves the
# clock trees alone: the clock tree step, which names its buffers, is run
# without that bar, and its hook sets it again before repair.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*
DONT_USE_SLVT = *_ASAP7_75t_SL

FLOW        = $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(DONT_USE) $(DONT_USE_SLVT)"

SIGNOFF     = $(PINNED) signoff run signoff/$(NAME).toml -j $(FLOW_THREADS)

.PHONY: release-1.1 release-1.3 synth-1.3 metal metal-plan-bad metal-paths metal-record metal-record-one gds-layers-bad metal-picture issue-off-netlist issue-off-rtl equiv-1.1 gds-layers release-checksums release-checksums-check release-checksums-bad synth synth-1.1 eco spares spare-picture slack-compare spare-check spare-check-bad spare-cost eco-except equiv-1.0 alias-netlist clock-compare pin-compare-release scan-netlist floorplan place cts route final check scan-flush fourstate equiv clock-report vt-share \
        power-sources views flow-check picture eco-picture signoff signoff-lane ci-eco own-checks floorplan-final scan-final band-density \
        pin-compare views-check pin-table layout-picture ci ci-function ci-layout ci-flow ci-spares ci-metal FORCE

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

# ---------------------------------------------------------------- release 1.1 sources

# The copy is written beside the old one and replaces it only when its
# content differs, so that the stages after it see no change otherwise.
# Its bench.f names the copy's files.
release-1.1: $(RELEASE_1_1)/sources.sha

$(RELEASE_1_1)/sources.sha: $(RTL_SOURCES) $(ECO_PATCHES) $(wildcard tb/*.sv tb/*.f tb/models/*.v model/*.sv) FORCE
	@new=$(RELEASE_1_1).new.$$$$; rm -rf $$new; mkdir -p $$new; \
	 cp -r rtl tb model $$new/; \
	 for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $$new < $$patch || exit 1; done; \
	 sed 's|^|$(RELEASE_1_1)/|' tb/bench.f > $$new/bench.f; \
	 (cd $$new && find rtl tb model bench.f -type f | sort | xargs sha256sum) > $$new/sources.sha; \
	 if [ -d $(RELEASE_1_1) ] && cmp -s $$new/sources.sha $@; then rm -rf $$new; \
	 else rm -rf $(RELEASE_1_1); mv $$new $(RELEASE_1_1); echo "release 1.1 sources written"; fi

$(RTL_1_1) $(RELEASE_1_1)/bench.f: $(RELEASE_1_1)/sources.sha

# ---------------------------------------------------------------- release 1.3 sources

# Release 1.1's copy with the patches of eco/release_1_3/ on top, written
# and replaced as release 1.1's is
RELEASE_1_3     = build/release_1_3
PATCHES_1_3     = $(sort $(wildcard eco/release_1_3/*.patch))
RTL_1_3         = $(addprefix $(RELEASE_1_3)/,$(RTL_SOURCES))

release-1.3: $(RELEASE_1_3)/sources.sha

$(RELEASE_1_3)/sources.sha: $(RELEASE_1_1)/sources.sha $(PATCHES_1_3) FORCE
	@new=$(RELEASE_1_3).new.$$$$; rm -rf $$new; mkdir -p $$new; \
	 cp -r $(RELEASE_1_1)/rtl $(RELEASE_1_1)/tb $(RELEASE_1_1)/model $$new/; \
	 for patch in $(PATCHES_1_3); do patch -s -p1 --no-backup-if-mismatch -d $$new < $$patch || exit 1; done; \
	 sed 's|^|$(RELEASE_1_3)/|' tb/bench.f > $$new/bench.f; \
	 (cd $$new && find rtl tb model bench.f -type f | sort | xargs sha256sum) > $$new/sources.sha; \
	 if [ -d $(RELEASE_1_3) ] && cmp -s $$new/sources.sha $@; then rm -rf $$new; \
	 else rm -rf $(RELEASE_1_3); mv $$new $(RELEASE_1_3); echo "release 1.3 sources written"; fi

$(RTL_1_3) $(RELEASE_1_3)/bench.f: $(RELEASE_1_3)/sources.sha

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

# Final database, extraction and reports, DEF, netlist and GDS with the
# kit's layer map, which sign-off reads in the flow's results
ifeq ($(ECO)$(SPARES)$(METAL),000)
$(BUILD)/final.def: $(STAMPS)/final.sha
	$(FLOW) do-finish do-gds
	cp $(FINAL_DEF) $@
endif

# ---------------------------------------------------------------- release 1.1 ECO

# Release 1.1's RTL is synthesized as release 1.0's was. scripts/eco_patch.py
# compares that netlist with the outline's routed 1.0 netlist and writes the
# gates of the changed cones, and flow/eco.tcl puts them into the routed 1.0
# database: held cells stay, the patch is legalized beside its loads, dead
# gates are swept, touched nets are routed again, and repair is confined to
# the patch. Its repair may take SLVT cells, as the clock tree step does:
# without them the select of the stack's line by the link missed by 49 ps.
# The flow's final report and GDS merge then run on the result.
ECO_NETLIST = $(ECO_SYNTH)/marjoram_ipf.v
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LEF      = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_LEF)/fakeram7_256x32.lef $(PLATFORM_LEF)/fakeram7_128x64.lef
ECO_LIB      = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
                 OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120,$(PLATFORM_LIB)/asap7sc7p5t_$(group).lib.gz))

synth-1.1: $(ECO_NETLIST)

$(ECO_SYNTH)/synth.sha: $(RTL_1_1) tools/synth.tcl $(SYNTH_SDC) FORCE
	$(call content_stamp,$(RTL_1_1) tools/synth.tcl $(SYNTH_SDC),$(FLOW_THREADS))

$(ECO_NETLIST): $(ECO_SYNTH)/synth.sha
	rm -rf $(ECO_SYNTH)/stages
	SYNTH_SOURCES="$(RTL_1_1)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_SYNTH)/stages \
	  $(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_SYNTH)/synth.log

# The frozen table of sign-off lists the ECO's cells. After a new ECO,
# 'make eco-except ECO=1 ECO_EXCEPT_WRITE=--write' rewrites it.
ifneq ($(ECO)$(SPARES)$(METAL),000)
ECO_START = $(RESULTS_1_0)
ECO_OUTLINE = $(if $(filter b,$(REVISION)),revision B,revision A)

# The release that this one changes: 1.0 for the ECO, 1.1 for the spares
PREVIOUS_RESULTS = $(if $(filter 1,$(METAL)),$(RESULTS_1_2),$(if $(filter 1,$(SPARES)),$(RESULTS_1_1),$(RESULTS_1_0)))

# The clock trees and the pins of the release against the release it
# changes, on the same outline: no figure of the trees may move by more
# than 1 ps, and no pin or die edge at all
clock-compare: $(BUILD)/final.def
	-LAYOUT_DEF=$(PREVIOUS_RESULTS)/6_final.def LAYOUT_SPEF=$(PREVIOUS_RESULTS)/6_final.spef $(PNR_RUN) scripts/clock_report.tcl \
	  > $(BUILD)/clock_report_before.txt 2>&1
	-LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef $(PNR_RUN) scripts/clock_report.tcl \
	  > $(BUILD)/clock_report_after.txt 2>&1
	python3 scripts/clock_compare.py $(BUILD)/clock_report_before.txt $(BUILD)/clock_report_after.txt

# The alias run of the testbench on the release's final netlist and on
# release 1.0's: it must pass on the first and fail on the second, which
# shows the fix in the layout
alias-netlist: $(BUILD)/final.def $(RELEASE_1_1)/sources.sha
	NETLIST_RUN_SIMULATOR="$(NETLIST_SIM_RUN)" python3 scripts/netlist_run.py $(FINAL_V) +test=alias \
	  --sources $(RELEASE_1_1) --work $(BUILD)/alias_1_1
	NETLIST_RUN_SIMULATOR="$(NETLIST_SIM_RUN)" python3 scripts/netlist_run.py $(RESULTS_1_0)/6_final.v +test=alias \
	  --sources $(RELEASE_1_1) --expect fail --work $(BUILD)/alias_1_0

pin-compare-release: $(BUILD)/final.def
	python3 scripts/pin_compare.py --same-outline $(PREVIOUS_RESULTS)/6_final.def $(FINAL_DEF)
endif

ifeq ($(ECO),1)

eco-except: $(BUILD)/final.def
	python3 scripts/eco_except.py $(FLOW_WORK)/reports/asap7/marjoram_ipf/base/eco_cells.txt \
	  signoff/$(NAME).frozen.toml --start $(BUILD_1_0)/flow/results/asap7/marjoram_ipf/base/6_final.def \
	  --outline "$(ECO_OUTLINE)" $(if $(filter b,$(REVISION)),--revision b) $(ECO_EXCEPT_WRITE)

ECO_PATCH = $(BUILD)/eco_patch.tcl

eco: $(BUILD)/final.def

$(BUILD_1_0)/final.def: FORCE
	$(MAKE) --no-print-directory REVISION=$(REVISION) ECO=0 final

$(STAMPS)/patch.sha: $(BUILD_1_0)/final.def $(ECO_NETLIST) scripts/eco_patch.py FORCE
	$(call content_stamp,$(ECO_START)/6_final.v $(ECO_NETLIST) scripts/eco_patch.py,)

$(ECO_PATCH): $(STAMPS)/patch.sha
	$(PINNED) python3 scripts/eco_patch.py $(ECO_START)/6_final.v $(ECO_NETLIST) --lef $(ECO_LEF) \
	  --liberty $(ECO_LIB) -o $@

$(STAMPS)/eco.sha: $(ECO_PATCH) flow/eco.tcl $(ROUTE_FILES) $(FINAL_FILES) FORCE
	$(call content_stamp,$(ECO_START)/6_final.odb $(ECO_PATCH) flow/eco.tcl $(ROUTE_FILES) $(FINAL_FILES),$(DONT_USE))

$(BUILD)/final.def: $(STAMPS)/eco.sha
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(ECO_START)/6_final.odb $(RESULTS)/6_0_start.odb
	for file in 6_0_start 6_1_fill 6_final; do cp $(ECO_START)/6_final.sdc $(RESULTS)/$$file.sdc; done
	cp $(ECO_START)/scan_chains.txt $(RESULTS)/scan_chains.txt
	ECO_PATCH=$(abspath $(ECO_PATCH)) $(FLOW) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco run > /dev/null
	test -f $(RESULTS)/6_1_fill.odb || { tail -30 $(FLOW_WORK)/logs/asap7/marjoram_ipf/base/6_0_eco.log; exit 1; }
	STAGE_ODB=$(RESULTS)/6_1_fill.odb STAGE_DEF=$(BUILD)/route.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	$(FLOW) do-6_report do-gds
	cp $(FINAL_DEF) $@
endif

# ---------------------------------------------------------------- release 1.2 spares

# flow/spares.tcl adds the spare clusters of flow/spare_plan.tcl to release
# 1.1's routed database: every cell of release 1.1 is held, the clusters'
# places are found from the bands and the cells around them, their inputs
# are tied in the cluster, and only their tie nets are routed. The flow's
# final report and GDS merge then run on the result.
ifeq ($(SPARES),1)
SPARE_FILES = flow/spares.tcl flow/spare_plan.tcl flow/bands.tcl flow/floorplan_settings.tcl tools/eco_session.tcl

spares: $(BUILD)/final.def

$(BUILD_1_0)_eco/final.def: FORCE
	$(MAKE) --no-print-directory REVISION=$(REVISION) ECO=1 SPARES=0 final

$(STAMPS)/spares.sha: $(BUILD_1_0)_eco/final.def $(SPARE_FILES) $(FINAL_FILES) FORCE
	$(call content_stamp,$(RESULTS_1_1)/6_final.odb $(SPARE_FILES) $(FINAL_FILES),$(DONT_USE))

$(BUILD)/final.def: $(STAMPS)/spares.sha
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(RESULTS_1_1)/6_final.odb $(RESULTS)/6_0_start.odb
	for file in 6_0_start 6_1_fill 6_final; do cp $(RESULTS_1_1)/6_final.sdc $(RESULTS)/$$file.sdc; done
	cp $(RESULTS_1_1)/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(FLOW) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares run > /dev/null
	test -f $(RESULTS)/6_1_fill.odb || { tail -30 $(FLOW_WORK)/logs/asap7/marjoram_ipf/base/6_0_spares.log; exit 1; }
	STAGE_ODB=$(RESULTS)/6_1_fill.odb STAGE_DEF=$(BUILD)/route.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	$(FLOW) do-6_report do-gds
	cp $(FINAL_DEF) $@

# Spare counts, ties, distances, clusters by band and band density
spare-check: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) $(PINNED) openroad -exit scripts/spare_check.tcl

# Leakage of the spares at the typical corner, which sign-off's power
# figure uses, and their share of the stuck-at fault sites
SPARE_COST_LIB = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_TT_nldm_211120 INVBUF_$(vt)VT_TT_nldm_220122 \
                   OA_$(vt)VT_TT_nldm_211120 SIMPLE_$(vt)VT_TT_nldm_211120,$(PLATFORM_LIB)/asap7sc7p5t_$(group).lib.gz) \
                   $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

spare-cost: $(BUILD)/final.def
	python3 scripts/spare_cost.py $(FINAL_V) --liberty $(SPARE_COST_LIB)


# The same check on a copy without the east band's spares, which must fail
spare-check-bad: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) SPARE_DROP_BAND=east SPARE_DROP_DEF=$(BUILD)/spare_drop.def \
	  $(PINNED) openroad -exit scripts/spare_drop.tcl > $(BUILD)/spare_drop.log 2>&1 || { tail -5 $(BUILD)/spare_drop.log; exit 1; }
	! LAYOUT_DEF=$(BUILD)/spare_drop.def $(PINNED) openroad -exit scripts/spare_check.tcl > $(BUILD)/spare_check_bad.log 2>&1
	grep -q "^SPARE CHECK FAIL" $(BUILD)/spare_check_bad.log
	@grep "^MISS" $(BUILD)/spare_check_bad.log | head -5
	@echo "spare check fails without the east band's spares"
endif

# ---------------------------------------------------------------- release 1.3 metal change

# Release 1.3's RTL is synthesized as release 1.1's was. scripts/metal_plan.py
# finds the rectification points of CTRL.ISSUE_OFF in the outline's routed
# 1.2 netlist by function, and checks the planned spare gates against that
# netlist on random values. flow/metal.tcl then connects the nearest free
# spare of each kind, routes only the changed nets on the lowest layer range
# that routes them with no violation, and stops on any cell added, moved,
# resized or removed. The flow's final report and GDS merge then run on the
# result.
METAL_NETLIST      = $(METAL_SYNTH)/marjoram_ipf.v
METAL_LAYER_RANGES = M2-M3 M2-M4 M2-M5 M2-M6 M2-M7

synth-1.3: $(METAL_NETLIST)

$(METAL_SYNTH)/synth.sha: $(RTL_1_3) tools/synth.tcl $(SYNTH_SDC) FORCE
	$(call content_stamp,$(RTL_1_3) tools/synth.tcl $(SYNTH_SDC),$(FLOW_THREADS))

$(METAL_NETLIST): $(METAL_SYNTH)/synth.sha
	rm -rf $(METAL_SYNTH)/stages
	SYNTH_SOURCES="$(RTL_1_3)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(METAL_SYNTH)/stages \
	  $(SYNTH_RUN) > $(METAL_SYNTH)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(METAL_SYNTH)/synth.log

ifeq ($(METAL),1)
METAL_FILES = flow/metal.tcl flow/spare_plan.tcl tools/eco_session.tcl
METAL_PLAN  = $(BUILD)/metal_plan.tcl

metal: $(BUILD)/final.def

$(BUILD_1_0)_spares/final.def: FORCE
	$(MAKE) --no-print-directory REVISION=$(REVISION) ECO=0 SPARES=1 METAL=0 final

$(STAMPS)/metal_plan.sha: $(BUILD_1_0)_spares/final.def $(METAL_NETLIST) scripts/metal_plan.py scripts/eco_patch.py FORCE
	$(call content_stamp,$(RESULTS_1_2)/6_final.v $(METAL_NETLIST) scripts/metal_plan.py scripts/eco_patch.py,)

$(METAL_PLAN): $(STAMPS)/metal_plan.sha
	$(PINNED) python3 scripts/metal_plan.py $(RESULTS_1_2)/6_final.v --new $(METAL_NETLIST) --lef $(ECO_LEF) \
	  --liberty $(ECO_LIB) -o $@

# The plan's check on a plan that leaves the second found term ungated, which
# must fail
metal-plan-bad: $(BUILD_1_0)_spares/final.def $(METAL_NETLIST)
	! $(PINNED) python3 scripts/metal_plan.py $(RESULTS_1_2)/6_final.v --new $(METAL_NETLIST) --lef $(ECO_LEF) \
	  --liberty $(ECO_LIB) --leave-loads second_offered -o $(BUILD)/metal_plan_bad.tcl > $(BUILD)/metal_plan_bad.log 2>&1
	grep -q "endpoints differ from" $(BUILD)/metal_plan_bad.log
	@grep -m3 "DIFFER" $(BUILD)/metal_plan_bad.log
	@echo "the plan's check fails with the second found term ungated"

$(STAMPS)/metal.sha: $(METAL_PLAN) $(METAL_FILES) $(FINAL_FILES) FORCE
	$(call content_stamp,$(RESULTS_1_2)/6_final.odb $(METAL_PLAN) $(METAL_FILES) $(FINAL_FILES),$(METAL_LAYER_RANGES))

$(BUILD)/final.def: $(STAMPS)/metal.sha
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(RESULTS_1_2)/6_final.odb $(RESULTS)/6_0_start.odb
	for file in 6_0_start 6_1_fill 6_final; do cp $(RESULTS_1_2)/6_final.sdc $(RESULTS)/$$file.sdc; done
	cp $(RESULTS_1_2)/scan_chains.txt $(RESULTS)/scan_chains.txt
	METAL_PLAN=$(abspath $(METAL_PLAN)) METAL_LAYER_RANGES="$(METAL_LAYER_RANGES)" $(FLOW) DONT_USE_CELLS="$(DONT_USE)" \
	  RUN_SCRIPT=$(abspath flow/metal.tcl) RUN_LOG_NAME_STEM=6_0_metal run > /dev/null
	test -f $(RESULTS)/6_1_fill.odb || { tail -30 $(FLOW_WORK)/logs/asap7/marjoram_ipf/base/6_0_metal.log; exit 1; }
	STAGE_ODB=$(RESULTS)/6_1_fill.odb STAGE_DEF=$(BUILD)/route.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	$(FLOW) do-6_report do-gds
	cp $(FINAL_DEF) $@

METAL_RECORD = $(FLOW_WORK)/reports/asap7/marjoram_ipf/base/metal_change.txt

# The spare check with the change record: only the used spares may leave
# their ties, and the free spares' counts and reach are printed
spare-check: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) SPARE_USED=$(METAL_RECORD) $(PINNED) openroad -exit scripts/spare_check.tcl

# The same check on a copy that joins one more spare to a function net,
# which must fail
spare-check-bad: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) SPARE_USED=$(METAL_RECORD) SPARE_JOIN_DEF=$(BUILD)/spare_join.def \
	  $(PINNED) openroad -exit scripts/spare_join.tcl > $(BUILD)/spare_join.log 2>&1 || { tail -5 $(BUILD)/spare_join.log; exit 1; }
	! LAYOUT_DEF=$(BUILD)/spare_join.def SPARE_USED=$(METAL_RECORD) $(PINNED) openroad -exit scripts/spare_check.tcl \
	  > $(BUILD)/spare_check_bad.log 2>&1
	grep -q "^SPARE CHECK FAIL" $(BUILD)/spare_check_bad.log
	@grep "^MISS" $(BUILD)/spare_check_bad.log | head -5
	@echo "spare check fails with one more spare on a function net"

# The directed run of the new bit on the release's final netlist and on
# release 1.2's: it must pass on the first and fail on the second
issue-off-netlist: $(BUILD)/final.def $(RELEASE_1_3)/sources.sha
	NETLIST_RUN_SIMULATOR="$(NETLIST_SIM_RUN)" python3 scripts/netlist_run.py $(FINAL_V) +test=issue_off \
	  --sources $(RELEASE_1_3) --work $(BUILD)/issue_off_1_3
	NETLIST_RUN_SIMULATOR="$(NETLIST_SIM_RUN)" python3 scripts/netlist_run.py $(RESULTS_1_2)/6_final.v +test=issue_off \
	  --sources $(RELEASE_1_3) --expect fail --work $(BUILD)/issue_off_1_2

# Release 1.3's netlist, register by register, differs from release 1.1's
# RTL only in the register unit and the issue unit
equiv-1.1: $(BUILD)/final.def $(RTL_FILES)
	DIFFERS_WHERE='^u_(regs|issue)\.' \
	  $(EQUIV_DIFFERS_RUN) $(BUILD)/equiv_1_1 $(FINAL_V) $(ECO_SYNTH)/stages $(RTL_1_1)

# Masks of release 1.3 against release 1.2: no base layer, cell or
# instance may change, and the changed routing layers are listed
gds-layers: $(BUILD)/final.def
	$(PINNED) $(PYTHON_EXE) scripts/gds_layers.py $(RESULTS_1_2)/6_final.gds $(RESULTS)/6_final.gds --base-only

# The outline's change record with the masks that change, as committed in
# doc/ by 'make metal-record'
metal-record-one: $(BUILD)/final.def
	{ echo "# Written by 'make metal-record' from the metal stage's record and scripts/gds_layers.py. Do not edit."; \
	  cat $(METAL_RECORD); \
	  $(PINNED) $(PYTHON_EXE) scripts/gds_layers.py $(RESULTS_1_2)/6_final.gds $(RESULTS)/6_final.gds \
	    | grep "^masks changed\|^BASE"; } > doc/metal_change_$(REVISION).txt
	grep -q "^BASE UNCHANGED" doc/metal_change_$(REVISION).txt

# Slack of the change's own paths at SS and at FF, each corner in a run of
# its own
metal-paths: $(BUILD)/final.def
	for corner in ss ff; do \
	  METAL_CORNER=$$corner METAL_RECORD=$(METAL_RECORD) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(RESULTS)/6_final.spef \
	    $(PNR_RUN) scripts/metal_paths.tcl || exit 1; \
	done

# The same comparison with one cell of release 1.2 moved by 10 nm, which
# must report a base change and nothing worse
gds-layers-bad: $(BUILD)/final.def
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); next(i for i in layout.top_cell().each_inst() if not i.cell.name.startswith("VIA_")).transform(db.Trans(10, 0)); layout.write(sys.argv[2])' \
	  $(RESULTS_1_2)/6_final.gds $(BUILD)/gds_moved.gds
	status=0; $(PINNED) $(PYTHON_EXE) scripts/gds_layers.py $(RESULTS_1_2)/6_final.gds $(BUILD)/gds_moved.gds --base-only || status=$$?; \
	  test $$status -eq 1
	@echo "the mask comparison reports a cell moved by 10 nm as a base change"
endif

# The directed run of the new bit on release 1.3's RTL passes, and on
# release 1.1's RTL with release 1.3's bench it fails
ISSUE_OFF_1_1 = build/issue_off_1_1

issue-off-rtl: $(RELEASE_1_3)/sources.sha
	@mkdir -p $(ISSUE_OFF_1_1)
	$(FOURSTATE_RUN) -f $(RELEASE_1_3)/bench.f +test=issue_off > $(ISSUE_OFF_1_1)/release_1_3.log 2>&1 || true
	grep -q "^BENCH PASS" $(ISSUE_OFF_1_1)/release_1_3.log || { tail -20 $(ISSUE_OFF_1_1)/release_1_3.log; exit 1; }
	sed -e 's|^$(RELEASE_1_3)/rtl/|$(RELEASE_1_1)/rtl/|' $(RELEASE_1_3)/bench.f > $(ISSUE_OFF_1_1)/bench.f
	$(FOURSTATE_RUN) -f $(ISSUE_OFF_1_1)/bench.f +test=issue_off > $(ISSUE_OFF_1_1)/release_1_1.log 2>&1 || true
	grep -q "^BENCH FAIL" $(ISSUE_OFF_1_1)/release_1_1.log || { tail -20 $(ISSUE_OFF_1_1)/release_1_1.log; exit 1; }
	@grep -m3 "ERROR" $(ISSUE_OFF_1_1)/release_1_1.log
	@echo "issue_off passes on release 1.3's RTL and fails on release 1.1's"

# Sign-off's slack in every mode at every corner, and its power and drop, of
# release 1.2 against release 1.1 (SPARES=1) or of release 1.3 against
# release 1.2 (METAL=1), from the reports of make signoff
SIGNOFF_REPORTS ?= build
PREVIOUS_NAME    = $(NAME_1_0)$(if $(filter 1,$(METAL)),_spares,_eco)

slack-compare:
	python3 scripts/slack_compare.py $(SIGNOFF_REPORTS)/signoff_$(PREVIOUS_NAME)/report.json \
	  $(SIGNOFF_REPORTS)/signoff_$(NAME)/report.json

# ---------------------------------------------------------------- checks and picture

# Revision B's chains must equal revision A's, flop by flop
ifneq ($(REVISION)$(ECO)$(SPARES)$(METAL),a000)
SCAN_REFERENCE = SCAN_REFERENCE=$(SCAN_CHAINS)
endif
ifeq ($(METAL),1)
SCAN_SPARES = SCAN_SPARES_USED=$(METAL_RECORD)
endif

check: $(BUILD)/place.def
	LAYOUT_DEF=$< $(PINNED) openroad -exit scripts/floorplan_check.tcl
	LAYOUT_DEF=$< $(SCAN_REFERENCE) $(PINNED) openroad -exit scripts/scan_check.tcl

# Every chain of the final netlist flushed in the simulator
scan-flush: $(BUILD)/final.def
	SCAN_FLUSH_SIMULATOR="$(SIM_RUN)" $(PINNED) python3 scripts/scan_flush.py $(FINAL_V) \
	  $(RESULTS)/scan_chains.txt --work $(BUILD)/scan_flush

# Reset and register runs of the release's bench in four states: no output
# unknown after reset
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

# Release 1.1's netlist, register by register, equals release 1.1's RTL and
# differs from release 1.0's, only in the call-target stacks, which shows
# that the patch is in the layout
equiv-1.0: $(BUILD)/final.def $(RTL_FILES)
	$(EQUIV_PAIRED_RUN) $(BUILD)/equiv_paired $(FINAL_V) $(SYNTH_STAGES) $(RTL_FILES)
	DIFFERS_WHERE='^g_commit\[[0-9]+\]\.g_active\.u_call_stack\.' \
	  $(EQUIV_DIFFERS_RUN) $(BUILD)/equiv_1_0 $(FINAL_V) $(BUILD_A)/synth/stages $(RTL_SOURCES)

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
# in order at the same heights.
# ECO=1 compares the two outlines of release 1.1, SPARES=1 those of 1.2.
PIN_SUFFIX = $(if $(filter 1,$(ECO)),_eco)$(if $(filter 1,$(SPARES)),_spares)$(if $(filter 1,$(METAL)),_metal)

pin-compare:
	$(MAKE) --no-print-directory REVISION=a ECO=$(ECO) SPARES=$(SPARES) final
	$(MAKE) --no-print-directory REVISION=b ECO=$(ECO) SPARES=$(SPARES) final
	python3 scripts/pin_compare.py $(BUILD_A)$(PIN_SUFFIX)/final.def $(BUILD_B)$(PIN_SUFFIX)/final.def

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
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/$(NAME_1_0).power.toml $(POWER_SOURCES_WRITE)

# The flow's final reports against the rules of CI
ifneq ($(ECO)$(SPARES)$(METAL),000)
FLOW_CHECK_START = --eco-start $(abspath $(BUILD_1_0))/flow/logs/asap7/marjoram_ipf/base \
                   --stage-log $(if $(filter 1,$(METAL)),6_0_metal.log,$(if $(filter 1,$(SPARES)),6_0_spares.log,6_0_eco.log))
endif

flow-check: $(BUILD)/final.def
	python3 scripts/flow_check.py $(FLOW_WORK)/logs/asap7/marjoram_ipf/base $(FLOW_CHECK_START)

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

# The cells of release 1.1's ECO on both outlines, east of x = 150 um: the
# patch in red, its repair buffers in orange, the swept gates in blue
ECO_RESULTS = flow/results/asap7/marjoram_ipf/base
ECO_RECORD  = flow/reports/asap7/marjoram_ipf/base/eco_cells.txt

eco-picture:
	$(MAKE) --no-print-directory REVISION=a ECO=1 final
	$(MAKE) --no-print-directory REVISION=b ECO=1 final
	python3 scripts/eco_picture.py --lef $(ECO_LEF) -o doc/eco_patch.png \
	  --layout $(BUILD_A)_eco/$(ECO_RESULTS)/6_final.def $(BUILD_A)/$(ECO_RESULTS)/6_final.def $(BUILD_A)_eco/$(ECO_RECORD) \
	  --layout $(BUILD_B)_eco/$(ECO_RESULTS)/6_final.def $(BUILD_B)/$(ECO_RESULTS)/6_final.def $(BUILD_B)_eco/$(ECO_RECORD)

# The spare clusters of release 1.2 on both whole outlines, in red
SPARE_RECORD = flow/reports/asap7/marjoram_ipf/base/spare_cells.txt

spare-picture:
	$(MAKE) --no-print-directory REVISION=a SPARES=1 final
	$(MAKE) --no-print-directory REVISION=b SPARES=1 final
	python3 scripts/eco_picture.py --lef $(ECO_LEF) -o doc/spares.png --from-x 0 --scale 0.5 --grow 0.8 --spares-only \
	  --layout $(BUILD_A)_spares/$(ECO_RESULTS)/6_final.def $(BUILD_A)_eco/$(ECO_RESULTS)/6_final.def $(BUILD_A)_spares/$(SPARE_RECORD) \
	  --layout $(BUILD_B)_spares/$(ECO_RESULTS)/6_final.def $(BUILD_B)_eco/$(ECO_RESULTS)/6_final.def $(BUILD_B)_spares/$(SPARE_RECORD)

metal-record:
	for revision in a b; do $(MAKE) --no-print-directory REVISION=$$revision METAL=1 metal-record-one || exit 1; done

# The used spares of release 1.3 in red and the change's wires in blue, on
# both whole outlines
METAL_RECORD_PATH = flow/reports/asap7/marjoram_ipf/base/metal_change.txt

metal-picture:
	$(MAKE) --no-print-directory REVISION=a METAL=1 final
	$(MAKE) --no-print-directory REVISION=b METAL=1 final
	python3 scripts/metal_picture.py --lef $(ECO_LEF) -o doc/metal_change.png \
	  --layout $(BUILD_A)_metal/$(ECO_RESULTS)/6_final.def $(BUILD_A)_metal/$(METAL_RECORD_PATH) \
	  --layout $(BUILD_B)_metal/$(ECO_RESULTS)/6_final.def $(BUILD_B)_metal/$(METAL_RECORD_PATH)

# The routed DEF, since the final one is written without the routing
# obstructions of the keep-out, which the check reads
floorplan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/route.def $(PINNED) openroad -exit scripts/floorplan_check.tcl

scan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) $(SCAN_REFERENCE) $(SCAN_SPARES) $(PINNED) openroad -exit scripts/scan_check.tcl

# ---------------------------------------------------------------- sign-off

# The project's own checks of one revision's final layout. Every check
# runs, and any failure sets the exit.
OWN_CHECKS = flow-check power-sources equiv clock-report vt-share floorplan-final scan-final band-density scan-flush \
             views-check $(if $(filter 1,$(ECO)),eco-except clock-compare pin-compare-release alias-netlist equiv-1.0) \
             $(if $(filter 1,$(SPARES)),spare-check spare-check-bad spare-cost clock-compare pin-compare-release alias-netlist equiv-1.0) \
             $(if $(filter 1,$(METAL)),metal-plan-bad spare-check spare-check-bad clock-compare pin-compare-release issue-off-netlist equiv-1.1 gds-layers gds-layers-bad metal-paths)

own-checks: $(BUILD)/final.def
	status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "OWN CHECK FAIL: $(NAME) $$target"; status=1; }; \
	done; \
	exit $$status

# The four releases of both outlines from a clean build, each of the eight
# configurations signed off on four jobs, the own checks of every build, the
# pin comparisons, the four-state runs of releases 1.0, 1.1 and 1.3 (1.2 has
# 1.1's sources), the directed run of the new bit on release 1.1's and 1.3's
# RTL, and the checksum record of the released bytes. Revision A is built
# first, since revision B starts from its scan netlist. Each outline then has
# a lane of its own cores: the sign-offs of releases 1.0 to 1.3, the own
# checks of all four, and the comparisons of 1.2's slack, power and drop with
# 1.1's and of 1.3's with 1.2's.
# At most two sign-offs run at once, each on four jobs.
# SIGNOFF_OPTIONS=--release holds every configuration to the release bars.
# After a change that moves the recorded figures, run each configuration
# alone with --record, since the two lanes would write runs/signoff.csv at
# the same time.
SIGNOFF_OPTIONS   ?=
SIGNOFF_SIDE_CPUS  = 8-14

signoff:
	rm -rf $(BUILD_A) $(BUILD_B) $(BUILD_A)_eco $(BUILD_B)_eco $(BUILD_A)_spares $(BUILD_B)_spares \
	  $(BUILD_A)_metal $(BUILD_B)_metal $(ECO_SYNTH) $(METAL_SYNTH) $(RELEASE_1_1) $(RELEASE_1_3)
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory release-1.3
	$(MAKE) --no-print-directory REVISION=a ECO=1 final
	$(MAKE) --no-print-directory synth-1.3
	$(MAKE) --no-print-directory REVISION=a CPU_SET=$(SIGNOFF_SIDE_CPUS) signoff-lane > build/signoff_lane_a.log 2>&1 & lane=$$!; \
	status=0; \
	$(MAKE) --no-print-directory REVISION=b signoff-lane || status=1; \
	wait $$lane || status=1; \
	grep -h "^SIGNOFF \|OWN CHECK FAIL" build/signoff_lane_a.log; \
	$(MAKE) --no-print-directory pin-compare || status=1; \
	$(MAKE) --no-print-directory ECO=1 pin-compare || status=1; \
	$(MAKE) --no-print-directory SPARES=1 pin-compare || status=1; \
	$(MAKE) --no-print-directory METAL=1 pin-compare || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory ECO=1 fourstate || status=1; \
	$(MAKE) --no-print-directory METAL=1 fourstate || status=1; \
	$(MAKE) --no-print-directory issue-off-rtl || status=1; \
	$(MAKE) --no-print-directory release-checksums-check || status=1; \
	$(MAKE) --no-print-directory release-checksums-bad || status=1; \
	exit $$status

signoff-lane:
	status=0; \
	$(MAKE) --no-print-directory SPARES=1 final || exit 1; \
	$(MAKE) --no-print-directory METAL=1 final || exit 1; \
	for name in $(NAME_1_0) $(NAME_1_0)_eco $(NAME_1_0)_spares $(NAME_1_0)_metal; do \
	  $(PINNED) signoff run signoff/$$name.toml -j 4 $(SIGNOFF_OPTIONS) --out build/signoff_$$name || status=1; \
	done; \
	$(MAKE) --no-print-directory ECO=0 own-checks || status=1; \
	$(MAKE) --no-print-directory ECO=1 own-checks || status=1; \
	$(MAKE) --no-print-directory SPARES=1 own-checks || status=1; \
	$(MAKE) --no-print-directory METAL=1 own-checks || status=1; \
	$(MAKE) --no-print-directory SPARES=1 slack-compare || status=1; \
	$(MAKE) --no-print-directory METAL=1 slack-compare || status=1; \
	exit $$status

# ---------------------------------------------------------------- release checksums

# The final DEF, netlist and GDS of every release and outline against the
# committed record, GDS without its date records. After a release,
# 'make release-checksums' rewrites the record from the builds.
CHECKSUMS      = runs/release_checksums.txt
CHECKSUMS_TEST = build/release_checksums_test
CHECKSUMS_CASE = tests/cases/checksums
CHECKSUMS_A    = marjoram_ipf/flow/results/asap7/marjoram_ipf/base
CHECKSUMS_B    = marjoram_ipf_b/flow/results/asap7/marjoram_ipf/base
CHECKSUMS_RUN  = python3 scripts/release_checksums.py --build-root $(CHECKSUMS_TEST)/root

release-checksums:
	python3 scripts/release_checksums.py --write $(CHECKSUMS)

release-checksums-check:
	python3 scripts/release_checksums.py --check $(CHECKSUMS)

# The comparison on a small case: dates ignored, a changed byte of each
# file, a missing netlist and a cut GDS caught
release-checksums-bad:
	rm -rf $(CHECKSUMS_TEST); mkdir -p $(CHECKSUMS_TEST); cp -r $(CHECKSUMS_CASE) $(CHECKSUMS_TEST)/root
	$(CHECKSUMS_RUN) --write $(CHECKSUMS_TEST)/record.txt --release 1.0
	$(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt
	for byte in 11 79 187; do printf '\351' | dd of=$(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds bs=1 seek=$$byte conv=notrunc status=none; done
	! cmp -s $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.gds $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds
	$(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt --release 1.0
	printf '\341' | dd of=$(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds bs=1 seek=255 conv=notrunc status=none
	! $(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt > $(CHECKSUMS_TEST)/geometry.log
	grep "^DIFFER 1.0  A  gds" $(CHECKSUMS_TEST)/geometry.log
	cp $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.gds $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/
	sed -i 's/( 150000 100000 )/( 150001 100000 )/' $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/6_final.def
	! $(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt > $(CHECKSUMS_TEST)/def.log
	grep "^DIFFER 1.0  B  def" $(CHECKSUMS_TEST)/def.log
	cp $(CHECKSUMS_CASE)/$(CHECKSUMS_B)/6_final.def $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/
	sed -i 's/BUFx2/BUFx3/' $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.v
	! $(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt > $(CHECKSUMS_TEST)/netlist.log
	grep "^DIFFER 1.0  A  netlist" $(CHECKSUMS_TEST)/netlist.log
	cp $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.v $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/
	rm $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/6_final.v
	! $(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt > $(CHECKSUMS_TEST)/missing.log
	grep "^ERROR  1.0  B  netlist .* is missing" $(CHECKSUMS_TEST)/missing.log
	cp $(CHECKSUMS_CASE)/$(CHECKSUMS_B)/6_final.v $(CHECKSUMS_TEST)/root/$(CHECKSUMS_B)/
	truncate -s 200 $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/6_final.gds
	! $(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt > $(CHECKSUMS_TEST)/truncated.log
	grep "^ERROR  1.0  A  gds .* runs past the end" $(CHECKSUMS_TEST)/truncated.log
	cp $(CHECKSUMS_CASE)/$(CHECKSUMS_A)/6_final.gds $(CHECKSUMS_TEST)/root/$(CHECKSUMS_A)/
	$(CHECKSUMS_RUN) --check $(CHECKSUMS_TEST)/record.txt
	@echo "release checksums ignore GDS dates and fail on a changed byte, a missing file and a cut GDS"

# ---------------------------------------------------------------- continuous integration

# Release 1.1's and 1.3's sources are copied first, then two halves run side
# by side on their own cores. The function half runs sign-off's lock, design,
# bench, coverage and mutants on releases 1.0, 1.1 and 1.3. The layout half
# runs, for each outline, the flow at full size through detailed routing and
# its final reports, the supply feed points, the equivalence of the final
# netlist with the RTL, sign-off's early checks on the placed DEF, the
# floorplan, scan and band density checks, then the ECO and its checks, the
# spare stage and its checks, the metal change and its checks, and last the
# pin comparisons of the four releases. Release 1.2 has release 1.1's
# sources, so the function half covers it. Within a half the first failure
# stops the run.
CI_FUNCTION_CPUS = 8-14
CI_FUNCTION_JOBS = 7

# The halves run as two shell jobs of a serial make: a parallel make would
# pass its job slots to the flow's Makefile, which then streams the GDS
# before the final DEF is written, and to sign-off's own compiles.
ci:
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory release-1.3
	$(MAKE) --no-print-directory ci-function & function=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; function_status=$$?; \
	test $$layout -eq 0 && test $$function_status -eq 0

ci-function:
	for name in marjoram_ipf marjoram_ipf_eco marjoram_ipf_metal; do \
	  taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$$name.toml -j $(CI_FUNCTION_JOBS) \
	    --only lock,design,bench,coverage --out build/signoff_ci_$$name || exit 1; \
	  taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$$name.toml -j $(CI_FUNCTION_JOBS) \
	    --only mutants --out build/signoff_ci_mutants_$$name || exit 1; \
	done

ci-layout:
	$(MAKE) --no-print-directory REVISION=a ci-flow
	$(MAKE) --no-print-directory REVISION=a ECO=1 ci-eco
	$(MAKE) --no-print-directory REVISION=a SPARES=1 ci-spares
	$(MAKE) --no-print-directory REVISION=a METAL=1 ci-metal
	$(MAKE) --no-print-directory REVISION=b ci-flow
	$(MAKE) --no-print-directory REVISION=b ECO=1 ci-eco
	$(MAKE) --no-print-directory REVISION=b SPARES=1 ci-spares
	$(MAKE) --no-print-directory REVISION=b METAL=1 ci-metal
	$(MAKE) --no-print-directory pin-compare
	$(MAKE) --no-print-directory ECO=1 pin-compare
	$(MAKE) --no-print-directory SPARES=1 pin-compare
	$(MAKE) --no-print-directory METAL=1 pin-compare

# Release 1.1 of the outline: the ECO, its final reports, the equivalence
# of the patched netlist with the RTL, its difference from release 1.0's
# RTL, the frozen table, the clock trees and pins against release 1.0, scan
# chains and band density
ci-eco:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-1.0
	$(MAKE) --no-print-directory eco-except
	$(MAKE) --no-print-directory clock-compare
	$(MAKE) --no-print-directory pin-compare-release
	$(MAKE) --no-print-directory scan-final
	$(MAKE) --no-print-directory band-density

# Release 1.2 of the outline: the spare stage, its final reports, the spare
# check and its failing copy, the equivalence of the netlist with release
# 1.1's RTL, the clock trees and pins against release 1.1, scan chains and
# band density
ci-spares:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory spare-check-bad
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory clock-compare
	$(MAKE) --no-print-directory pin-compare-release
	$(MAKE) --no-print-directory scan-final
	$(MAKE) --no-print-directory band-density

# Release 1.3 of the outline: the metal stage, its final reports, the spare
# check with the used spares and its failing copy, the equivalence of the
# netlist with release 1.3's RTL, the masks against release 1.2, the clock
# trees and pins against release 1.2 and the scan chains
ci-metal:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory spare-check-bad
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory gds-layers
	$(MAKE) --no-print-directory clock-compare
	$(MAKE) --no-print-directory pin-compare-release
	$(MAKE) --no-print-directory scan-final

ci-flow:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory equiv
	$(SIGNOFF) --early $(BUILD)/place.def --out build/signoff_ci_early_$(NAME)
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory band-density
