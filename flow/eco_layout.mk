# Metal-only change of function on the base layout

.PHONY: eco-layout eco-synth eco-timing eco-equivalence eco-equivalence-run eco-equivalence-fails eco-drc-windows \
	eco-compare-fails eco-picture eco-window-drc eco-window-drc-fails eco-clear-route-fails

# ECO 2's script makes ECO 1's and ECO 2's patches in one edit, and ECO 2's alone on a derivative, which carries
# ECO 1 in its netlist. eco/eco1/eco.tcl made ECO 1 alone.
ECO_PATCH := $(if $(ECO),eco/$(ECO)/patch.v) $(ECO2_PATCH_DIR)/patch.v
ECO_EDIT_SCRIPT := $(ECO2_PATCH_DIR)/eco.tcl
ECO_WORK := $(ECO_BUILD)/work
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_BAD := $(ECO_BUILD)/bad
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_SOURCE)/design.json)
ECO_SCRIPTS := $(ECO_EDIT_SCRIPT) flow/eco_route.tcl flow/eco_final.tcl flow/eco_splice.py flow/eco_compare.py \
	flow/open_corners.tcl flow/settings.tcl
ECO_LAYOUT_ENV = FLOW_DIR=flow THREADS=$(BACKEND_THREADS) REPORTS=$(ECO_REPORTS)

# A level's own clearance file names nets to reroute clear of the tracks beside clock nets after the ECO's route
ECO_CLEARANCE := $(wildcard eco/$(ECO)/clearance_$(ECO_LEVEL).txt)
ECO_CLEARANCE_INPUTS := $(if $(ECO_CLEARANCE),$(ECO_CLEARANCE) flow/eco_unwire.tcl flow/eco_clear_route.tcl)
clearance_nets = $(if $(ECO_CLEARANCE),$(shell sed -n 's/^$(1) //p' $(ECO_CLEARANCE)))

ifneq ($(ECO)$(DERIVATIVE),)

$(ECO_WORK) $(ECO_REPORTS) $(ECO_LOGS):
	mkdir -p $@

# Patched RTL synthesized with the grade's settings
$(ECO_BUILD)/1_synth.stamp: $(ECO_SOURCE)/design.json FORCE | $(ECO_LOGS)
	@$(STAMP) $@ --value "$(TOP) LANES=$(LANES) CLK_PERIOD=$(CLK_PERIOD) $(SYNTH_VERSION) $(THREADS)" \
		$(ECO_RTL_FILES) $(SYNTH_INPUTS) $(SDC_FILES) flow/platform.mk
$(ECO_BUILD)/1_synth.v: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/1_synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	$(run_synthesis)
	cp $(ECO_BUILD)/1_synth/synth.v $@
eco-synth: $(ECO_BUILD)/1_synth.v

# Edit, route around the held wiring, splice, and check that only the touched nets changed. Where the route
# leaves rule violations, the untouched nets with wire within ECO_RELEASE_MARGIN um of one are freed, unwired and
# rerouted with the touched nets, clock nets never, for at most ECO_ROUTE_ROUNDS rounds; a violation left then
# stops the ECO.
ECO_ROUTE_ROUNDS ?= 2
ECO_RELEASE_MARGIN ?= 0.5
$(ECO_BUILD)/14_final.stamp: $(BUILD)/14_final.odb $(BUILD)/14_final.gds FORCE | $(ECO_LOGS)
	@$(STAMP) $@ --value "$(PNR_VERSION) $(BACKEND_THREADS) CLK_PERIOD=$(CLK_PERIOD) $(BUILD) $(ECO_ROUTE_ROUNDS) $(ECO_RELEASE_MARGIN)" \
		$(ECO_PATCH) $(ECO_SCRIPTS) $(ECO_CLEARANCE_INPUTS) $(BUILD)/14_final.odb $(BUILD)/14_final.def
# The base's digest is checked first. Until that check exists the ECO stops rather than run on an unchecked base.
$(ECO_BUILD)/14_final.odb: $(ECO_BUILD)/14_final.stamp | $(ECO_WORK) $(ECO_REPORTS)
	@$(MAKE) --no-print-directory -q base-digest-check > /dev/null 2>&1; \
	if [ $$? -eq 2 ]; then \
		echo "eco: make has no base-digest-check, so the digest of $(BUILD)/14_final is unchecked; the ECO stops"; \
		exit 1; \
	fi
	$(MAKE) --no-print-directory base-digest-check
	$(ECO_LAYOUT_ENV) STAGE_IN=$(BUILD)/14_final.odb ECO_PATCH="$(ECO_PATCH)" ECO_NETS=$(ECO_WORK)/touched_nets.txt \
		ECO_EDIT=$(ECO_WORK)/edit.def $(PNR) $(ECO_EDIT_SCRIPT) 2>&1 | tee $(ECO_LOGS)/eco_edit.log
	cp $(ECO_WORK)/edit.def $(ECO_WORK)/edit_0.def
	cp $(ECO_WORK)/touched_nets.txt $(ECO_WORK)/touched_0.txt
	set -o pipefail; round=0; while :; do \
		python3 flow/eco_splice.py hold --edit $(ECO_WORK)/edit_$$round.def --touched $(ECO_WORK)/touched_$$round.txt \
			--tech-lef $(TECH_LEF) --output $(ECO_WORK)/held.def 2>&1 | tee $(ECO_LOGS)/eco_hold_$$round.log || exit 1; \
		$(ECO_LAYOUT_ENV) STAGE_IN=$(ECO_WORK)/held.def STAGE_OUT=$(ECO_WORK)/routed.def $(PNR) flow/eco_route.tcl \
			2>&1 | tee $(ECO_LOGS)/eco_route_$$round.log || exit 1; \
		cp $(ECO_REPORTS)/eco_route_drc.rpt $(ECO_REPORTS)/eco_route_drc_$$round.rpt; \
		if ! grep -q 'violation type:' $(ECO_REPORTS)/eco_route_drc.rpt; then break; fi; \
		if [ $$round -ge $(ECO_ROUTE_ROUNDS) ]; then \
			echo "eco: the route left violations after $$round rounds of freeing nearby nets"; exit 1; \
		fi; \
		python3 flow/eco_splice.py release --edit $(ECO_WORK)/edit_$$round.def --touched $(ECO_WORK)/touched_$$round.txt \
			--drc $(ECO_REPORTS)/eco_route_drc.rpt --margin $(ECO_RELEASE_MARGIN) --tech-lef $(TECH_LEF) \
			--output $(ECO_WORK)/edit_$$((round + 1)).def --touched-output $(ECO_WORK)/touched_$$((round + 1)).txt \
			2>&1 | tee $(ECO_LOGS)/eco_release_$$round.log || exit 1; \
		round=$$((round + 1)); \
	done; \
	cp $(ECO_WORK)/edit_$$round.def $(ECO_WORK)/edit.def; cp $(ECO_WORK)/touched_$$round.txt $(ECO_WORK)/touched_nets.txt
	python3 flow/eco_splice.py splice --edit $(ECO_WORK)/edit.def --routed $(ECO_WORK)/routed.def \
		--touched $(ECO_WORK)/touched_nets.txt --output $(ECO_WORK)/spliced.def 2>&1 | tee $(ECO_LOGS)/eco_splice.log
	set -o pipefail; if [ -n "$(ECO_CLEARANCE)" ]; then \
		printf '%s\n' $(call clearance_nets,reroute) > $(ECO_WORK)/clear_nets.txt; \
		$(ECO_LAYOUT_ENV) STAGE_IN=$(ECO_WORK)/spliced.def STAGE_OUT=$(ECO_WORK)/clear_edit.def \
			ECO_UNWIRE_NETS="$(call clearance_nets,reroute)" $(PNR) flow/eco_unwire.tcl 2>&1 \
			| tee $(ECO_LOGS)/eco_unwire.log && \
		python3 flow/eco_splice.py hold --edit $(ECO_WORK)/clear_edit.def --touched $(ECO_WORK)/clear_nets.txt \
			--tech-lef $(TECH_LEF) --output $(ECO_WORK)/clear_held.def 2>&1 | tee $(ECO_LOGS)/eco_clear_hold.log && \
		$(ECO_LAYOUT_ENV) STAGE_IN=$(ECO_WORK)/clear_held.def STAGE_OUT=$(ECO_WORK)/clear_routed.def \
			ECO_CLEAR_NETS="$(call clearance_nets,clear)" ECO_CLEAR_TRACKS="$(call clearance_nets,tracks)" $(PNR) flow/eco_clear_route.tcl 2>&1 \
			| tee $(ECO_LOGS)/eco_clear_route.log && \
		python3 flow/eco_splice.py splice --edit $(ECO_WORK)/clear_edit.def --routed $(ECO_WORK)/clear_routed.def \
			--touched $(ECO_WORK)/clear_nets.txt --output $(ECO_WORK)/spliced.def 2>&1 \
			| tee $(ECO_LOGS)/eco_clear_splice.log; \
	fi
	$(ECO_LAYOUT_ENV) STAGE_IN=$(ECO_WORK)/spliced.def STAGE_OUT=$(ECO_BUILD)/14_final $(PNR) flow/eco_final.tcl \
		2>&1 | tee $(ECO_LOGS)/eco_final.log
	python3 flow/eco_compare.py --base $(BUILD)/14_final.def --eco $(ECO_BUILD)/14_final.def \
		--touched $(ECO_WORK)/touched_nets.txt --report $(ECO_REPORTS)/metal_only.rpt 2>&1 | tee $(ECO_LOGS)/eco_compare.log
$(ECO_BUILD)/14_final.def $(ECO_BUILD)/14_final.v: $(ECO_BUILD)/14_final.odb ;
eco-layout: $(ECO_BUILD)/14_final.odb

# Parasitics of the ECO layout for its hand-off views, extracted as the final stage extracts the base's
$(ECO_BUILD)/14_final.spef: $(ECO_BUILD)/14_final.odb flow/extract.tcl
	$(ECO_LAYOUT_ENV) STAGE_IN=$< STAGE_OUT=$(ECO_BUILD)/14_final $(PNR) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract.log

# GDS of the ECO layout, streamed as the base's is
$(ECO_BUILD)/14_final.gds: $(ECO_BUILD)/14_final.odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/14_final.def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
		--output $@ 2>&1 | tee $(ECO_LOGS)/14_gds.log

# Paths through the patch at SS and FF in both modes, on the ECO's own extraction
ECO_TIMING := $(foreach mode,func shift,$(ECO_REPORTS)/eco_timing_$(mode).rpt)
$(ECO_REPORTS)/eco_timing_%.rpt: $(ECO_BUILD)/14_final.odb flow/eco_timing.tcl constraints/%.sdc
	$(ECO_LAYOUT_ENV) STAGE_IN=$(ECO_BUILD)/14_final.odb SDC=constraints/$*.sdc MODE=$* ECO_NET_PATTERN='eco?_*' \
		$(PNR) flow/eco_timing.tcl 2>&1 | tee $(ECO_LOGS)/eco_timing_$*.log
eco-timing: $(ECO_TIMING)

# Equivalence of the ECO netlist with the patched RTL, scan held off
# The checker pairs registers by name, so its copy of the netlist gives each spare flip-flop of the patch the
# name of the register that synthesis of the patched RTL made; the layout keeps the spare names. The run goes in
# a make of its own, so that its folder settings reach no prerequisite.
eco-equivalence: $(ECO_BUILD)/14_final.odb $(ECO_BUILD)/1_synth.v
	python3 flow/eco_equivalence_names.py --netlist $(ECO_BUILD)/14_final.v --registers $(ECO_REPORTS)/eco_registers.txt \
		--ladder $(ECO_BUILD)/1_synth/stages/ladder.txt --output $(ECO_WORK)/equivalence.v
	$(MAKE) --no-print-directory eco-equivalence-run
eco-equivalence-run: BUILD := $(ECO_BUILD)
eco-equivalence-run: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence-run: EQUIV_NETLIST = $(ECO_WORK)/equivalence.v
eco-equivalence-run:
	$(run_equivalence)

# The proof must fail on a copy of that netlist with one term of the patch cut: ECO 1's STATUS term off its XOR at
# the register file, or on a derivative ECO 2's register access held off its issue
ifneq ($(ECO),)
ECO_CUT := s/\.B(eco1_status_term))/.B(1'b0))/
ECO_CUT_NAME := the STATUS term
else
ECO_CUT := s/\.A(eco2_pending_d_n)/.A(1'b0)/
ECO_CUT_NAME := the register access's issue
endif
eco-equivalence-fails: $(ECO_BUILD)/14_final.odb $(ECO_BUILD)/1_synth.v
	mkdir -p $(ECO_BAD)
	python3 flow/eco_equivalence_names.py --netlist $(ECO_BUILD)/14_final.v --registers $(ECO_REPORTS)/eco_registers.txt \
		--ladder $(ECO_BUILD)/1_synth/stages/ladder.txt --output $(ECO_BAD)/equivalence.v
	sed "$(ECO_CUT)" $(ECO_BAD)/equivalence.v > $(ECO_BAD)/equivalence_cut.v
	! cmp -s $(ECO_BAD)/equivalence.v $(ECO_BAD)/equivalence_cut.v
	! $(MAKE) --no-print-directory eco-equivalence-run EQUIV_NETLIST=$(ECO_BAD)/equivalence_cut.v \
		EQUIV_DIR=$(abspath $(ECO_BAD))/equivalence
	$(call equivalence_not_passed,$(ECO_BAD)/equivalence)
	@echo "The equivalence of the ECO netlist fails with $(ECO_CUT_NAME) cut, as it must"

# DRC windows that hold the rerouted nets, and which of them the ECO's sign-off drew
eco-drc-windows: $(ECO_BUILD)/14_final.odb
	$(PYTHON_EXE) runs/eco_drc_windows.py --def $(ECO_BUILD)/14_final.def --touched $(ECO_WORK)/touched_nets.txt \
		--tech-lef $(TECH_LEF) $(if $(wildcard $(ECO_BUILD)/signoff/drc/window*.gds),--signoff $(ECO_BUILD)/signoff) \
		--output $(ECO_REPORTS)/drc_windows.txt

# Own DRC of the windows named in ECO_DRC_WINDOWS (COLUMN,ROW each), which hold rerouted wire and which no draw
# of sign-off's deck checks: the kit's deck on a clip of the ECO's GDS and of the base's, and no marker in the
# window that the base lacks. It must fail on the same clips with a square of M4 planted in each window.
# Tip-to-tip and parallel-run rules on M4 to M7 are not in the technology LEF that the router reads, so every
# routed layout breaks them, the bases too (the drop-in's base holds 410 M4.S.5 markers in the 15 windows that
# ECO 2 reroutes), and sign-off counts them apart as stock markers. New markers of these rules are listed and not
# judged.
ECO_DRC_STOCK := $(foreach layer,4 5 6 7,$(foreach rule,3 4 5,M$(layer).S.$(rule)))
ECO_DRC_WINDOWS ?=
ECO_WINDOW_DRC = $(PYTHON_EXE) flow/eco_window_drc.py --def $(ECO_BUILD)/14_final.def --eco-gds $(ECO_BUILD)/14_final.gds \
	--base-gds $(BUILD)/14_final.gds --deck $(PLATFORM_DIR)/drc/asap7.lydrc --stock-rules $(ECO_DRC_STOCK) \
	--windows $(ECO_DRC_WINDOWS)
# ECO_DRC_NAME names the run's work folder and report, so that runs on other windows can go side by side.
ECO_DRC_NAME ?= window_drc
eco-window-drc: $(ECO_BUILD)/14_final.gds $(BUILD)/14_final.gds | $(ECO_REPORTS)
	test -n "$(ECO_DRC_WINDOWS)" || { echo "eco-window-drc: name the windows in ECO_DRC_WINDOWS"; exit 1; }
	$(ECO_WINDOW_DRC) --work $(ECO_WORK)/$(ECO_DRC_NAME) --report $(ECO_REPORTS)/$(ECO_DRC_NAME).txt
eco-window-drc-fails: $(ECO_BUILD)/14_final.gds $(BUILD)/14_final.gds
	test -n "$(ECO_DRC_WINDOWS)" || { echo "eco-window-drc-fails: name the windows in ECO_DRC_WINDOWS"; exit 1; }
	mkdir -p $(ECO_BAD)
	! $(ECO_WINDOW_DRC) --work $(ECO_BAD)/window_drc --report $(ECO_BAD)/window_drc.txt --plant
	grep -q '^ECO WINDOW DRC FAIL: 0 of' $(ECO_BAD)/window_drc.txt
	@echo "The own window DRC fails on every window with a planted square of M4, as it must"

# Picture of the ECO layout with the touched nets marked, drawn by OpenROAD's viewer off screen
# It reads the final DEF and net list where they stand and builds neither, so that ECO_BUILD may name a copy of
# another build's layout.
$(ECO_BUILD)/eco_nets.png: flow/eco_picture.tcl FORCE
	test -s $(ECO_BUILD)/14_final.def
	test -s $(ECO_WORK)/touched_nets.txt
	rm -f $@
	mkdir -p $(ECO_LOGS)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(ECO_BUILD)/14_final.def ECO_NETS=$(ECO_WORK)/touched_nets.txt STAGE_OUT=$@ \
		openroad -gui -no_init -no_splash -exit flow/eco_picture.tcl 2>&1 | tee $(ECO_LOGS)/eco_picture.log
	test -s $@
eco-picture: $(ECO_BUILD)/eco_nets.png

# Sign-off of the ECO level: the base rebuilt as needed and its digest checked, the ECO applied, then sign-off
# and the project's checks on the ECO layout with sign-off's parasitics
ECO_CHECKS = CHECK_DIR=$(ECO_BUILD)/checks CHECK_NETLIST=$(ECO_BUILD)/14_final.v FINAL_DEF=$(ECO_BUILD)/14_final.def \
	CLOCK_DEF=$(ECO_BUILD)/14_final.def SPEF_SS=$(ECO_BUILD)/signoff/parasitics/SS.spef \
	SPEF_TT=$(ECO_BUILD)/signoff/parasitics/TT.spef SPEF_FF=$(ECO_BUILD)/signoff/parasitics/FF.spef
signoff: $(ECO_DESIGN) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/14_final.odb $(ECO_BUILD)/14_final.gds $(ECO_TIMING)
	signoff run signoff/$(ECO_LEVEL).toml -j $(BACKEND_THREADS) --out $(ECO_BUILD)/signoff $(SIGNOFF_ARGS) 2>&1 \
		| tee $(ECO_LOGS)/signoff.log; \
		status=$$?; $(MAKE) -k checks $(ECO_CHECKS); checks=$$?; \
		[ $$status -eq 0 ] && [ $$checks -eq 0 ]

# The metal-only check must reject an ECO layout with one untouched net's wire moved and one cell moved
eco-compare-fails: $(ECO_BUILD)/14_final.odb
	mkdir -p $(ECO_BAD)
	python3 flow/eco_compare.py --base $(BUILD)/14_final.def --eco $(ECO_BUILD)/14_final.def \
		--touched $(ECO_WORK)/touched_nets.txt --report $(ECO_BAD)/good.rpt > /dev/null
	python3 flow/eco_bad_layout.py --layout $(ECO_BUILD)/14_final.def --output $(ECO_BAD)/moved.def
	! cmp -s $(ECO_BUILD)/14_final.def $(ECO_BAD)/moved.def
	! python3 flow/eco_compare.py --base $(BUILD)/14_final.def --eco $(ECO_BAD)/moved.def \
		--touched $(ECO_WORK)/touched_nets.txt --report $(ECO_BAD)/moved.rpt > $(ECO_BAD)/moved.log
	grep -q 'cells_moved 1$$' $(ECO_BAD)/moved.rpt
	grep -q 'clock_nets_changed 1$$' $(ECO_BAD)/moved.rpt
	grep -q 'METAL-ONLY FAIL' $(ECO_BAD)/moved.rpt
	@echo "The metal-only check rejects a moved cell and a moved clock wire, as it must"

# The clearance route's count must fail on a copy of its held layout in which the first rerouted net's longest
# wire, as the route left it, is moved one track onto a held net and fixed, so that the router keeps it there. The
# ECO layout is read where it stands and never rebuilt.
CLEAR_SHIFTED_NET = $(firstword $(call clearance_nets,reroute))
eco-clear-route-fails:
	test -n "$(ECO_CLEARANCE)" || { echo "eco-clear-route-fails: $(ECO_LEVEL) reroutes no nets for clearance"; exit 1; }
	test -s $(ECO_WORK)/clear_held.def && test -s $(ECO_WORK)/clear_routed.def \
		|| { echo "eco-clear-route-fails: no clearance route in $(ECO_WORK)"; exit 1; }
	mkdir -p $(ECO_BAD)
	python3 flow/eco_shifted_wire.py --held $(ECO_WORK)/clear_held.def --routed $(ECO_WORK)/clear_routed.def \
		--net $(CLEAR_SHIFTED_NET) --output $(ECO_BAD)/clear_shifted.def
	! FLOW_DIR=flow THREADS=$(BACKEND_THREADS) REPORTS=$(ECO_BAD) STAGE_IN=$(ECO_BAD)/clear_shifted.def \
		STAGE_OUT=$(ECO_BAD)/clear_shifted_routed.def ECO_CLEAR_NETS="$(call clearance_nets,clear)" \
		ECO_CLEAR_TRACKS="$(call clearance_nets,tracks)" $(PNR) flow/eco_clear_route.tcl 2>&1 | tee $(ECO_BAD)/eco_clear_route.log
	grep -Eq 'srcs:(.* )?net:$(CLEAR_SHIFTED_NET)( |$$)' $(ECO_BAD)/eco_clear_route_drc.rpt
	grep -Eq 'eco_clear_route: [1-9][0-9]* violations on the rerouted nets' $(ECO_BAD)/eco_clear_route.log
	@echo "The clearance route's count fails on $(CLEAR_SHIFTED_NET) shifted onto a held net, as it must"

else
eco-layout eco-synth eco-timing eco-equivalence eco-equivalence-run eco-equivalence-fails eco-drc-windows eco-compare-fails \
	eco-picture eco-clear-route-fails:
	@echo "$@: name the change with ECO, for example make ECO=eco1 $@"; exit 1
endif
