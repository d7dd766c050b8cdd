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
RELEASE_1_1 = build/release_1_1
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
RTL_1_1     = $(addprefix $(RELEASE_1_1)/,$(RTL_SOURCES))

# SPARES=1 names release 1.2: release 1.1's layout of the outline with the
# spare clusters of flow/spares.tcl, from release 1.1's sources
SPARES     ?= 0
RESULTS_1_0 = $(abspath $(BUILD_1_0))/flow/results/asap7/marjoram_ipf/base
RESULTS_1_1 = $(abspath $(BUILD_1_0))_eco/flow/results/asap7/marjoram_ipf/base

ifeq ($(ECO)$(SPARES),11)
$(error ECO=1 and SPARES=1 name two releases)
endif

ifeq ($(SPARES),1)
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

.PHONY: release-1.1 synth synth-1.1 eco spares spare-picture slack-compare spare-check spare-check-bad spare-cost eco-except equiv-1.0 alias-netlist clock-compare pin-compare-release scan-netlist floorplan place cts route final check scan-flush fourstate equiv clock-report vt-share \
        power-sources views flow-check picture eco-picture signoff signoff-lane ci-eco own-checks floorplan-final scan-final band-density \
        pin-compare views-check pin-table layout-picture ci ci-function ci-layout ci-flow ci-spares FORCE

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
ifeq ($(ECO)$(SPARES),00)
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
ifneq ($(ECO)$(SPARES),00)
ECO_START = $(RESULTS_1_0)
ECO_OUTLINE = $(if $(filter b,$(REVISION)),revision B,revision A)

# The release that this one changes: 1.0 for the ECO, 1.1 for the spares
PREVIOUS_RESULTS = $(if $(filter 1,$(SPARES)),$(RESULTS_1_1),$(RESULTS_1_0))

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

# Sign-off's slack in every mode at every corner, and its power and drop,
# of release 1.2 against release 1.1, from the reports of make signoff
SIGNOFF_REPORTS ?= build

slack-compare:
	python3 scripts/slack_compare.py $(SIGNOFF_REPORTS)/signoff_$(NAME_1_0)_eco/report.json \
	  $(SIGNOFF_REPORTS)/signoff_$(NAME)/report.json

# The same check on a copy without the east band's spares, which must fail
spare-check-bad: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) SPARE_DROP_BAND=east SPARE_DROP_DEF=$(BUILD)/spare_drop.def \
	  $(PINNED) openroad -exit scripts/spare_drop.tcl > $(BUILD)/spare_drop.log 2>&1 || { tail -5 $(BUILD)/spare_drop.log; exit 1; }
	! LAYOUT_DEF=$(BUILD)/spare_drop.def $(PINNED) openroad -exit scripts/spare_check.tcl > $(BUILD)/spare_check_bad.log 2>&1
	grep -q "^SPARE CHECK FAIL" $(BUILD)/spare_check_bad.log
	@grep "^MISS" $(BUILD)/spare_check_bad.log | head -5
	@echo "spare check fails without the east band's spares"
endif

# ---------------------------------------------------------------- checks and picture

# Revision B's chains must equal revision A's, flop by flop
ifneq ($(REVISION)$(ECO)$(SPARES),a00)
SCAN_REFERENCE = SCAN_REFERENCE=$(SCAN_CHAINS)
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
PIN_SUFFIX = $(if $(filter 1,$(ECO)),_eco)$(if $(filter 1,$(SPARES)),_spares)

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
ifneq ($(ECO)$(SPARES),00)
FLOW_CHECK_START = --eco-start $(abspath $(BUILD_1_0))/flow/logs/asap7/marjoram_ipf/base \
                   --stage-log $(if $(filter 1,$(SPARES)),6_0_spares.log,6_0_eco.log)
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

# The routed DEF, since the final one is written without the routing
# obstructions of the keep-out, which the check reads
floorplan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/route.def $(PINNED) openroad -exit scripts/floorplan_check.tcl

scan-final: $(BUILD)/final.def
	LAYOUT_DEF=$(FINAL_DEF) $(SCAN_REFERENCE) $(PINNED) openroad -exit scripts/scan_check.tcl

# ---------------------------------------------------------------- sign-off

# The project's own checks of one revision's final layout. Every check
# runs, and any failure sets the exit.
OWN_CHECKS = flow-check power-sources equiv clock-report vt-share floorplan-final scan-final band-density scan-flush \
             views-check $(if $(filter 1,$(ECO)),eco-except clock-compare pin-compare-release alias-netlist equiv-1.0) \
             $(if $(filter 1,$(SPARES)),spare-check spare-check-bad spare-cost clock-compare pin-compare-release alias-netlist equiv-1.0)

own-checks: $(BUILD)/final.def
	status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "OWN CHECK FAIL: $(NAME) $$target"; status=1; }; \
	done; \
	exit $$status

# The three releases of both outlines from a clean build, each of the six
# configurations signed off on four jobs, the own checks of every build, the
# pin comparisons and the four-state runs of releases 1.0 and 1.1 (1.2 has
# 1.1's sources). Revision A is built first, since revision B starts from
# its scan netlist. Each outline then has a lane of its own cores: the
# sign-offs of releases 1.0, 1.1 and 1.2, the own checks of all three, and
# the comparison of 1.2's slack, power and drop with 1.1's.
# At most two sign-offs run at once, each on four jobs.
# SIGNOFF_OPTIONS=--release holds every configuration to the release bars.
# After a change that moves the recorded figures, run each configuration
# alone with --record, since the two lanes would write runs/signoff.csv at
# the same time.
SIGNOFF_OPTIONS   ?=
SIGNOFF_SIDE_CPUS  = 8-14

signoff:
	rm -rf $(BUILD_A) $(BUILD_B) $(BUILD_A)_eco $(BUILD_B)_eco $(BUILD_A)_spares $(BUILD_B)_spares $(ECO_SYNTH) $(RELEASE_1_1)
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory REVISION=a ECO=1 final
	$(MAKE) --no-print-directory REVISION=a CPU_SET=$(SIGNOFF_SIDE_CPUS) signoff-lane > build/signoff_lane_a.log 2>&1 & lane=$$!; \
	status=0; \
	$(MAKE) --no-print-directory REVISION=b signoff-lane || status=1; \
	wait $$lane || status=1; \
	grep -h "^SIGNOFF \|OWN CHECK FAIL" build/signoff_lane_a.log; \
	$(MAKE) --no-print-directory pin-compare || status=1; \
	$(MAKE) --no-print-directory ECO=1 pin-compare || status=1; \
	$(MAKE) --no-print-directory SPARES=1 pin-compare || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory ECO=1 fourstate || status=1; \
	exit $$status

signoff-lane:
	status=0; \
	$(MAKE) --no-print-directory SPARES=1 final || exit 1; \
	for name in $(NAME_1_0) $(NAME_1_0)_eco $(NAME_1_0)_spares; do \
	  $(PINNED) signoff run signoff/$$name.toml -j 4 $(SIGNOFF_OPTIONS) --out build/signoff_$$name || status=1; \
	done; \
	$(MAKE) --no-print-directory ECO=0 own-checks || status=1; \
	$(MAKE) --no-print-directory ECO=1 own-checks || status=1; \
	$(MAKE) --no-print-directory SPARES=1 own-checks || status=1; \
	$(MAKE) --no-print-directory SPARES=1 slack-compare || status=1; \
	exit $$status

# ---------------------------------------------------------------- continuous integration

# Release 1.1's sources are copied first, then two halves run side by side
# on their own cores. The function half runs sign-off's lock, design, bench,
# coverage and mutants on release 1.0, then on release 1.1. The layout half
# runs, for each outline, the flow at full size through detailed routing and
# its final reports, the supply feed points, the equivalence of the final
# netlist with the RTL, sign-off's early checks on the placed DEF, the
# floorplan, scan and band density checks, then the ECO and its checks, the
# spare stage and its checks, and last the pin comparisons of the three
# releases. Release 1.2 has release 1.1's sources, so the function half
# covers it. Within a half the first failure stops the run.
CI_FUNCTION_CPUS = 8-14
CI_FUNCTION_JOBS = 7

# The halves run as two shell jobs of a serial make: a parallel make would
# pass its job slots to the flow's Makefile, which then streams the GDS
# before the final DEF is written, and to sign-off's own compiles.
ci:
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory ci-function & function=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; function_status=$$?; \
	test $$layout -eq 0 && test $$function_status -eq 0

ci-function:
	for name in marjoram_ipf marjoram_ipf_eco; do \
	  taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$$name.toml -j $(CI_FUNCTION_JOBS) \
	    --only lock,design,bench,coverage --out build/signoff_ci_$$name || exit 1; \
	  taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$$name.toml -j $(CI_FUNCTION_JOBS) \
	    --only mutants --out build/signoff_ci_mutants_$$name || exit 1; \
	done

ci-layout:
	$(MAKE) --no-print-directory REVISION=a ci-flow
	$(MAKE) --no-print-directory REVISION=a ECO=1 ci-eco
	$(MAKE) --no-print-directory REVISION=a SPARES=1 ci-spares
	$(MAKE) --no-print-directory REVISION=b ci-flow
	$(MAKE) --no-print-directory REVISION=b ECO=1 ci-eco
	$(MAKE) --no-print-directory REVISION=b SPARES=1 ci-spares
	$(MAKE) --no-print-directory pin-compare
	$(MAKE) --no-print-directory ECO=1 pin-compare
	$(MAKE) --no-print-directory SPARES=1 pin-compare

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

ci-flow:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory equiv
	$(SIGNOFF) --early $(BUILD)/place.def --out build/signoff_ci_early_$(NAME)
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory band-density
