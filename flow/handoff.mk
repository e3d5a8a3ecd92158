# Hand-off views for the top level

# An ECO level hands off its own layout
HANDOFF_DIR ?= $(if $(ECO)$(DERIVATIVE),$(ECO_BUILD),$(BUILD))/handoff
# A finished layout made elsewhere, such as a copied pass, is read from its own folder and never remade
HANDOFF_LAYOUT ?= $(if $(ECO)$(DERIVATIVE),$(ECO_BUILD),$(BUILD))
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# Largest difference allowed between an arc of a view and the flat block's own timing, in ps. Derating the
# views' output delays at the top, as the timer does, leaves up to about 1 ps.
HANDOFF_TOLERANCE ?= 2
# Abstract that a drop-in's must equal: the 1.0 GHz block's for the grade, and its ECO level's for the low-power
# drop-in, which replaces it
HANDOFF_REFERENCE ?= $(if $(filter lp,$(DERIVATIVE)),build/flow_eco1,build/flow)/handoff/$(TOP).lef

TT_LIBS := $(foreach vt,$(VT_LIST),$(call vt_libs,$(vt),TT)) $(MACRO_LIBS)
HANDOFF_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_MODEL_DIR := $(HANDOFF_DIR)/model
# Port slews in ps at which each view's setup and hold checks are measured against the timer: none, as the
# view check reads them, and two that a top's drivers and clock tree can give
HANDOFF_SLEWS := 0 80 160
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/handoff_layout.tcl flow/handoff_sdc.tcl
OPENROAD_RUN := openroad -no_init -no_splash -exit

L := $(HANDOFF_LAYOUT)
H := $(HANDOFF_DIR)/$(TOP)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(H)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(H)_$(mode).sdc)
HANDOFF_FILES := $(H).gds $(H).odb $(H).def $(H).lef $(H).v $(H)_physical.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-views handoff-check handoff-check-fails handoff-dropin handoff-dropin-fails handoff-repro handoff-raise-fails

# Compare a drop-in's abstract with its reference once its own check has passed
handoff: handoff-views handoff-check
ifneq ($(GRADE)$(filter lp,$(DERIVATIVE)),)
	$(handoff_dropin)
endif
handoff-views: $(HANDOFF_FILES)

$(HANDOFF_DIR) $(HANDOFF_CHECK_DIR) $(HANDOFF_MODEL_DIR):
	mkdir -p $@

# Record the grade's clock period, so that views written for another grade in the same folder are redone
HANDOFF_GRADE := $(HANDOFF_DIR)/grade.stamp
$(HANDOFF_GRADE): FORCE | $(HANDOFF_DIR)
	@$(STAMP) $@ --value "CLK_PERIOD=$(CLK_PERIOD)"

# Copy the layout as it stands
$(H).gds: $(L)/14_final.gds | $(HANDOFF_DIR)
	cp $< $@
$(H).odb: $(L)/14_final.odb | $(HANDOFF_DIR)
	cp $< $@
$(H).def: $(L)/14_final.def | $(HANDOFF_DIR)
	cp $< $@

# The kit has one set of extraction rules, so every corner has the same parasitics
$(H)_SS.spef: $(L)/14_final.spef | $(HANDOFF_DIR)
	cp $< $@
$(H)_TT.spef $(H)_FF.spef: $(H)_SS.spef
	ln -f $< $@

# Write the abstract and both netlists
$(H).lef $(H).v $(H)_physical.v &: $(L)/14_final.odb flow/handoff_layout.tcl | $(HANDOFF_DIR)
	VIEW_DB=$< VIEW_OUT=$(H) $(PNR) flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_DIR)/layout.log

# Write each mode's timing view one corner a session. The timer's model goes to the model folder with the
# timer's own port checks, and the view is that model with any check that falls short raised to them.
define handoff_view
$(H)_$(1)_$(2).lib: $(L)/14_final.odb $(H)_$(2).spef flow/handoff_views.tcl flow/handoff_arcs.tcl flow/raise_checks.py \
		$(SDC_FILES) $(HANDOFF_GRADE) | $(HANDOFF_DIR) $(HANDOFF_MODEL_DIR)
	THREADS=$(HANDOFF_THREADS) VIEW_DB=$(L)/14_final.odb VIEW_SPEF=$(H)_$(2).spef VIEW_LIBS="$($(2)_LIBS)" \
		VIEW_SDC=constraints/$(1).sdc VIEW_NAME=$(TOP)_$(1)_$(2) VIEW_MODEL=$(HANDOFF_MODEL_DIR)/$(1)_$(2).lib \
		VIEW_CHECKS=$(HANDOFF_MODEL_DIR)/$(1)_$(2) VIEW_SLEWS="$(HANDOFF_SLEWS)" \
		$(PNR) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)_$(2).log
	python3 flow/raise_checks.py --model $(HANDOFF_MODEL_DIR)/$(1)_$(2).lib --output $$@ \
		--checks $(foreach slew,$(HANDOFF_SLEWS),$(slew)=$(HANDOFF_MODEL_DIR)/$(1)_$(2)_$(slew).tsv) \
		2>&1 | tee -a $(HANDOFF_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

# Write each mode's constraints with the tree built, at all three corners
$(H)_%.sdc: constraints/%.sdc $(L)/14_final.odb $(H)_SS.spef flow/handoff_sdc.tcl $(SDC_FILES) $(HANDOFF_GRADE) | $(HANDOFF_DIR)
	THREADS=$(HANDOFF_THREADS) VIEW_DB=$(L)/14_final.odb VIEW_SPEF=$(H)_SS.spef VIEW_SDC=$< \
		SS_LIBS="$(SS_LIBS)" TT_LIBS="$(TT_LIBS)" FF_LIBS="$(FF_LIBS)" VIEW_OUT=$@ \
		$(PNR) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/$*_sdc.log

# Port timing of the flat block, from the netlist, its parasitics and the committed constraints. The router's
# timer reads it, because OpenROAD passes no edge through a clock gate whose test enable is held, and so
# leaves most registers untimed in shift mode.
define handoff_flat
$(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).tsv: $(H).v $(H)_$(2).spef constraints/$(1).sdc flow/handoff_flat.tcl \
		flow/handoff_arcs.tcl $(SDC_FILES) $(HANDOFF_GRADE) | $(HANDOFF_CHECK_DIR)
	VIEW_LEFS="$(HANDOFF_LEFS)" VIEW_LIBS="$($(2)_LIBS)" VIEW_NETLIST=$(H).v VIEW_SPEF=$(H)_$(2).spef \
		VIEW_SDC=constraints/$(1).sdc VIEW_ARCS=$$@ THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_flat.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/flat_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat,$(mode),$(corner)))))

# Port timing of each view, read by a top level that holds the block alone
$(HANDOFF_CHECK_DIR)/top.v: $(H).v flow/check_handoff.py | $(HANDOFF_CHECK_DIR)
	python3 flow/check_handoff.py wrapper --netlist $< --top $(TOP)_top --output $@
# Read view $(1) with abstract $(2) and mode constraints $(3), into table $(4)
define read_view
VIEW_LEF=$(2) VIEW_LIB=$(1) VIEW_SDC=$(3) VIEW_WRAPPER=$(HANDOFF_CHECK_DIR)/top.v VIEW_TOP=$(TOP)_top VIEW_ARCS=$(4) \
	$(OPENROAD_RUN) -threads 1 flow/handoff_top.tcl 2>&1 | tee $(basename $(4)).log
endef
define handoff_top
$(HANDOFF_CHECK_DIR)/view_$(1)_$(2).tsv: $(H)_$(1)_$(2).lib $(H).lef $(H)_$(1).sdc $(HANDOFF_CHECK_DIR)/top.v \
		flow/handoff_top.tcl flow/handoff_arcs.tcl
	$$(call read_view,$(H)_$(1)_$(2).lib,$(H).lef,$(H)_$(1).sdc,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top,$(mode),$(corner)))))

HANDOFF_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CHECK_DIR)/flat_$(mode)_$(corner).tsv $(HANDOFF_CHECK_DIR)/view_$(mode)_$(corner).tsv))
handoff_compare = python3 flow/check_handoff.py compare --folder $(1) --modes $(HANDOFF_MODES) \
	--corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE) --report $(1)/arcs.txt --table $(1)/arcs.tsv
HANDOFF_LEF_CHECK = python3 flow/check_handoff.py lef --def $(H).def --supply-layer M9 --routed-layers M1 M2 M3 M4 M5 M6 M7 M8 M9
# The timer writes times in the libraries' unit, which is ps in this kit
HANDOFF_PERIOD_CHECK = python3 flow/check_handoff.py period --clock clk --period $(CLK_PERIOD)

# Compare the abstract with the final DEF, the core clock with the grade's, and every view with the flat block
handoff-check: $(HANDOFF_FILES) $(HANDOFF_TABLES)
	$(HANDOFF_LEF_CHECK) --lef $(H).lef 2>&1 | tee $(HANDOFF_CHECK_DIR)/lef.txt
	$(HANDOFF_PERIOD_CHECK) --sdc $(H)_func.sdc 2>&1 | tee $(HANDOFF_CHECK_DIR)/period.txt
	$(call handoff_compare,$(HANDOFF_CHECK_DIR))

# The check must reject the fast view read as the slow one, and an abstract without the port cfg_ack
HANDOFF_BAD := $(HANDOFF_DIR)/bad
handoff-check-fails: $(HANDOFF_FILES) $(HANDOFF_TABLES)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_CHECK_DIR)/*.tsv $(HANDOFF_BAD)/
	$(call read_view,$(H)_func_FF.lib,$(H).lef,$(H)_func.sdc,$(HANDOFF_BAD)/view_func_SS.tsv)
	! $(call handoff_compare,$(HANDOFF_BAD))
	@echo "The view check rejects the fast view read as the slow one, as it must"
	awk '/^  PIN cfg_ack$$/ { skip = 1 } !skip { print } /^  END cfg_ack$$/ { skip = 0 }' $(H).lef > $(HANDOFF_BAD)/$(TOP).lef
	! cmp -s $(H).lef $(HANDOFF_BAD)/$(TOP).lef
	! $(HANDOFF_LEF_CHECK) --lef $(HANDOFF_BAD)/$(TOP).lef
	@echo "The abstract check rejects the abstract without cfg_ack, as it must"
	awk '/^create_clock -name clk / { $$5 = sprintf("%.6f", $$5 * 1.25) } { print }' $(H)_func.sdc > $(HANDOFF_BAD)/$(TOP)_func.sdc
	! cmp -s $(H)_func.sdc $(HANDOFF_BAD)/$(TOP)_func.sdc
	! $(HANDOFF_PERIOD_CHECK) --sdc $(HANDOFF_BAD)/$(TOP)_func.sdc
	@echo "The period check rejects the constraints with clk 25% slow, as it must"

# The view writer must raise a check that the timer puts 5 ps above the model, and must stop on a check that
# the model lacks
handoff-raise-fails: $(H)_func_SS.lib
	mkdir -p $(HANDOFF_BAD)
	awk -F '\t' -v OFS='\t' '$$1 == "cfg_we" && $$2 == "setup" && $$3 == "cfg_clk" && $$4 == "rise" \
		{ $$5 = sprintf("%.2f", $$5 + 5) } { print }' $(HANDOFF_MODEL_DIR)/func_SS_0.tsv > $(HANDOFF_BAD)/raised_0.tsv
	! cmp -s $(HANDOFF_MODEL_DIR)/func_SS_0.tsv $(HANDOFF_BAD)/raised_0.tsv
	python3 flow/raise_checks.py --model $(HANDOFF_MODEL_DIR)/func_SS.lib --checks 0=$(HANDOFF_BAD)/raised_0.tsv \
		--output $(HANDOFF_BAD)/raised.lib | tee $(HANDOFF_BAD)/raised.txt
	grep -q '^Raised setup of cfg_we against cfg_clk, rise, by 5\.0[0-9] ps' $(HANDOFF_BAD)/raised.txt
	@echo "The view writer raises the check of cfg_we that the timer puts 5 ps higher, as it must"
	awk 'NR == 2 { print "no_such_port\tsetup\tclk\trise\t1.00\tnone" } { print }' \
		$(HANDOFF_MODEL_DIR)/func_SS_0.tsv > $(HANDOFF_BAD)/lost_0.tsv
	! python3 flow/raise_checks.py --model $(HANDOFF_MODEL_DIR)/func_SS.lib --checks 0=$(HANDOFF_BAD)/lost_0.tsv \
		--output $(HANDOFF_BAD)/lost.lib
	@echo "The view writer stops on a check that the model lacks, as it must"

# Smallest case of the views' short setup checks: the clk setup of m_axis_tready at SS in func mode, from the
# timer and from the model, with the mode's derates, with the full adders' CON to SN arcs cut, and with no
# early derate on the clock paths
HANDOFF_REPRO_DIR := $(HANDOFF_DIR)/repro
handoff-repro: $(L)/14_final.odb $(H)_SS.spef flow/handoff_repro.tcl flow/handoff_arcs.tcl | $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_REPRO_DIR)
	THREADS=$(HANDOFF_THREADS) VIEW_DB=$(L)/14_final.odb VIEW_SPEF=$(H)_SS.spef VIEW_LIBS="$(SS_LIBS)" \
		VIEW_SDC=constraints/func.sdc REPRO_PORT=m_axis_tready REPRO_GATE=u_report.u_out_gate.u_cell \
		REPRO_DIR=$(HANDOFF_REPRO_DIR) REPRO_OUT=$(HANDOFF_REPRO_DIR)/repro.txt \
		$(PNR) flow/handoff_repro.tcl 2>&1 | tee $(HANDOFF_REPRO_DIR)/repro.log
	test -s $(HANDOFF_REPRO_DIR)/repro.txt

# Compare the abstract with the reference in outline, pins, edges, layers and shapes. A missing reference fails.
HANDOFF_DROPIN = python3 flow/check_handoff.py dropin
define handoff_dropin
$(HANDOFF_DROPIN) --lef $(H).lef --reference $(HANDOFF_REFERENCE) 2>&1 | tee $(HANDOFF_CHECK_DIR)/dropin.txt
endef
handoff-dropin: $(H).lef | $(HANDOFF_CHECK_DIR)
	$(handoff_dropin)

# The comparison must reject a copy of the abstract with cfg_ack moved east by one M7 track (64 nm), and
# must fail when the reference is missing
handoff-dropin-fails: $(H).lef | $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_BAD) && rm -f $(HANDOFF_BAD)/missing.lef
	awk '/^  PIN cfg_ack$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.064); \
		$$4 = sprintf("%.3f", $$4 + 0.064) } /^  END cfg_ack$$/ { pin = 0 } { print }' $(H).lef > $(HANDOFF_BAD)/moved.lef
	! cmp -s $(H).lef $(HANDOFF_BAD)/moved.lef
	! $(HANDOFF_DROPIN) --lef $(HANDOFF_BAD)/moved.lef --reference $(H).lef 2>&1 | tee $(HANDOFF_BAD)/dropin.txt
	grep -q '^FAULT pin cfg_ack: extra M7' $(HANDOFF_BAD)/dropin.txt
	@echo "The drop-in comparison rejects the abstract with cfg_ack moved by one track, as it must"
	! $(HANDOFF_DROPIN) --lef $(H).lef --reference $(HANDOFF_BAD)/missing.lef
	@echo "The drop-in comparison fails without its reference, as it must"
