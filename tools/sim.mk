# Testbench runs in Verilator and Poppy

BENCH_BUILD ?= build/bench
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(BENCH_RTL) $(wildcard tb/models/*.sv) tb/tb_ssb_tracker.sv
# The runs of the design description. A listed miss has a case file of its own but no run there.
BENCH_TESTS ?= $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SEED ?= 1

.PHONY: cases bench bench-poppy bench-random

cases:
	python3 tests/cases/gen_cases.py

$(BENCH_BUILD)/verilator/tb: $(BENCH_FILES) $(wildcard tb/*.svh)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --top tb_ssb_tracker -Itb \
		$(BENCH_FILES) --Mdir $(BENCH_BUILD)/verilator -o tb > $(BENCH_BUILD)/verilator/build.log

# Run every case and stop at the first that does not end in BENCH PASS
bench: $(BENCH_BUILD)/verilator/tb
	@for test in $(BENCH_TESTS); do \
		$(BENCH_BUILD)/verilator/tb +test=$$test +period_ns=1 > $(BENCH_BUILD)/$$test.log 2>&1; \
		result=$$(tail -n 20 $(BENCH_BUILD)/$$test.log | grep BENCH); \
		echo "bench: $$test $$result"; \
		[ "$$result" = "BENCH PASS" ] || exit 1; \
	done

$(BENCH_BUILD)/poppy/files.f: $(BENCH_FILES) $(wildcard tb/*.svh)
	mkdir -p $(BENCH_BUILD)/poppy
	printf '%s\n' $(BENCH_FILES) > $@

# Poppy runs four-state and exits 1 on a failed assertion
bench-poppy: $(BENCH_BUILD)/poppy/files.f
	@for test in $(BENCH_TESTS); do \
		poppy sim -f $(BENCH_BUILD)/poppy/files.f -I tb --top tb_ssb_tracker --timescale 1ns/1ps \
			--seed $(BENCH_SEED) --threads 1 +test=$$test +period_ns=1 > $(BENCH_BUILD)/poppy/$$test.log 2>&1; \
		status=$$?; \
		result=$$(tail -n 20 $(BENCH_BUILD)/poppy/$$test.log | grep BENCH); \
		echo "bench-poppy: $$test $$result, exit $$status"; \
		[ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || exit 1; \
	done

# Every case in Poppy from a random start state of the design, whose assertions are dropped because
# a random state may hold the synchronized reset low before the pin has been sampled
bench-random: $(BENCH_BUILD)/poppy/files.f
	@for test in $(BENCH_TESTS); do \
		poppy sim -f $(BENCH_BUILD)/poppy/files.f -I tb --top tb_ssb_tracker --timescale 1ns/1ps \
			--seed $(BENCH_SEED) --threads 1 --two-state=random:$(BENCH_SEED) --two-state-module ssb_tracker \
			--two-state-no-assert +test=$$test +period_ns=1 > $(BENCH_BUILD)/poppy/$$test.random.log 2>&1; \
		status=$$?; \
		result=$$(tail -n 20 $(BENCH_BUILD)/poppy/$$test.random.log | grep BENCH); \
		echo "bench-random: $$test $$result, exit $$status"; \
		[ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || exit 1; \
	done

# Run one bench run of the patched copy in folder $(1) in Poppy, with plusargs $(3), into log $(2). A run that
# ends in BENCH FAIL still exits 0, so the caller judges the log, and a simulator error is only printed.
define copy_bench
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json > $(1)/files.f
printf '%s\n' $(1)/tb/models/*.sv $(1)/tb/tb_ssb_tracker.sv >> $(1)/files.f
$(SIM) -f $(1)/files.f -I $(1) -I $(1)/tb --top tb_ssb_tracker --timescale 1ns/1ps $(3) > $(2) 2>&1 \
	|| echo "copy_bench: the simulator exited $$?"
endef

# Listed misses of the frozen RTL, each a case with no run in the design description. Each must fail with its
# listed line, so the target fails once the design passes it. Verilator evaluates the RTL's concurrent
# assertions without --assert and stops the run at the first that fails, before BENCH PASS or BENCH FAIL, so a
# miss only has to end without BENCH PASS.
BENCH_MISSES := config_reset_at_issue config_reset_read_data scan_shift_mid_update
MISS_LINE_config_reset_at_issue := ERROR watchdog: no end after 9200 cycles
MISS_LINE_config_reset_read_data := ERROR read of 0000 gave 00000000, expected 53534254
MISS_LINE_scan_shift_mid_update := lane_array.sv:272: Assertion failed in tb_ssb_tracker.dut.u_lanes
MISS_BUILD ?= $(BENCH_BUILD)

# Run listed miss $(3) with bench $(1) into folder $(2)
define bench_miss
$(1) +test=$(3) +period_ns=1 > $(2)/$(3).log 2>&1; \
	result=$$(tail -n 20 $(2)/$(3).log | grep BENCH); \
	echo "bench-misses: $(3) $${result:-stopped without a BENCH line}"; \
	[ "$$result" != "BENCH PASS" ] || { echo "bench-misses: $(3) no longer fails, so its row in tb/pending is stale"; exit 1; }; \
	grep -m 1 -F '$(MISS_LINE_$(3))' $(2)/$(3).log || { echo "bench-misses: $(3) fails, but not with its listed line"; exit 1; }
endef
bench_misses = $(foreach test,$(BENCH_MISSES),$(call bench_miss,$(1),$(2),$(test));)

.PHONY: bench-misses bench-misses-fails
bench-misses: $(BENCH_BUILD)/verilator/tb
	$(call bench_misses,$(BENCH_BUILD)/verilator/tb,$(BENCH_BUILD))

# The same target must fail on a copy with the ECO 2 repair, on which every listed miss passes. The copy's
# testbench takes ECO 1's and ECO 2's testbench patches, as in the repaired levels, because the repaired read
# gate no longer opens in a configuration reset.
MISS_FIX := $(BENCH_BUILD)/miss_fix
MISS_FIX_PATCHES := eco/eco2/rtl.patch eco/eco1/tb.patch eco/eco2/tb.patch

# Run bench $(1) with plusargs $(2) into log $(3) and expect its last BENCH line to be $(4)
define chain_run
$(1) $(2) +period_ns=1 > $(3) 2>&1; \
	result=$$(tail -n 20 $(3) | grep BENCH); \
	echo "bench-misses-fails: $(2) $${result:-stopped without a BENCH line}"; \
	[ "$$result" = "$(4)" ] || { echo "bench-misses-fails: expected $(4)"; exit 1; }
endef

bench-misses-fails: $(BENCH_BUILD)/verilator/tb
	rm -rf $(MISS_FIX) && mkdir -p $(MISS_FIX)/obj $(MISS_FIX)/cases && cp -r rtl tb $(MISS_FIX)/
	@for file in $(MISS_FIX_PATCHES); do \
		echo "bench-misses-fails: applying $$file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(MISS_FIX) \
			-i $(CURDIR)/$$file || exit 1; \
	done
	! diff -rq rtl $(MISS_FIX)/rtl > /dev/null
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --top tb_ssb_tracker -I$(MISS_FIX)/tb -I$(MISS_FIX) \
		$(subst rtl/,$(MISS_FIX)/rtl/,$(BENCH_RTL)) $(MISS_FIX)/tb/models/*.sv $(MISS_FIX)/tb/tb_ssb_tracker.sv \
		--Mdir $(MISS_FIX)/obj -o tb > $(MISS_FIX)/build.log
	@for test in $(BENCH_MISSES); do \
		$(MISS_FIX)/obj/tb +test=$$test +period_ns=1 > $(MISS_FIX)/$$test.pass.log 2>&1; \
		result=$$(tail -n 20 $(MISS_FIX)/$$test.pass.log | grep BENCH); \
		echo "bench-misses-fails: $$test $${result:-stopped without a BENCH line} with the repair"; \
		[ "$$result" = "BENCH PASS" ] || exit 1; \
		grep -q 'read data gate left out' $(MISS_FIX)/$$test.pass.log || { echo "bench-misses-fails: not ECO 2's gate checks"; exit 1; }; \
	done
	! ( $(call bench_misses,$(MISS_FIX)/obj/tb,$(MISS_FIX)) )
	@echo "bench-misses rejects a design that passes the listed misses, as it must"

# Chain a case after itself, which ends past its watchdog limit counted from power-on, so it passes only with
# the limit counted from its own start
	@$(call chain_run,$(MISS_FIX)/obj/tb,+test=config_reset_at_issue +then=config_reset_at_issue,$(MISS_FIX)/twice.log,BENCH PASS)
	@[ $$(grep -c 'case config_reset_at_issue ended without errors in 5927 cycles' $(MISS_FIX)/twice.log) -eq 2 ]

# Expect a chained case with one wrong expected read to fail the run, and a chained case that is missing
	cp tests/cases/config_reset_at_issue.case $(MISS_FIX)/cases/
	sed '0,/^rd 0 53534254 ffffffff 53534254$$/s//rd 0 53534255 ffffffff 53534255/' \
		tests/cases/config_reset_at_issue.case > $(MISS_FIX)/cases/wrong_id.case
	! cmp -s tests/cases/config_reset_at_issue.case $(MISS_FIX)/cases/wrong_id.case
	@$(call chain_run,$(MISS_FIX)/obj/tb,+cases=$(MISS_FIX)/cases +test=config_reset_at_issue +then=wrong_id,$(MISS_FIX)/wrong.log,BENCH FAIL)
	grep -q 'case config_reset_at_issue ended without errors' $(MISS_FIX)/wrong.log
	grep -m 1 -F 'ERROR read of 0000 gave 53534254, expected 53534255' $(MISS_FIX)/wrong.log
	@$(call chain_run,$(MISS_FIX)/obj/tb,+test=config_reset_at_issue +then=missing_case,$(MISS_FIX)/missing.log,BENCH FAIL)
	grep -m 1 -F '[0] ERROR cannot open tests/cases/missing_case.case' $(MISS_FIX)/missing.log
	@echo "bench-misses-fails: a chained case is judged with its own watchdog, and a failed or missing one fails the run"
