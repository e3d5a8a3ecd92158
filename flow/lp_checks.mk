# Failing copies of the low-power drop-in

LP_FAILS := build/lp_fails
LP_FAILS_TEST ?= workload
LP_FAILS_JOBS ?= 4
LP_FAILS_SIGNOFF := build/signoff_lp_open

.PHONY: lp-bench-fails lp-bench-fails-early lp-bench-fails-open lp-goal-fails

# Run one bench run of copy $(1) in the simulator, into log $(2). The bench ends with BENCH FAIL and the
# simulator still exits 0, so the greps after each run judge it.
define lp_fails_bench
$(call copy_bench,$(1),$(2),+test=$(LP_FAILS_TEST) +cases=$(1)/tests/cases +period_ns=$(CLK_PERIOD_NS))
grep -m 3 -E '^\[[0-9]+\] ERROR' $(2) || true
grep -E 'SRAM clock edges with ce_in|^FIGURE sram_idle_edges|^BENCH' $(2)
endef

lp-bench-fails: lp-bench-fails-early lp-bench-fails-open lp-goal-fails

# Gate the capture banks from the D input of their chip enable register, through a wrapper of their own, so that
# each macro takes the edge before its chip enable rises
lp-bench-fails-early:
	rm -rf $(LP_FAILS)/early $(LP_FAILS)/early.*
	$(MAKE) --no-print-directory DERIVATIVE=lp LP_SOURCE=$(LP_FAILS)/early lp-source
	cp $(LP_FAILS)/early/rtl/capture.sv $(LP_FAILS)/early.capture.sv
	sed -i -E \
		-e 's/^(  assign access_bank = .*)$$/\1\n\n  logic [3:0] access_next;\n  assign access_next = (capture_write | step_valid) ? 4'\''d1 << access_bank : 4'\''d0;/' \
		-e 's/^(      access_enable <= )\(capture_write \| step_valid\) \? .*$$/\1access_next;/' \
		-e 's/^  sram_256x64 (u_bank[0-3]) \($$/  sram_256x64_early \1 (/' \
		-e 's/^(    \.enable     \(access_enable\[([0-3])\]\),)$$/\1\n    .gate_enable (access_next[\2]),/' \
		$(LP_FAILS)/early/rtl/capture.sv
	sed -E -e 's/^module sram_256x64 \($$/module sram_256x64_early (/' \
		-e 's/^(  input  logic        enable,)$$/\1\n  input  logic        gate_enable,/' \
		-e 's/^(    \.enable      )\(enable\),$$/\1(gate_enable),/' \
		$(LP_FAILS)/early/rtl/sram_256x64.sv >> $(LP_FAILS)/early/rtl/capture.sv
	test $$(grep -c '^  sram_256x64_early u_bank[0-3] ($$' $(LP_FAILS)/early/rtl/capture.sv) -eq 4
	test $$(grep -c '^    \.gate_enable (access_next\[[0-3]\]),$$' $(LP_FAILS)/early/rtl/capture.sv) -eq 4
	grep -q '^      access_enable <= access_next;$$' $(LP_FAILS)/early/rtl/capture.sv
	grep -q '^    \.enable      (gate_enable),$$' $(LP_FAILS)/early/rtl/capture.sv
	diff $(LP_FAILS)/early.capture.sv $(LP_FAILS)/early/rtl/capture.sv > $(LP_FAILS)/early.diff || true
	$(call lp_fails_bench,$(LP_FAILS)/early,$(LP_FAILS)/early.log)
	grep -q '^BENCH FAIL' $(LP_FAILS)/early.log
	grep -q '^FIGURE sram_idle_edges [1-9]' $(LP_FAILS)/early.log
	grep -q 'ERROR .* SRAM clock edges with ce_in not high outside reset, the first taken by u_capture\.u_bank' \
		$(LP_FAILS)/early.log
	@echo "The bench fails on capture banks gated by the next value of their chip enable, with idle SRAM edges, as it must"

# Hold the gate of reference bank 1 open, its enable tied high in a wrapper of its own
lp-bench-fails-open:
	rm -rf $(LP_FAILS)/open $(LP_FAILS)/open.*
	$(MAKE) --no-print-directory DERIVATIVE=lp LP_SOURCE=$(LP_FAILS)/open lp-source
	cp $(LP_FAILS)/open/rtl/ref_feed.sv $(LP_FAILS)/open.ref_feed.sv
	sed -i -E 's/^  sram_64x28 u_bank1 \($$/  sram_64x28_open u_bank1 (/' $(LP_FAILS)/open/rtl/ref_feed.sv
	sed -E -e 's/^module sram_64x28 \($$/module sram_64x28_open (/' \
		-e 's/^(    \.enable      )\(enable\),$$/\1(1'\''b1),/' \
		$(LP_FAILS)/open/rtl/sram_64x28.sv >> $(LP_FAILS)/open/rtl/ref_feed.sv
	grep -q '^  sram_64x28_open u_bank1 ($$' $(LP_FAILS)/open/rtl/ref_feed.sv
	grep -q "^    \.enable      (1'b1),$$" $(LP_FAILS)/open/rtl/ref_feed.sv
	diff $(LP_FAILS)/open.ref_feed.sv $(LP_FAILS)/open/rtl/ref_feed.sv > $(LP_FAILS)/open.diff || true
	$(call lp_fails_bench,$(LP_FAILS)/open,$(LP_FAILS)/open.log)
	grep -q '^BENCH FAIL' $(LP_FAILS)/open.log
	grep -q '^FIGURE sram_idle_edges [1-9]' $(LP_FAILS)/open.log
	grep -q 'ERROR .* SRAM clock edges with ce_in not high outside reset, the first taken by u_ref\.u_bank1\.u_sram' \
		$(LP_FAILS)/open.log
	@echo "The bench fails on reference bank 1 held open, with FIGURE sram_idle_edges above 0, as it must"

# Judge the goal bench_max_sram_idle_edges on the open copy in sign-off. Sign-off takes no figure from a run that
# fails, so the goal ends in error there, and the workload's log in sign-off's own build must show the count.
LP_FAILS_WORKLOAD := $(LP_FAILS_SIGNOFF)/bench/run.test=workload,cases=cases.log
lp-goal-fails: lp-bench-fails-open
	! signoff run signoff/ssb_tracker_lp.toml -D source=$(LP_FAILS)/open -j $(LP_FAILS_JOBS) --out $(LP_FAILS_SIGNOFF) \
		--only bench,goals > $(LP_FAILS)/open.signoff.log 2>&1
	grep -E '^[A-Z]+ +(bench|goals) |bench_max_sram_idle_edges|^SIGNOFF' $(LP_FAILS)/open.signoff.log
	grep -Eq '^SIGNOFF FAIL ' $(LP_FAILS)/open.signoff.log
	grep -Eq '^(FAIL|ERROR) +goals ' $(LP_FAILS)/open.signoff.log
	grep -Eq '^ +(fail|error) bench_max_sram_idle_edges: ' $(LP_FAILS)/open.signoff.log
	grep -E '^FIGURE sram_idle_edges [1-9]|ERROR [0-9]+ SRAM clock edges' '$(LP_FAILS_WORKLOAD)'
	grep -q 'the first taken by u_ref\.u_bank1\.u_sram' '$(LP_FAILS_WORKLOAD)'
	@echo "Sign-off fails the goal bench_max_sram_idle_edges on reference bank 1 held open, as it must"
