# Hand-made mutants in Verilator and Poppy

HAND_BUILD ?= build/hand_mutants
HAND_CATALOGUE ?= tests/mutants/hand_mutants.txt
HAND_MUTANTS ?=
HAND_BENCH := $(wildcard tb/models/*.sv) tb/tb_ssb_tracker.sv

# The bench build and runs of sim.mk, with {rtl} the mutant's copy of the design's files. Poppy's build is held
# to 3 threads because sign-off runs share the machine.
HAND_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --top tb_ssb_tracker -Itb \
	{rtl} $(HAND_BENCH) --Mdir {out} -o tb
HAND_POPPY := poppy sim -f {files} -I tb --top tb_ssb_tracker --timescale 1ns/1ps --seed $(BENCH_SEED) --threads 1 \
	--build-threads 3 +test={run} +period_ns=1

# Run the mutants of catalogue $(1) in folder $(2), one simulation at a time
hand_mutants = python3 tools/hand_mutants.py --catalogue $(1) --build $(2) --rtl $(BENCH_RTL) --bench $(HAND_BENCH) \
	--runs $(BENCH_TESTS) --simulator verilator '$(HAND_VERILATOR)' '{out}/tb +test={run} +period_ns=1' \
	--simulator poppy '' '$(HAND_POPPY)'

.PHONY: hand-mutants hand-mutants-fails hand-mutants-eco2
hand-mutants:
	mkdir -p $(HAND_BUILD)
	@$(call hand_mutants,$(HAND_CATALOGUE),$(HAND_BUILD)) --only $(HAND_MUTANTS) 2>&1 | tee $(HAND_BUILD)/hand_mutants.log

# The runner must reject a comment-only edit, which passes, an old text that occurs twice, and a mutant whose
# run fails without its listed line
HAND_FAILS := $(HAND_BUILD)/fails
hand-mutants-fails:
	rm -rf $(HAND_FAILS) && mkdir -p $(HAND_FAILS)
	printf '%s\n' 'mutant comment-only' 'runs test_mode' \
		'expect ERROR s_axis_tready 0, m_axis_tvalid 0, dfe_valid 0 just after rst_n rose in test mode' 'file reset_sync.sv' \
		'old // Synchronize assertion and release alike' 'new // Synchronize both edges of the reset' '' \
		'mutant shared-text' 'runs resets' 'expect ERROR' 'file report.sv' \
		'old .test_enable (scan_en),' "new .test_enable (1'b0)," '' \
		'mutant wrong-line' 'runs resets' 'expect ERROR chip enable of u_map.u_bank0.u_sram high while the tracker is idle' \
		'file report.sv' "old m_axis_tdata <= '0;" 'new m_axis_tdata <= report_next ? report_word : fifo_head;' \
		> $(HAND_FAILS)/catalogue.txt
	@! $(call hand_mutants,$(HAND_FAILS)/catalogue.txt,$(HAND_FAILS)) 2>&1 | tee $(HAND_FAILS)/runner.log
	grep -F 'comment-only verilator: test_mode BENCH PASS' $(HAND_FAILS)/runner.log
	grep -F 'comment-only poppy: test_mode BENCH PASS' $(HAND_FAILS)/runner.log
	grep -F "shared-text: '.test_enable (scan_en),' occurs 2 times" $(HAND_FAILS)/runner.log
	grep -F 'wrong-line verilator: resets BENCH FAIL, but without the listed line' $(HAND_FAILS)/runner.log
	grep -F 'wrong-line poppy: resets BENCH FAIL, but without the listed line' $(HAND_FAILS)/runner.log
	@echo "hand-mutants rejects a mutant that passes, an old text found twice and a run without its line, as it must"

# Hand-made mutants of the repaired copy, built from its RTL with its own bench and cases. Each run takes all the
# plusargs of the copy's design description and runs at both grades' clk periods, 1.0 and 0.8 ns.
HAND_ECO2_SOURCE ?= build/eco1
HAND_ECO2_BUILD ?= build/hand_mutants_eco2
HAND_ECO2_CATALOGUE ?= tests/mutants/hand_mutants_eco2.txt
HAND_ECO2_THREADS ?= 3
HAND_ECO2_RTL = $(shell python3 -c 'import json, sys; print(" ".join(path.replace(sys.argv[2] + "/", "", 1) \
	for path in json.load(open(sys.argv[1]))["files"]))' $(HAND_ECO2_SOURCE)/design.json $(HAND_ECO2_SOURCE))
HAND_ECO2_BENCH = $(wildcard $(HAND_ECO2_SOURCE)/tb/models/*.sv) $(HAND_ECO2_SOURCE)/tb/tb_ssb_tracker.sv
HAND_ECO2_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(HAND_ECO2_THREADS) \
	--top tb_ssb_tracker -I$(HAND_ECO2_SOURCE)/tb -I$(HAND_ECO2_SOURCE) {rtl} $(HAND_ECO2_BENCH) --Mdir {out} -o tb
HAND_ECO2_POPPY = poppy sim -f {files} -I $(HAND_ECO2_SOURCE)/tb -I $(HAND_ECO2_SOURCE) --top tb_ssb_tracker \
	--timescale 1ns/1ps --seed $(BENCH_SEED) --threads 1 --build-threads $(HAND_ECO2_THREADS) {plusargs}

hand-mutants-eco2:
	@test -f $(HAND_ECO2_SOURCE)/design.json || { echo "hand-mutants-eco2: no $(HAND_ECO2_SOURCE), run make ECO=eco1 eco-source"; exit 1; }
	mkdir -p $(HAND_ECO2_BUILD)
	@python3 tools/hand_mutants.py --catalogue $(HAND_ECO2_CATALOGUE) --build $(HAND_ECO2_BUILD) \
		--rtl-source $(HAND_ECO2_SOURCE)/rtl --rtl $(HAND_ECO2_RTL) --bench $(HAND_ECO2_BENCH) \
		--design $(HAND_ECO2_SOURCE)/design.json \
		--simulator verilator '$(HAND_ECO2_VERILATOR)' '{out}/tb {plusargs} +period_ns=1' \
		--simulator verilator-0.8 '' '{folder}/verilator/tb {plusargs} +period_ns=0.8' \
		--simulator poppy '' '$(HAND_ECO2_POPPY) +period_ns=1' \
		--simulator poppy-0.8 '' '$(HAND_ECO2_POPPY) +period_ns=0.8' \
		--only $(HAND_MUTANTS) 2>&1 | tee $(HAND_ECO2_BUILD)/hand_mutants.log
