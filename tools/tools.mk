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

# A proof run in folder $(1) that must not pass: its log ends in a difference or in no answer
define equivalence_not_passed
	grep -Eq 'Verdict: (NOT[- ]EQUIVALENT|INCONCLUSIVE)' $(1)/eqcheck.log
endef

# Equivalence of a hand-made mutant with the RTL on a unit of the design, both after a reset. The unit holds
# the modules that the mutant needs with every other input free, so a proof there holds in the whole design.
# Each proof of mutant-proofs has a control in mutant-proofs-fails, a mutant of the same unit that does change
# an output and must be found.
PROOF_THREADS := 3
PROOF_BUDGET := 900
PROOF_CLOCKS := clk
PROOF_RESETS := rst
PROOF_RESET_CYCLES := 2
PROOF_UNSET :=
define prove_mutant
	python3 tools/prove_mutant.py --top $(1) --files $(2) --mutate $(3) --reset $(PROOF_RESETS) \
		--reset-cycles $(PROOF_RESET_CYCLES) --clock $(PROOF_CLOCKS) --libs $(SS_LIBS) --dont-use "$(DONT_USE)" \
		--sdc $(SDC) --threads $(PROOF_THREADS) --budget $(PROOF_BUDGET) \
		$(if $(PROOF_UNSET),--unset-registers $(PROOF_UNSET)) $(4)
endef

# Sequencer, loops and report. The snapshot's TRACK, REPORT and DUMP are read only by the loops and the report,
# so the unit keeps them inside, and every accepted window start reloads them before either reads them.
SNAPSHOT_UNIT := rtl/clock_gate.sv rtl/sequencer.sv rtl/track_loops.sv rtl/report.sv tb/units/snapshot_unit.sv

# The same with the map, whose dump reads feed the report's buffer
DUMP_UNIT := $(SNAPSHOT_UNIT) rtl/sram_256x64.sv rtl/map_update.sv tb/units/dump_unit.sv

# Reference feed and lanes, and the same behind the sequencer and derotator
REFERENCE_UNIT := rtl/clock_gate.sv rtl/sram_64x28.sv rtl/ref_feed.sv rtl/lane.sv rtl/lane_array.sv \
	tb/units/reference_unit.sv
PASS_UNIT := rtl/clock_gate.sv rtl/sram_64x28.sv rtl/sincos_table.sv rtl/derotator.sv rtl/ref_feed.sv rtl/lane.sv \
	rtl/lane_array.sv rtl/sequencer.sv tb/units/pass_unit.sv

# Sequencer with the pipeline of a pass, from the reference feed to the map's offers
UPDATE_UNIT := rtl/clock_gate.sv rtl/sram_64x28.sv rtl/sram_256x64.sv rtl/ref_feed.sv rtl/lane.sv rtl/lane_array.sv \
	rtl/power_unit.sv rtl/map_update.sv rtl/sequencer.sv tb/units/update_unit.sv

# Register port with its reset synchronizers. The unit derives clk and cfg_clk from its own clk and holds
# them to their periods, and the reset pins to their minimum lengths.
PORT_UNIT := rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/cfg_port.sv tb/units/port_unit.sv

# The map, lanes, power unit and derotator hold data registers without a reset, the same in both designs
UNSET_PROOFS := mutant-proof-dump-sending mutant-proof-fails-dump-count mutant-proof-step-first-idle \
	mutant-proof-fails-step-first-pass mutant-proof-last-offer-hyp mutant-proof-fails-skipped-finish
$(UNSET_PROOFS): PROOF_UNSET := chosen_after_reset

# The port unit starts from a reset of both pins long enough for both clocks to set every register
PORT_PROOFS := mutant-proof-request-address-reset mutant-proof-fails-request-address
$(PORT_PROOFS): PROOF_RESETS := core_reset_request port_reset_request
$(PORT_PROOFS): PROOF_RESET_CYCLES := 40

MUTANT_PROOFS := mutant-proof-snap-dump-reset mutant-proof-snap-report-reset mutant-proof-snap-track-reset \
	mutant-proof-reference-last-reset mutant-proof-request-address-reset

# Proofs that the checker leaves undecided within the budget, so their mutants stay survivors. The target
# fails while any of them does.
MUTANT_PROOFS_OPEN := mutant-proof-dump-sending mutant-proof-step-first-idle mutant-proof-last-offer-hyp \
	mutant-proof-update-start-reset
MUTANT_PROOF_FAILS := mutant-proof-fails-update-count-step mutant-proof-fails-snap-report \
	mutant-proof-fails-snap-track mutant-proof-fails-dump-count mutant-proof-fails-reference-last \
	mutant-proof-fails-step-first-pass mutant-proof-fails-request-address \
	mutant-proof-fails-skipped-finish

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-fails $(MUTANT_PROOFS) $(MUTANT_PROOFS_OPEN) $(MUTANT_PROOF_FAILS)
mutant-proofs: $(MUTANT_PROOFS)
mutant-proofs-open: $(MUTANT_PROOFS_OPEN)
mutant-proofs-fails: $(MUTANT_PROOF_FAILS)

mutant-proof-snap-dump-reset:
	$(call prove_mutant,snapshot_unit,$(SNAPSHOT_UNIT),rtl/sequencer.sv,--name sequencer-snap-dump-reset \
		--folder build/mut_proof/snap_dump_reset --old "snap_dump <= 1'b0;" --new "snap_dump <= 1'b1;" --expect equivalent)

# The reset branch takes the register's value, as when the reset is lost from its condition
mutant-proof-snap-report-reset:
	$(call prove_mutant,snapshot_unit,$(SNAPSHOT_UNIT),rtl/sequencer.sv,--name sequencer-snap-report-reset \
		--folder build/mut_proof/snap_report_reset --old "snap_report <= 1'b0;" --new "snap_report <= cfg_report;" \
		--expect equivalent)

mutant-proof-snap-track-reset:
	$(call prove_mutant,snapshot_unit,$(SNAPSHOT_UNIT),rtl/sequencer.sv,--name sequencer-snap-track-reset \
		--folder build/mut_proof/snap_track_reset --old "snap_track <= 1'b0;" --new "snap_track <= 1'b1;" \
		--expect equivalent)

mutant-proof-fails-update-count-step:
	$(call prove_mutant,snapshot_unit,$(SNAPSHOT_UNIT),rtl/sequencer.sv,--name sequencer-update-count-step \
		--folder build/mut_proof/update_count_step --old "update_count <= update_count + 16'd1;" \
		--new "update_count <= update_count + 16'd2;" --expect different)

mutant-proof-fails-snap-report:
	$(call prove_mutant,snapshot_unit,$(SNAPSHOT_UNIT),rtl/sequencer.sv,--name sequencer-snap-report-set \
		--folder build/mut_proof/snap_report_set --old "snap_report <= cfg_report;" --new "snap_report <= 1'b1;" \
		--expect different)

mutant-proof-fails-snap-track:
	$(call prove_mutant,snapshot_unit,$(SNAPSHOT_UNIT),rtl/sequencer.sv,--name sequencer-snap-track-set \
		--folder build/mut_proof/snap_track_set --old "snap_track <= cfg_track;" --new "snap_track <= 1'b1;" \
		--expect different)

# A dump word reaches the buffer only while the dump is being sent, so the report need not test for it
mutant-proof-dump-sending:
	$(call prove_mutant,dump_unit,$(DUMP_UNIT),rtl/report.sv,--name report-dump-sending \
		--folder build/mut_proof/dump_sending \
		--old "assign load_dump = advance && !report_next && dump_sending && fifo_count != 3'd0;" \
		--new "assign load_dump = advance && !report_next && 1'b1 && fifo_count != 3'd0;" --expect equivalent)

mutant-proof-fails-dump-count:
	$(call prove_mutant,dump_unit,$(DUMP_UNIT),rtl/report.sv,--name report-dump-count \
		--folder build/mut_proof/dump_count \
		--old "assign load_dump = advance && !report_next && dump_sending && fifo_count != 3'd0;" \
		--new "assign load_dump = advance && !report_next && dump_sending && 1'b1;" --expect different)

# The pulse of a set reference_last runs down the lanes beside a low active, so no lane finishes
mutant-proof-reference-last-reset:
	$(call prove_mutant,reference_unit,$(REFERENCE_UNIT),rtl/ref_feed.sv,--name ref-feed-last-reset \
		--folder build/mut_proof/reference_last_reset --old "reference_last <= 1'b0;" --new "reference_last <= 1'b1;" \
		--expect equivalent)

mutant-proof-fails-reference-last:
	$(call prove_mutant,reference_unit,$(REFERENCE_UNIT),rtl/ref_feed.sv,--name ref-feed-last-active \
		--folder build/mut_proof/reference_last_active --old "reference_last <= flag_last[FLAG_STAGES-1];" \
		--new "reference_last <= flag_active[FLAG_STAGES-1];" --expect different)

# step_first set while no pass runs, which every pass start sets anyway. The reference feed loads its count
# from it only in the counting cycles of a pass, and the derotator takes it with step_valid.
mutant-proof-step-first-idle:
	$(call prove_mutant,pass_unit,$(PASS_UNIT),rtl/sequencer.sv,--name sequencer-step-first-idle \
		--folder build/mut_proof/step_first_idle --old "    end else if (step_valid) begin" \
		--new "    end else if (!step_valid) begin\n      step_first <= 1'b1;\n    end else begin" --expect equivalent)

mutant-proof-fails-step-first-pass:
	$(call prove_mutant,pass_unit,$(PASS_UNIT),rtl/sequencer.sv,--name sequencer-step-first-pass \
		--folder build/mut_proof/step_first_pass \
		--old "(step_valid & !pass_end) begin\n      step_first <= 1'b0;" \
		--new "(step_valid & !pass_end) begin\n      step_first <= 1'b1;" --expect different)

# The reset value of the request address reaches the core side only in the two clk cycles after the
# configuration reset clears the request, and the core side's own reset covers them
mutant-proof-request-address-reset:
	$(call prove_mutant,port_unit,$(PORT_UNIT),rtl/cfg_port.sv,--name cfg-port-request-address-reset \
		--folder build/mut_proof/request_address_reset --old "request_address <= '0;" \
		--new "request_address <= 16'h0800;" --expect equivalent)

mutant-proof-fails-request-address:
	$(call prove_mutant,port_unit,$(PORT_UNIT),rtl/cfg_port.sv,--name cfg-port-request-address-loaded \
		--folder build/mut_proof/request_address_loaded --old "request_address <= cfg_addr;" \
		--new "request_address <= cfg_addr ^ 16'h0800;" --expect different)

# In the drain the only offer of offset 127 of the last cell is that of hypothesis 15, because the passes
# run back to back and the pipeline does not stall
mutant-proof-last-offer-hyp:
	$(call prove_mutant,update_unit,$(UPDATE_UNIT),rtl/sequencer.sv,--name sequencer-last-offer-hyp \
		--folder build/mut_proof/last_offer_hyp --old "(offer_offset == 7'd127) & (offer_hyp == 4'd15)" \
		--new "(offer_offset == 7'd127) & 1'b1" --expect equivalent)

# A change of the last offer shows only after a whole update, deeper than the checker looks, so the control
# changes the finish of an update with both cells skipped, which then never ends
mutant-proof-fails-skipped-finish:
	$(call prove_mutant,update_unit,$(UPDATE_UNIT),rtl/sequencer.sv,--name sequencer-skipped-finish \
		--folder build/mut_proof/skipped_finish --old "(last_offer | (snap_skip == 2'b11))" \
		--new "(last_offer | (snap_skip == 2'b10))" --expect different)
# Mutants that take a reset away from a register whose readers are reset with it. The units hold their reset
# for 7 cycles from each request, the shortest run of the registered core reset that the minimum rst_n low time
# gives through the synchronizer. With the reset free in every cycle the checker finds both mutants.
LOOPS_RESET_UNIT := rtl/clock_gate.sv rtl/sequencer.sv rtl/track_loops.sv tb/units/reset_hold.sv \
	tb/units/loops_reset_unit.sv
POWER_RESET_UNIT := rtl/clock_gate.sv rtl/sequencer.sv rtl/power_unit.sv tb/units/reset_hold.sv \
	tb/units/power_reset_unit.sv
define prove_reset_mutant
	python3 tools/prove_mutant.py --top $(1) --files $(2) --mutate $(3) --reset reset_request --clock clk \
		--libs $(SS_LIBS) --dont-use "$(DONT_USE)" --sdc $(SDC) --threads 4 --budget 900 $(4)
endef

RESET_MUTANT_PROOFS := mutant-proof-step-valid-reset
RESET_MUTANT_PROOF_FAILS := mutant-proof-fails-step-valid-set mutant-proof-fails-update-start-long

.PHONY: $(RESET_MUTANT_PROOFS) $(RESET_MUTANT_PROOF_FAILS)
mutant-proofs: $(RESET_MUTANT_PROOFS)
mutant-proofs-fails: $(RESET_MUTANT_PROOF_FAILS)

# The reset branch takes the register's next value, as when the reset is lost from its condition
mutant-proof-step-valid-reset:
	$(call prove_reset_mutant,loops_reset_unit,$(LOOPS_RESET_UNIT),rtl/track_loops.sv,--name loops-step-valid-reset \
		--folder build/mut_proof/step_valid_reset --old "step_valid <= 1'b0;" --new "step_valid <= update_done;" \
		--expect equivalent)

# The checker ends this one INCONCLUSIVE (exit 2) after 6 to 9 minutes, having found no relation between the two
# update_start registers
mutant-proof-update-start-reset:
	$(call prove_reset_mutant,power_reset_unit,$(POWER_RESET_UNIT),rtl/sequencer.sv,--name sequencer-update-start-reset \
		--folder build/mut_proof/update_start_reset --old "update_start <= 1'b0;" \
		--new "update_start <= capture_end;" --expect equivalent)

mutant-proof-fails-step-valid-set:
	$(call prove_reset_mutant,loops_reset_unit,$(LOOPS_RESET_UNIT),rtl/track_loops.sv,--name loops-step-valid-set \
		--folder build/mut_proof/step_valid_set --old "step_valid <= 1'b0;" --new "step_valid <= 1'b1;" \
		--expect different)

# Hold the update start for a second cycle
mutant-proof-fails-update-start-long:
	$(call prove_reset_mutant,power_reset_unit,$(POWER_RESET_UNIT),rtl/sequencer.sv,--name sequencer-update-start-long \
		--folder build/mut_proof/update_start_long --old "update_start <= capture_end;" \
		--new "update_start <= capture_end | cand_clear[0];" --expect different)
