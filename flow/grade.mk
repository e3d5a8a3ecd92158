# Speed grades
#
# GRADE is empty for the 1.0 GHz block and 1g25 for the 1.25 GHz grade. The grade chooses the core clock
# period, the build folders and the sign-off level; RTL, constraints and scripts are the same for both.
#
# The starting utilization band is in percent. The outline is derived for 56%, held to two points. The grade
# keeps the die of the 1.0 GHz block, so its netlist may start up to 62% as long as global route ends without
# overflow.

GRADE ?=

ifeq ($(GRADE),)
LEVEL := ssb_tracker
CLK_PERIOD := 1000
CLK_PERIOD_NS := 1.0
GRADE_SUFFIX :=
STARTING_UTILIZATION_MIN := 54
STARTING_UTILIZATION_MAX := 58
else ifeq ($(GRADE),1g25)
LEVEL := ssb_tracker_1g25
CLK_PERIOD := 800
CLK_PERIOD_NS := 0.8
GRADE_SUFFIX := _1g25
STARTING_UTILIZATION_MIN := 54
STARTING_UTILIZATION_MAX := 62
# Smallest leaf buffer of a port register's clock (flow/cts.tcl), which holds the clk mean arrival at the port
# registers inside its window at SS
PORT_LEAF_BUFFER := BUFx6f_ASAP7_75t_SL
else
$(error GRADE must be empty or 1g25, not $(GRADE))
endif

# Derivative, a new tape-out of ECO 1's function: empty for the released levels, compact for ssb_tracker_compact,
# the 1.0 GHz design on a die a fifth smaller, and lp for ssb_tracker_lp, the 1.0 GHz block's drop-in with its SRAM
# clocks gated. Each base layout is built from a patched copy of the design without ECO 2 by the same scripts, with
# its own settings in flow/$(DERIVATIVE).tcl, and the level carries ECO 2 in metal on it.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),)
DERIVATIVE_SETTINGS :=
else ifeq ($(DERIVATIVE),compact)
ifneq ($(GRADE)$(ECO),)
$(error DERIVATIVE=compact takes neither GRADE nor ECO)
endif
LEVEL := ssb_tracker_compact
GRADE_SUFFIX := _compact
STARTING_UTILIZATION_MIN := 68
STARTING_UTILIZATION_MAX := 72
OUTLINE := flow/outline_compact.tcl
DERIVATIVE_SETTINGS := flow/compact.tcl
DERIVATIVE_INPUTS := $(DERIVATIVE_SETTINGS) flow/pins_compact.tcl
CLOCK_LIMITS := checks/clock_limits_compact.tcl
# The outline holds the spares at the islands' pitch of the 1.0 GHz base, whose 95 islands took 187.0 um2 of
# 22,672 um2 of core, so their area follows the core's
OUTLINE_ARGS := --utilization 0.70 --spare-density 0.00825
DERIVATIVE_SOURCE := build/eco1_base
DERIVATIVE_REPAIRED := build/eco1
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(DERIVATIVE_SOURCE)/design.json)
else ifeq ($(DERIVATIVE),lp)
ifneq ($(GRADE)$(ECO),)
$(error DERIVATIVE=lp takes neither GRADE nor ECO)
endif
LEVEL := ssb_tracker_lp
GRADE_SUFFIX := _lp
DERIVATIVE_SETTINGS := flow/lp.tcl
DERIVATIVE_INPUTS := $(DERIVATIVE_SETTINGS) flow/cts_gated_srams.tcl
CLOCK_LIMITS := checks/clock_limits_lp.tcl
DERIVATIVE_SOURCE := build/lp_base
DERIVATIVE_REPAIRED := build/lp
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(DERIVATIVE_SOURCE)/design.json)
else
$(error DERIVATIVE must be empty, compact or lp, not $(DERIVATIVE))
endif

BUILD ?= build/flow$(GRADE_SUFFIX)
CHECK_DIR ?= build/checks$(GRADE_SUFFIX)
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml

# The constraints read the core clock period from the environment, and every layout stage the derivative's settings
export CLK_PERIOD GRADE PORT_LEAF_BUFFER DERIVATIVE_SETTINGS

# Design description of the grade: design.json with the core clock period of the grade. Sign-off runs the
# testbench and the power workload at the period that it names.
ifneq ($(DERIVATIVE),)
# The compact takes ECO 1's patched copies and their descriptions as they are, and the low-power drop-in its own
# copies, which flow/lp_source.mk writes. The base layout's netlist comes from the copy without ECO 2.
GRADE_DESIGN := $(DERIVATIVE_REPAIRED)/design.json
DERIVATIVE_DESIGN := $(DERIVATIVE_SOURCE)/design.json
ifeq ($(DERIVATIVE),compact)
$(GRADE_DESIGN) $(DERIVATIVE_DESIGN): FORCE
	$(MAKE) --no-print-directory DERIVATIVE= ECO=eco1 eco-source
endif
else ifeq ($(GRADE),)
GRADE_DESIGN :=
else
GRADE_DESIGN := build/designs/$(LEVEL).json
$(GRADE_DESIGN): design.json flow/grade_design.py flow/grade.mk
	mkdir -p $(@D)
	python3 flow/grade_design.py --design design.json --clock clk --period-ns $(CLK_PERIOD_NS) --output $@
endif

# Change of function made in metal on the base's layout: empty for the base, eco1 for ECO 1. The ECO's
# patched copy of the frozen design goes to build/ECO, and its layout beside the base's folder.
ECO ?=
ifeq ($(ECO),)
ECO_SUFFIX :=
else ifeq ($(ECO),eco1)
ECO_SUFFIX := _eco1
else
$(error ECO must be empty or eco1, not $(ECO))
endif
ECO_LEVEL := $(LEVEL)$(ECO_SUFFIX)
ECO_SOURCE := build/$(ECO)
ECO_BUILD := build/flow$(GRADE_SUFFIX)$(ECO_SUFFIX)

# A derivative's level is its base layout with ECO 2 in metal, beside the base's folder
ifneq ($(DERIVATIVE),)
ECO_SOURCE := $(DERIVATIVE_REPAIRED)
ECO_BUILD := $(BUILD)_eco2
endif
