# Patched copy of the frozen design

ECO_PATCH_DIR ?= eco/$(ECO)
ECO_PARTS := rtl model tb cases design
# ECO 2, the register port's and the assertions' repair, goes on top of ECO 1 in every level that carries ECO 1
ECO2_PATCH_DIR ?= eco/eco2
ECO2_PARTS := rtl tb design
ECO2_PATCHES = $(foreach part,$(ECO2_PARTS),$(ECO2_PATCH_DIR)/$(part).patch)
ECO_PATCHES = $(foreach part,$(ECO_PARTS),$(ECO_PATCH_DIR)/$(part).patch) $(ECO2_PATCHES)
ECO_LOCKED := $(shell git ls-files rtl model tb tests/cases design.json)
ECO_GRADE_DESIGN := build/designs/ssb_tracker_1g25$(ECO_SUFFIX).json
ECO_BENCH := $(ECO_SOURCE)/bench
ECO_BAD := build/eco_source_fails

# Design description of the level: the copy's own, or the grade's written from it
ifeq ($(GRADE),)
ECO_DESIGN := $(ECO_SOURCE)/design.json
else
ECO_DESIGN := build/designs/$(ECO_LEVEL).json
endif

# Copy the locked files to folder $(1) and apply patches $(2) in order, logging as $(3)
# patch -p1 runs from the copy's root with no fuzz and no reject file, so a patch that does not apply exactly
# stops make, and so does a missing or empty patch.
define patched_copy
rm -rf $(1)
mkdir -p $(1)
cp --parents $(ECO_LOCKED) $(1)
@for file in $(2); do \
	echo "$(3): applying $$file"; \
	test -s $$file || { echo "$(3): $$file is missing"; exit 1; }; \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-d $(1) -i $(CURDIR)/$$file || { echo "$(3): $$file does not apply"; exit 1; }; \
done
python3 flow/eco_design.py --design $(1)/design.json --copy $(1) --output $(1)/design.json
endef

# ECO 1's copy without ECO 2, from which the compact derivative's base layout is built
ECO1_BASE_SOURCE := build/eco1_base
ECO1_BASE_PATCHES := $(foreach part,$(ECO_PARTS),eco/eco1/$(part).patch)
$(ECO1_BASE_SOURCE).stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --value "$(ECO1_BASE_PATCHES) $(ECO1_BASE_SOURCE)" $(ECO_LOCKED) $(ECO1_BASE_PATCHES) flow/eco_design.py \
		flow/eco_source.mk
$(ECO1_BASE_SOURCE)/design.json: $(ECO1_BASE_SOURCE).stamp
	$(call patched_copy,$(ECO1_BASE_SOURCE),$(ECO1_BASE_PATCHES),eco-source)

.PHONY: eco-source eco-source-fails eco-model-test eco-bench

ifeq ($(ECO),)
eco-source eco-source-fails eco-model-test eco-bench:
	@echo "$@: name the change with ECO, for example make ECO=eco1 $@"; exit 1
else

# Redo the copy when a locked file or a patch changes
$(ECO_SOURCE).stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --value "$(ECO_PARTS) $(ECO_SOURCE)" $(ECO_LOCKED) $(ECO_PATCHES) flow/eco_design.py flow/eco_source.mk

# Copy the locked files and apply every patch in order
$(ECO_SOURCE)/design.json: $(ECO_SOURCE).stamp
	$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES),eco-source)

# Write the 1.25 GHz grade's description beside the copy, and the copy without ECO 2
eco-source: $(ECO_SOURCE)/design.json $(ECO1_BASE_SOURCE)/design.json
	$(MAKE) GRADE=1g25 ECO=$(ECO) $(ECO_GRADE_DESIGN)

ifneq ($(GRADE),)
$(ECO_DESIGN): $(ECO_SOURCE)/design.json flow/grade_design.py flow/grade.mk
	mkdir -p $(@D)
	python3 flow/grade_design.py --design $< --clock clk --period-ns $(CLK_PERIOD_NS) --output $@
endif

# The copy must stop at a patch whose context no longer matches the locked files, and at a missing patch
eco-source-fails:
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/shifted $(ECO_BAD)/missing
	cp $(foreach part,$(ECO_PARTS),$(ECO_PATCH_DIR)/$(part).patch) $(ECO_BAD)/shifted/
	cp $(foreach part,$(ECO_PARTS),$(ECO_PATCH_DIR)/$(part).patch) $(ECO_BAD)/missing/
	sed -i '0,/^ .*snap_pshift,$$/s/snap_pshift,/snap_shift,/' $(ECO_BAD)/shifted/rtl.patch
	! cmp -s $(ECO_PATCH_DIR)/rtl.patch $(ECO_BAD)/shifted/rtl.patch
	! $(MAKE) ECO=$(ECO) ECO_PATCH_DIR=$(ECO_BAD)/shifted ECO_SOURCE=$(ECO_BAD)/shifted/copy \
		$(ECO_BAD)/shifted/copy/design.json > $(ECO_BAD)/shifted.log 2>&1
	grep -q 'rtl.patch does not apply' $(ECO_BAD)/shifted.log
	@echo "The patched copy stops at an RTL patch that does not apply, as it must"
	rm $(ECO_BAD)/missing/design.patch
	! $(MAKE) ECO=$(ECO) ECO_PATCH_DIR=$(ECO_BAD)/missing ECO_SOURCE=$(ECO_BAD)/missing/copy \
		$(ECO_BAD)/missing/copy/design.json > $(ECO_BAD)/missing.log 2>&1
	grep -q 'design.patch is missing' $(ECO_BAD)/missing.log
	@echo "The patched copy stops at a missing design patch, as it must"

# Run the copy's model self-tests
eco-model-test: $(ECO_SOURCE)/design.json
	python3 -m pytest -q $(ECO_SOURCE)/model

# Build the copy's testbench in the simulator, as make bench does for the locked design
$(ECO_BENCH)/verilator/tb: $(ECO_SOURCE)/design.json
	mkdir -p $(ECO_BENCH)/verilator
	rtl=$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))'); \
		bench=$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["bench"]["files"]))'); \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top tb_ssb_tracker \
		-I$(ECO_SOURCE) -I$(ECO_SOURCE)/tb $$rtl $(ECO_SOURCE)/tb/models/*.sv $$bench \
		--Mdir $(ECO_BENCH)/verilator -o tb > $(ECO_BENCH)/verilator/build.log

# Run every bench run of the copy's description and count those that do not end in BENCH PASS
eco-bench: $(ECO_BENCH)/verilator/tb $(ECO_SOURCE)/design.json
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SOURCE)/design.json"))["bench"]["plusargs"]))' \
		> $(ECO_BENCH)/runs.txt
	@failed=0; while read -r plusargs; do \
		name=$$(echo $$plusargs | sed 's/+cases=[^ ]*//; s/^+//; s/ *$$//; s/ +/,/g'); \
		$(ECO_BENCH)/verilator/tb $$plusargs +period_ns=$(CLK_PERIOD_NS) > $(ECO_BENCH)/$$name.log 2>&1; \
		result=$$(tail -n 20 $(ECO_BENCH)/$$name.log | grep BENCH); \
		echo "eco-bench: $$name $$result"; \
		[ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(ECO_BENCH)/runs.txt; \
	echo "eco-bench: $$failed runs failed"; [ $$failed -eq 0 ]

endif
