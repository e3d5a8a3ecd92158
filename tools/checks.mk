# Project checks of the netlist and layout

CHECK_NETLIST ?= $(BUILD)/14_final.v
FLOORPLAN_DEF ?= $(BUILD)/3_scan_swap.def
FINAL_DEF ?= $(BUILD)/14_final.def
CLOCK_DEF ?= $(FINAL_DEF)
SPEF_SS ?=
SPEF_TT ?=
SPEF_FF ?=
CHECK_SIM_THREADS ?= 2

# Limits. The starting utilization band comes from the grade.
SLVT_SHARE_MAX := 35
CLOCK_LIMITS ?= checks/clock_limits$(GRADE_SUFFIX).tcl

SCAN_CHAINS := $(shell sed -n 's/^set scan_chains //p' flow/settings.tcl)
CELL_LIBS := $(filter-out $(MACRO_LIBS),$(SS_LIBS))
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
CHECK_MODELS := $(CHECK_DIR)/cells.v
SIM := poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) -nospecify
OPENROAD := openroad -no_init -no_splash -exit
LAYOUT_ENV = CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)"

.PHONY: checks check-scan check-reset check-cells check-clocks
.PHONY: checks-fail check-scan-fails check-reset-fails check-cells-fails check-clocks-fails

# Cell models from the slow Liberty, since every corner has the same functions
$(CHECK_MODELS): checks/cell_models.py $(CELL_LIBS)
	mkdir -p $(@D)
	python3 checks/cell_models.py --output $@ $(CELL_LIBS) --lef $(CELL_LEFS)

# Scan shift: trace the chains of netlist $(1), then shift a pattern through each, in folder $(2)
define scan_shift
test -f $(1) || { echo "check-scan: no netlist $(1)"; exit 1; }; \
	mkdir -p $(2) && \
	python3 -B checks/scan_chains.py --netlist $(1) --top $(TOP) --chains $(SCAN_CHAINS) \
		--clocks clk $$(($(SCAN_CHAINS) - 1))=cfg_clk --libs $(SS_LIBS) --include $(2)/chains.svh \
		2>&1 | tee $(2)/chains.log && \
	$(SIM) checks/scan_shift_tb.sv -I $(2) $(CHECK_MODELS) $(MACRO_MODELS) $(1) --top scan_shift_tb \
		2>&1 | tee $(2)/shift.log
endef

# Four-state run of netlist $(1) from an unknown start through both resets, in folder $(2)
define reset_x
test -f $(1) || { echo "check-reset: no netlist $(1)"; exit 1; }; \
	mkdir -p $(2) && \
	$(SIM) checks/reset_x_tb.sv $(CHECK_MODELS) $(MACRO_MODELS) $(1) --top reset_x_tb 2>&1 | tee $(2)/reset.log
endef

# Utilization and threshold mix of layout $(1) at stage $(2), with limits $(3), logged to $(4)
define cell_mix
$(LAYOUT_ENV) CHECK_DEF=$(1) CHECK_STAGE=$(2) $(3) $(OPENROAD) checks/cell_mix.tcl 2>&1 | tee $(4)
endef

# Clock trees of layout $(1) at corner $(2) in mode $(3), with SDC $(4) and limits $(6), logged to $(5)
define clock_tree
$(LAYOUT_ENV) CHECK_DEF=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_SDC=$(4) CHECK_CLOCK_LIMITS=$(or $(6),$(CLOCK_LIMITS)) \
	CHECK_LIBS="$($(2)_LIBS)" CHECK_SPEF="$(SPEF_$(2))" CHECK_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CHECK_WORK=$(dir $(5)) \
	$(OPENROAD) checks/clock_tree.tcl 2>&1 | grep -v STA-1212 | tee $(5)
endef

check-scan: $(CHECK_MODELS)
	$(call scan_shift,$(CHECK_NETLIST),$(CHECK_DIR)/scan)

check-reset: $(CHECK_MODELS)
	$(call reset_x,$(CHECK_NETLIST),$(CHECK_DIR)/reset)

check-cells:
	mkdir -p $(CHECK_DIR)
	$(call cell_mix,$(FLOORPLAN_DEF),starting,CHECK_UTILIZATION_MIN=$(STARTING_UTILIZATION_MIN) \
		CHECK_UTILIZATION_MAX=$(STARTING_UTILIZATION_MAX),$(CHECK_DIR)/starting_cells.log)
	$(call cell_mix,$(FINAL_DEF),final,CHECK_SLVT_MAX=$(SLVT_SHARE_MAX),$(CHECK_DIR)/final_cells.log)

CLOCK_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(CHECK_DIR)/clocks/$(corner)_$(mode).log))
check-clocks: $(CLOCK_RUNS)
corner_of = $(word 1,$(subst _, ,$(1)))
mode_of = $(word 2,$(subst _, ,$(1)))
$(CHECK_DIR)/clocks/%.log: FORCE
	mkdir -p $(@D)
	$(call clock_tree,$(CLOCK_DEF),$(call corner_of,$*),$(call mode_of,$*),constraints/$(call mode_of,$*).sdc,$@.tmp)
	mv $@.tmp $@

checks: check-scan check-reset check-cells check-clocks

# Each check must fail on a copy of its input with one planted fault
BAD := $(CHECK_DIR)/bad

check-scan-fails: $(CHECK_MODELS)
	mkdir -p $(BAD)
	python3 checks/bad_inputs.py cut-chain $(CHECK_NETLIST) $(BAD)/cut_chain.v
	! ( $(call scan_shift,$(BAD)/cut_chain.v,$(BAD)/cut_chain) )
	grep -q 'breaks after' $(BAD)/cut_chain/chains.log
	python3 checks/bad_inputs.py tie-scan-enable $(CHECK_NETLIST) $(BAD)/tied_enable.v
	! ( $(call scan_shift,$(BAD)/tied_enable.v,$(BAD)/tied_enable) )
	grep -q 'SCAN SHIFT FAIL' $(BAD)/tied_enable/shift.log
	@echo "check-scan rejects a cut chain and a flip-flop with its scan enable tied low, as it must"

check-reset-fails: $(CHECK_MODELS)
	mkdir -p $(BAD)
	python3 checks/bad_inputs.py float-output $(CHECK_NETLIST) $(BAD)/floating_output.v --port dfe_valid
	! ( $(call reset_x,$(BAD)/floating_output.v,$(BAD)/floating_output) )
	grep -q 'dfe_valid is z after the core reset' $(BAD)/floating_output/reset.log
	@echo "check-reset rejects a netlist whose dfe_valid is unknown, as it must"

check-cells-fails:
	mkdir -p $(BAD)
	python3 checks/bad_inputs.py shrink-core $(FLOORPLAN_DEF) $(BAD)/small_core.def
	! ( $(call cell_mix,$(BAD)/small_core.def,starting,CHECK_UTILIZATION_MIN=$(STARTING_UTILIZATION_MIN) \
		CHECK_UTILIZATION_MAX=$(STARTING_UTILIZATION_MAX),$(BAD)/small_core.log) )
	grep -q 'starting_utilization_pct .* FAIL' $(BAD)/small_core.log
	python3 checks/bad_inputs.py slvt $(FINAL_DEF) $(BAD)/slvt.def
	! ( $(call cell_mix,$(BAD)/slvt.def,final,CHECK_SLVT_MAX=$(SLVT_SHARE_MAX),$(BAD)/slvt.log) )
	grep -q 'final_slvt_share_pct .* FAIL' $(BAD)/slvt.log
	@echo "check-cells rejects a core a fifth smaller and a layout with every RVT cell made SLVT, as it must"

# The second case needs a layout with a clock tree, in which it sets a clock-path slew limit of 1 ps.
# The third plants 200 ps on the second-level buffer that drives a quarter of the clk tree, and raises the clk
# insertion and skew limits to 350 and 100 ps, which the tree as built meets, so that only the planted delay fails them.
# A weaker cell swapped into the layout would leave its routed pins off the new pin shapes and break the extraction.
# The fourth sets the clk root buffer to 45 ps, about 24 ps over its own delay at SS, which moves every clk arrival
# and so the mean at the port registers out of its 10 ps window, while insertion and skew stay within their limits.
CLOCK_SLOW_BUFFER := clkbuf_2_0__f_clk
CLOCK_ROOT_BUFFER := clkbuf_0_clk
check-clocks-fails:
	mkdir -p $(BAD)
	! ( $(call clock_tree,$(FLOORPLAN_DEF),SS,func,constraints/func.sdc,$(BAD)/no_tree.log) )
	grep -q 'clk_tree_func_SS none FAIL' $(BAD)/no_tree.log
	printf 'source constraints/func.sdc\nset_max_transition -clock_path 1 [all_clocks]\n' > $(BAD)/tight_slew.sdc
	! ( $(call clock_tree,$(CLOCK_DEF),SS,func,$(BAD)/tight_slew.sdc,$(BAD)/tight_slew.log) )
	grep -q 'clk_tree_slew_func_SS_ps .* max 1 FAIL' $(BAD)/tight_slew.log
	printf 'source constraints/func.sdc\nset_assigned_delay -cell -from $(CLOCK_SLOW_BUFFER)/A -to $(CLOCK_SLOW_BUFFER)/Y 200\n' \
		> $(BAD)/slow_branch.sdc
	printf 'source $(CLOCK_LIMITS)\nset clock_limits [linsert $$clock_limits 0 clk insertion * * 350 clk skew * * 100]\n' \
		> $(BAD)/loose_limits.tcl
	! ( $(call clock_tree,$(CLOCK_DEF),SS,func,$(BAD)/slow_branch.sdc,$(BAD)/slow_branch.log,$(BAD)/loose_limits.tcl) )
	grep -q 'clk_insertion_func_SS_ps .* max 350 FAIL' $(BAD)/slow_branch.log
	grep -q 'clk_skew_func_SS_ps .* max 100 FAIL' $(BAD)/slow_branch.log
	printf 'source constraints/func.sdc\nset_assigned_delay -cell -from $(CLOCK_ROOT_BUFFER)/A -to $(CLOCK_ROOT_BUFFER)/Y 45\n' \
		> $(BAD)/late_root.sdc
	! ( $(call clock_tree,$(CLOCK_DEF),SS,func,$(BAD)/late_root.sdc,$(BAD)/late_root.log) )
	grep -q 'clk_arrival_func_SS_ps .* FAIL' $(BAD)/late_root.log
	grep -q 'clk_insertion_func_SS_ps .* pass' $(BAD)/late_root.log
	grep -q 'clk_skew_func_SS_ps .* pass' $(BAD)/late_root.log
	@echo "check-clocks rejects a layout without a clock tree, a tree over a clock-path slew limit, a tree with" \
		"200 ps planted in one branch over its insertion and skew limits, and a late root that moves the mean" \
		"arrival at the port registers out of its window, as it must"

# A derivative's clock check holds its figures 5% inside the specification's limits. It must reject a clock pin read
# at 38.5 ps at FF, which the specification's 40 ps passes, and the released limits must pass that same figure.
CLOCK_MARGIN_PIN ?= u_power.u_part_gate.u_cell/CLK
.PHONY: check-clocks-margin-fails
check-clocks-margin-fails:
	mkdir -p $(BAD)
	printf 'source constraints/func.sdc\nset_assigned_transition 38.5 [get_pins $(CLOCK_MARGIN_PIN)]\n' > $(BAD)/slow_pin.sdc
	! ( $(call clock_tree,$(CLOCK_DEF),FF,func,$(BAD)/slow_pin.sdc,$(BAD)/slow_pin.log) )
	grep -q 'clk_sink_slew_func_FF_ps 38.5 max 38 FAIL' $(BAD)/slow_pin.log
	-( $(call clock_tree,$(CLOCK_DEF),FF,func,$(BAD)/slow_pin.sdc,$(BAD)/slow_pin_released.log,checks/clock_limits.tcl) )
	grep -q 'clk_sink_slew_func_FF_ps 38.5 max 40 pass' $(BAD)/slow_pin_released.log
	@echo "check-clocks rejects a clock pin at 38.5 ps at FF under the derivative's 5% margin, which the" \
		"specification's limit of 40 ps passes, as it must"

checks-fail: check-scan-fails check-reset-fails check-cells-fails check-clocks-fails
