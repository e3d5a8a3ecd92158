# Proofs with Yosys and ABC of the mutants that the equivalence checker left with no answer (tools/tools.mk,
# mutant-proofs-open), on units of tb/units with every other input free. Each proof has a control: a mutant of
# the same unit, or a false assertion of the same checker, that the same script must find.
FORMAL_BUILD := build/formal
FORMAL_BUDGET := 900
formal_proof = python3 tb/formal/prove.py $(1) --name $(2) --folder $(FORMAL_BUILD)/$(2) --clock clk \
	--budget $(FORMAL_BUDGET)

# Sequencer and power unit under resets of minimum length (7 cycles from each request)
FORMAL_POWER_RESET := rtl/clock_gate.sv rtl/sequencer.sv rtl/power_unit.sv tb/units/reset_hold.sv \
	tb/units/power_reset_unit.sv

# Sequencer, derotator and reference feed, whose outputs are all that the lanes take, with the signs masked
# by reference_valid
FORMAL_FEED := rtl/clock_gate.sv rtl/sram_64x28.sv rtl/sincos_table.sv rtl/derotator.sv rtl/ref_feed.sv \
	rtl/sequencer.sv tb/units/feed_unit.sv

# Sequencer, loops, report and map
FORMAL_DUMP := rtl/clock_gate.sv rtl/sequencer.sv rtl/track_loops.sv rtl/report.sv tb/units/snapshot_unit.sv \
	rtl/sram_256x64.sv rtl/map_update.sv tb/units/dump_unit.sv

# Sequencer, reference feed, lanes, power unit and map in the functional mode (scan_en held low)
FORMAL_UPDATE := rtl/clock_gate.sv rtl/sram_64x28.sv rtl/sram_256x64.sv rtl/ref_feed.sv rtl/lane.sv \
	rtl/lane_array.sv rtl/power_unit.sv rtl/map_update.sv rtl/sequencer.sv tb/units/update_unit.sv

FORMAL_PROOFS := formal-update-start-reset formal-step-first-idle formal-lanes-sign-mask formal-dump-sending \
	formal-last-offer-hyp
FORMAL_CONTROLS := formal-fails-update-start-long formal-fails-feed-port-done formal-fails-lanes-sign-active \
	formal-fails-dump-sending formal-fails-last-offer-skip formal-fails-last-offer-scan formal-fails-no-answer

.PHONY: formal-proofs formal-proofs-fails $(FORMAL_PROOFS) $(FORMAL_CONTROLS)
formal-proofs: $(FORMAL_PROOFS)
formal-proofs-fails: $(FORMAL_CONTROLS)

# update_start loses its reset: it may rise in the second cycle of a reset, when every register that reads it
# is held in reset too
formal-update-start-reset:
	$(call formal_proof,miter,update-start-reset) --top power_reset_unit --files $(FORMAL_POWER_RESET) \
		--reset reset_request --mutate rtl/sequencer.sv --old "update_start <= 1'b0;" \
		--new "update_start <= capture_end;" --expect proved

formal-fails-update-start-long:
	$(call formal_proof,miter,update-start-long) --top power_reset_unit --files $(FORMAL_POWER_RESET) \
		--reset reset_request --mutate rtl/sequencer.sv --old "update_start <= capture_end;" \
		--new "update_start <= capture_end | cand_clear[0];" --expect failed

# step_first set while no pass runs. It differs only from a reset to the next capture end, and then moves the
# reference feed's position counters only while count_valid is low; the next pass start reloads them. The
# proof compares the feed's outputs, with the signs masked as the lanes read them.
formal-step-first-idle:
	$(call formal_proof,miter,step-first-idle) --top feed_unit --files $(FORMAL_FEED) --reset rst \
		--mutate rtl/sequencer.sv --old "    end else if (step_valid) begin" \
		--new "    end else if (!step_valid) begin\n      step_first <= 1'b1;\n    end else begin" --expect proved

formal-fails-feed-port-done:
	$(call formal_proof,miter,feed-port-done) --top feed_unit --files $(FORMAL_FEED) --reset rst \
		--mutate rtl/ref_feed.sv --old "assign ref_port_done = port_stage[2];" \
		--new "assign ref_port_done = port_stage[1];" --expect failed

# The lanes read the reference signs only with reference_valid, so masking them changes no output. The checker
# holds two copies of the lanes, one with the signs masked, and proves their outputs equal with the lemmas that
# a lane's signs differ only where its valid bit is low and that its accumulators agree. The control masks the
# signs with reference_active instead, which free inputs can hold high while reference_valid is low.
FORMAL_LANES := rtl/clock_gate.sv rtl/lane.sv rtl/lane_array.sv tb/formal/lanes_sign.sv

formal-lanes-sign-mask:
	$(call formal_proof,invariant,lanes-sign-mask) --top lanes_sign_pair --files $(FORMAL_LANES) --reset rst \
		--expect proved

formal-fails-lanes-sign-active:
	$(call formal_proof,invariant,lanes-sign-active) --top lanes_sign_pair --files $(FORMAL_LANES) --reset rst \
		--mutate tb/formal/lanes_sign.sv --old ".reference_sign_i (reference_sign_i & reference_valid)," \
		--new ".reference_sign_i (reference_sign_i & reference_active)," --expect failed

# dump_sending left out of load_dump: the checker shows that the buffer holds words only while a dump is sent,
# so load_dump is the same with or without it. The control drops the report's priority from the same check.
formal-dump-sending:
	$(call formal_proof,invariant,dump-sending) --top dump_unit --files $(FORMAL_DUMP) tb/formal/dump_sending.sv \
		--reset rst --expect proved

formal-fails-dump-sending:
	$(call formal_proof,invariant,dump-sending-control) --top dump_unit \
		--files $(FORMAL_DUMP) tb/formal/dump_sending_control.sv --reset rst --expect failed

# Hypothesis 15 left out of the last offer: in the drain the only offer of offset 127 of the last cell is
# hypothesis 15's. The checker follows each pass's last-position mark through the feed, the lanes, the power
# unit and the map by its age in cycles. It holds only with scan_en low, as the functional mode has it: a
# scan_en pulse in a pass reloads the snapshot's span, and the bin count can then fall a hypothesis behind, which
# the scan control shows on the unit with scan_en free. The skip control drops the skipped update's term.
formal-last-offer-hyp:
	$(call formal_proof,invariant,last-offer-hyp) --top last_offer_unit \
		--files $(FORMAL_UPDATE) tb/units/last_offer_unit.sv tb/formal/last_offer.sv --reset rst --expect proved

formal-fails-last-offer-skip:
	$(call formal_proof,invariant,last-offer-skip) --top last_offer_unit \
		--files $(FORMAL_UPDATE) tb/units/last_offer_unit.sv tb/formal/last_offer_control.sv --reset rst \
		--expect failed

formal-fails-last-offer-scan:
	$(call formal_proof,invariant,last-offer-scan) --top update_unit --files $(FORMAL_UPDATE) tb/formal/last_offer.sv \
		--reset rst --expect failed

# A proof that runs out of time is no answer and fails, even where the mutant is equivalent
formal-fails-no-answer:
	! $(call formal_proof,miter,no-answer) --top feed_unit --files $(FORMAL_FEED) --reset rst \
		--mutate rtl/sequencer.sv --old "    end else if (step_valid) begin" \
		--new "    end else if (!step_valid) begin\n      step_first <= 1'b1;\n    end else begin" --expect proved \
		--budget 5
	grep -q "no answer within the budget" $(FORMAL_BUILD)/no-answer/abc.log
