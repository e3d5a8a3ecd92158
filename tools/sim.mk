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

# Listed misses of the frozen RTL, each a case with no run in the design description. Each must end in
# BENCH FAIL with its listed line, so the target fails once the design passes it.
BENCH_MISSES := config_reset_at_issue
MISS_LINE_config_reset_at_issue := ERROR watchdog: no end after 7500 cycles
MISS_BUILD ?= $(BENCH_BUILD)

# Run listed miss $(3) with bench $(1) into folder $(2)
define bench_miss
$(1) +test=$(3) +period_ns=1 > $(2)/$(3).log 2>&1; \
	result=$$(tail -n 20 $(2)/$(3).log | grep BENCH); \
	echo "bench-misses: $(3) $$result"; \
	[ "$$result" = "BENCH FAIL" ] || { echo "bench-misses: $(3) no longer fails, so its row in tb/pending is stale"; exit 1; }; \
	grep -F '$(MISS_LINE_$(3))' $(2)/$(3).log || { echo "bench-misses: $(3) fails, but not with its listed line"; exit 1; }
endef
bench_misses = $(foreach test,$(BENCH_MISSES),$(call bench_miss,$(1),$(2),$(test));)

.PHONY: bench-misses bench-misses-fails
bench-misses: $(BENCH_BUILD)/verilator/tb
	$(call bench_misses,$(BENCH_BUILD)/verilator/tb,$(BENCH_BUILD))

# The same target must fail on a copy of the RTL whose register port clears its busy flag one cycle after any
# issue, which passes the listed miss
MISS_FIX := $(BENCH_BUILD)/miss_fix
bench-misses-fails: $(BENCH_BUILD)/verilator/tb
	rm -rf $(MISS_FIX) && mkdir -p $(MISS_FIX)/obj && cp -r rtl $(MISS_FIX)/rtl
	sed -i 's/^    end else if (drop_count == 3'\''d1) begin$$/    end else if (1'\''b1) begin/' $(MISS_FIX)/rtl/reg_file.sv
	! cmp -s rtl/reg_file.sv $(MISS_FIX)/rtl/reg_file.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --top tb_ssb_tracker -Itb \
		$(subst rtl/,$(MISS_FIX)/rtl/,$(BENCH_RTL)) $(wildcard tb/models/*.sv) tb/tb_ssb_tracker.sv \
		--Mdir $(MISS_FIX)/obj -o tb > $(MISS_FIX)/build.log
	! ( $(call bench_misses,$(MISS_FIX)/obj/tb,$(MISS_FIX)) )
	@echo "bench-misses rejects a design that passes the listed miss, as it must"
