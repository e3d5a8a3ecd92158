# Tool commands and options of the flow

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Layout stages, one script a run
PNR := laypnr -exit

# Synthesis at the slow corner
SYNTH_INPUTS := tools/synth.tcl
define run_synthesis
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD)/1_synth SYNTH_THREADS=$(THREADS) SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SYNTH_LIBS="$(SS_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	gatesyn tools/synth.tcl 2>&1 | tee $(BUILD)/logs/1_synth.log
endef

# The timer only warns of a constraint that matches nothing, so such a line in a stage's log stops the flow
define unmatched_constraints
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(1); then echo "Constraints match nothing, see $(1)"; exit 1; fi
endef

# Equivalence of the stitched netlist with the RTL, scan held off and the scan outputs taken away.
# The checker refuses paths through symbolic links and inputs in its own folder.
EQUIV_DIR = $(realpath $(BUILD))/equivalence
EQUIV_NETLIST = $(BUILD)/5_scan_stitch.v
define run_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/1_synth/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
	python3 tools/equivalence.py --netlist $(EQUIV_NETLIST) --top $(TOP) --libs $(SS_LIBS) \
		--clocks clk cfg_clk --remove-port scan_out --threads $(THREADS) --folder $(EQUIV_DIR)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml 2>&1 | tee $(realpath $(BUILD))/logs/equivalence.log
endef

# Equivalence of a hand-made mutant with the RTL, on the unit of sequencer, loops and report, both designs
# after a reset. The checker proves the reset value of the snapshot's DUMP unseen; the second target shows it
# finding a mutant that does change an output.
MUTANT_UNIT := rtl/clock_gate.sv rtl/sequencer.sv rtl/track_loops.sv rtl/report.sv tb/units/snapshot_unit.sv
define prove_mutant
	python3 tools/prove_mutant.py --top snapshot_unit --files $(MUTANT_UNIT) --mutate rtl/sequencer.sv --reset rst \
		--clock clk --libs $(SS_LIBS) --dont-use "$(DONT_USE)" --sdc $(SDC) --threads 4 $(1)
endef

.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	$(call prove_mutant,--name sequencer-snap-dump-reset --folder build/mut_proof/snap_dump_reset \
		--old "snap_dump <= 1'b0;" --new "snap_dump <= 1'b1;" --expect equivalent)

mutant-proofs-fails:
	$(call prove_mutant,--name sequencer-update-count-step --folder build/mut_proof/update_count_step \
		--old "update_count <= update_count + 16'd1;" --new "update_count <= update_count + 16'd2;" --expect different)
