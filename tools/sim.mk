# Testbench runs in Verilator and Poppy

BENCH_BUILD ?= build/bench
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(BENCH_RTL) $(wildcard tb/models/*.sv) tb/tb_ssb_tracker.sv
BENCH_TESTS ?= $(basename $(notdir $(wildcard tests/cases/*.case)))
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
