# SSB tracker build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := ssb_tracker
LANES ?= 32
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OUTLINE ?= flow/outline.tcl
SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
STAMP := python3 flow/stamp.py

include flow/grade.mk

include flow/platform.mk
include tools/tools.mk
include tools/sim.mk
include tools/hand_mutants.mk
include tb/formal/formal.mk
include tools/checks.mk
include flow/lp_checks.mk
include flow/backend.mk
include flow/handoff.mk
include flow/eco_source.mk
include flow/lp_source.mk
include flow/eco_layout.mk
include flow/base.mk
include flow/layout_digest.mk
include doc/docs.mk

export TOP THREADS OUTLINE SDC PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS DONT_USE
export FLOW_DIR := flow
export REPORTS := $(BUILD)/reports

.PHONY: all synth floorplan place detail report picture equivalence check-floorplan check-floorplan-fails early outline model-test function placed-checks ci FORCE
all: report picture

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# Synthesis
$(BUILD)/1_synth.stamp: $(DERIVATIVE_DESIGN) FORCE | $(BUILD)/logs
	@$(STAMP) $@ --value "$(TOP) LANES=$(LANES) CLK_PERIOD=$(CLK_PERIOD) $(SYNTH_VERSION) $(THREADS)" $(RTL_FILES) $(SYNTH_INPUTS) \
		$(SDC_FILES) flow/platform.mk
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(run_synthesis)
	cp $(BUILD)/1_synth/synth.v $@
synth: $(BUILD)/1_synth.v

# Layout stages, each from the checkpoint of the one before
STAGE_INPUTS := flow/settings.tcl flow/open.tcl flow/spares.tcl $(OUTLINE) $(SDC_FILES) flow/platform.mk $(DERIVATIVE_INPUTS)
define layout_stage
$(BUILD)/$(1).stamp: $(2) FORCE | $(BUILD)/logs $(BUILD)/reports
	@$$(STAMP) $$@ --value "$$(PNR_VERSION) $$(THREADS) CLK_PERIOD=$$(CLK_PERIOD)" flow/$(3).tcl $$(STAGE_INPUTS) $(2)
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1) $$(PNR) flow/$(3).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
	$$(call unmatched_constraints,$(BUILD)/logs/$(1).log)
endef
$(eval $(call layout_stage,2_floorplan,$(BUILD)/1_synth.v,floorplan))
$(eval $(call layout_stage,3_scan_swap,$(BUILD)/2_floorplan.odb,scan_swap))
$(eval $(call layout_stage,4_global_place,$(BUILD)/3_scan_swap.odb,global_place))
$(eval $(call layout_stage,5_scan_stitch,$(BUILD)/4_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_repair,$(BUILD)/5_scan_stitch.odb,repair))
$(eval $(call layout_stage,7_detail_place,$(BUILD)/6_repair.odb,detail_place))
$(eval $(call layout_stage,8_report,$(BUILD)/7_detail_place.odb,report))
$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/%.v: $(BUILD)/%.odb ;

floorplan: $(BUILD)/3_scan_swap.odb
place: $(BUILD)/5_scan_stitch.odb
detail: $(BUILD)/7_detail_place.odb
report: $(BUILD)/8_report.odb

# Layout picture, drawn by OpenROAD from the DEF because the placer draws none
$(BUILD)/layout.png: $(BUILD)/7_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$< STAGE_OUT=$@ openroad -no_init -no_splash -exit flow/picture.tcl \
		2>&1 | tee $(BUILD)/logs/picture.log
picture: $(BUILD)/layout.png

# Equivalence of the last netlist of the placement flow with the RTL
equivalence: $(BUILD)/5_scan_stitch.v $(BUILD)/1_synth.v
	$(run_equivalence)

# Floorplan and scan targets on the placed design
# Spare cells' share of the standard cells, in percent. It stands above the 2% first aimed at, since the islands that
# hold ECO 1's demand and a second change like it within 20 um take 3.7 to 3.9%.
SPARE_SHARE := 2 4.5
FLOORPLAN_CHECK = python3 flow/check_floorplan.py --settings flow/settings.tcl $(DERIVATIVE_SETTINGS) --outline $(OUTLINE) \
	--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --floorplan $(BUILD)/3_scan_swap.def \
	--utilization $(STARTING_UTILIZATION_MIN) $(STARTING_UTILIZATION_MAX) --spare-share $(SPARE_SHARE)
check-floorplan: $(BUILD)/3_scan_swap.def $(BUILD)/5_scan_stitch.def
	$(FLOORPLAN_CHECK) --placed $(BUILD)/5_scan_stitch.def

# The same check must reject a copy of the placed DEF with one capture bank flipped from R0 (N) to MX (FS),
# one with a reference bank moved up one row, off its M4 tracks, and one with a spare in an SRAM's pin channel
check-floorplan-fails: $(BUILD)/3_scan_swap.def $(BUILD)/5_scan_stitch.def
	sed -E '/^ *- u_capture\.u_bank0\S* fakeram/ s/\) N ;$$/) FS ;/' $(BUILD)/5_scan_stitch.def > $(BUILD)/flipped.def
	! cmp -s $(BUILD)/5_scan_stitch.def $(BUILD)/flipped.def
	! $(FLOORPLAN_CHECK) --placed $(BUILD)/flipped.def
	@echo "The floorplan check rejects the flipped bank, as it must"
	awk '/^ *- u_ref\.u_bank0\.u_sram fakeram/ { $$8 = $$8 + 270 } { print }' $(BUILD)/5_scan_stitch.def \
		> $(BUILD)/shifted.def
	! cmp -s $(BUILD)/5_scan_stitch.def $(BUILD)/shifted.def
	! $(FLOORPLAN_CHECK) --placed $(BUILD)/shifted.def
	@echo "The floorplan check rejects the reference bank moved off its M4 tracks, as it must"
	awk 'NR == FNR { if (/^ *- u_capture\.u_bank0\.u_sram fakeram/) { x = $$7; y = $$8 } next } \
		/^ *- spare_0_nand0 / { $$7 = x - 3240; $$8 = y + 10800 } { print }' \
		$(BUILD)/5_scan_stitch.def $(BUILD)/5_scan_stitch.def > $(BUILD)/spare_in_channel.def
	! cmp -s $(BUILD)/5_scan_stitch.def $(BUILD)/spare_in_channel.def
	! $(FLOORPLAN_CHECK) --placed $(BUILD)/spare_in_channel.def
	@echo "The floorplan check rejects a spare moved into the pin channel of a capture bank, as it must"

# Cell density of a derivative's lane region at placement
.PHONY: region-density
region-density:
	test -s $(BUILD)/5_scan_stitch.def || { echo "region-density: no placed layout in $(BUILD)"; exit 1; }
	python3 flow/region_density.py --def $(BUILD)/5_scan_stitch.def --settings flow/settings.tcl $(DERIVATIVE_SETTINGS) --lef $(CELL_LEFS) $(MACRO_LEFS)

# Constraints and taps of the placed design
early: $(BUILD)/5_scan_stitch.def $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff_early --early $<

# Outline from the synthesis, derived once the lane count is chosen and then committed
outline: $(BUILD)/1_synth.v
	python3 flow/derive_outline.py --cells $(BUILD)/1_synth/cells.rpt --lanes $(LANES) --unscanned 6 --output $(OUTLINE) \
		--lef $(CELL_LEFS) $(MACRO_LEFS) $(OUTLINE_ARGS)

# Pins of a derivative: the released block's frozen pins scaled to its outline, then committed
.PHONY: derivative-pins
derivative-pins:
	test -n "$(DERIVATIVE)" || { echo "derivative-pins: name the derivative, for example make DERIVATIVE=compact $@"; exit 1; }
	python3 flow/scale_pins.py --pins flow/pins.tcl --from-outline flow/outline.tcl --to-outline $(OUTLINE) \
		--output flow/pins_$(DERIVATIVE).tcl

# Failing setup endpoints of a layout at the slow corner, sorted by path class. ENDPOINTS_WIRES is placement,
# global_routing or the sign-off's SPEF of a routed layout; a placed layout is timed with ideal clocks.
ENDPOINTS_LAYOUT ?= $(BUILD)
ENDPOINTS_STAGE ?= 14_final
ENDPOINTS_WIRES ?= placement
ENDPOINTS_CLOCKS ?= propagated
ENDPOINTS_OUT ?= $(BUILD)/reports/endpoints_$(ENDPOINTS_STAGE).tsv
.PHONY: endpoints
endpoints:
	mkdir -p $(dir $(ENDPOINTS_OUT))
	STAGE_IN=$(ENDPOINTS_LAYOUT)/$(ENDPOINTS_STAGE).odb ENDPOINTS_WIRES=$(ENDPOINTS_WIRES) ENDPOINTS_CLOCKS=$(ENDPOINTS_CLOCKS) \
		ENDPOINTS_OUT=$(ENDPOINTS_OUT) $(PNR) flow/endpoints.tcl 2>&1 | tee $(basename $(ENDPOINTS_OUT)).log
	python3 runs/path_classes.py $(ENDPOINTS_OUT) | tee $(basename $(ENDPOINTS_OUT)).txt

# Worst setup of the map's read and write-back and the hold of every SRAM input, at placement with ideal clocks or
# after the tree with propagated ones
SRAM_PATHS_STAGE ?= 9_cts
SRAM_PATHS_CLOCKS ?= propagated
.PHONY: sram-paths
sram-paths:
	test -s $(BUILD)/$(SRAM_PATHS_STAGE).odb || { echo "sram-paths: no $(SRAM_PATHS_STAGE) layout in $(BUILD)"; exit 1; }
	STAGE_IN=$(BUILD)/$(SRAM_PATHS_STAGE).odb SRAM_PATHS_CLOCKS=$(SRAM_PATHS_CLOCKS) $(PNR) flow/sram_paths.tcl 2>&1 \
		| tee $(BUILD)/reports/sram_paths_$(SRAM_PATHS_STAGE).log | grep '^SRAM PATH'
	test $$(grep -c '^SRAM PATH' $(BUILD)/reports/sram_paths_$(SRAM_PATHS_STAGE).log) -eq 5

# Model self-tests
model-test:
	python3 -m pytest -q model

# Design description, testbench and mutants, judged by the sign-off command
function: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff_function$(GRADE_SUFFIX) --only lock,design,bench,coverage,mutants

# Scan shift and four-state reset run on the stitched netlist
placed-checks: $(BUILD)/5_scan_stitch.v
	$(MAKE) check-scan check-reset CHECK_NETLIST=$(BUILD)/5_scan_stitch.v

# What CI runs on every landing. The four groups build in folders of their own and run side by side, each in
# order; ECO 1's patched copy is shared by the ECO levels and the compact derivative, so those stay in one group.
ci:
	$(MAKE) -j 5 --output-sync=recurse ci-base ci-grade ci-eco-compact ci-lp ci-formal

# The proofs of mutants with open tools and their controls
.PHONY: ci-formal
ci-formal:
	$(MAKE) -j 2 formal-proofs formal-proofs-fails

# The 1.0 GHz block in CI
.PHONY: ci-base ci-eco-compact
ci-base:
	$(MAKE) -j 1 docs model-test function bench-random bench-misses bench-misses-fails place equivalence check-floorplan \
		check-floorplan-fails placed-checks \
		early

ci-eco-compact:
	$(MAKE) -j 1 ci-eco ci-compact

# The 1.25 GHz grade in CI: placement with its checks and equivalence, and the early sign-off
.PHONY: ci-grade
ci-grade:
	$(MAKE) -j 1 GRADE=1g25 place equivalence check-floorplan early

# The compact derivative in CI: placement with its floorplan check and equivalence, and the early sign-off
.PHONY: ci-compact
ci-compact:
	$(MAKE) -j 1 DERIVATIVE=compact place equivalence check-floorplan early

# The low-power drop-in in CI: its patched copy, the sign-off's description and testbench checks, the failing
# copies, placement with its floorplan check and equivalence, and the early sign-off
.PHONY: ci-lp
ci-lp:
	$(MAKE) -j 1 DERIVATIVE=lp lp-source
	signoff run signoff/ssb_tracker_lp.toml -j $(THREADS) --out build/signoff_ci_lp --only lock,design,bench
	$(MAKE) -j 1 DERIVATIVE=lp lp-bench-fails place equivalence check-floorplan early

# ECO 1 in CI: the patched copy, its model tests and cases, and the sign-off's description and testbench checks
# on both ECO levels
.PHONY: ci-eco
ci-eco:
	$(MAKE) ECO=eco1 eco-source eco-source-fails eco-model-test
	python3 eco/eco1/make_cases_patch.py --check
	signoff run signoff/ssb_tracker_eco1.toml -j $(THREADS) --out build/signoff_ci_eco1 --only lock,design,bench
	signoff run signoff/ssb_tracker_1g25_eco1.toml -j $(THREADS) --out build/signoff_ci_1g25_eco1 --only lock,design,bench

FORCE:
