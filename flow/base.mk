# Base layers of the final layout: spare cells and the base digest

# Spares of the final layout against the placed ones, and their reach for ECO 1's demand and a second change
# like it. The demand table gives each site's place in each level.
SPARE_DEMAND ?= eco/eco1/demand.txt
ifneq ($(DERIVATIVE),)
# A derivative's sites lie where its own layout puts the base pins that ECO 1's patch taps
SPARE_DEMAND := $(BUILD)/spare_demand.txt
$(SPARE_DEMAND): $(BUILD)/14_final.def eco/eco1/demand.py eco/eco1/patch.v
	python3 eco/eco1/demand.py --patch eco/eco1/patch.v --layout $(LEVEL) $(BUILD)/14_final.def --output $@
check-spares check-spares-fails: $(SPARE_DEMAND)
endif
SPARE_CHECK = python3 flow/check_spares.py --lef $(CELL_LEFS) --demand $(SPARE_DEMAND) --level $(LEVEL) \
	--placed $(BUILD)/4_global_place.def
.PHONY: check-spares check-spares-fails
check-spares:
	$(SPARE_CHECK) --def $(BUILD)/14_final.def

# The same check must reject a final DEF with one spare resized, and a demand of ten times ECO 1's at the power
# unit
check-spares-fails:
	mkdir -p $(CHECK_DIR)/bad
	sed -E 's/^( *- spare_0_nand0 )NAND2x1_/\1NAND2x2_/' $(BUILD)/14_final.def > $(CHECK_DIR)/bad/spare_resized.def
	! cmp -s $(BUILD)/14_final.def $(CHECK_DIR)/bad/spare_resized.def
	! $(SPARE_CHECK) --def $(CHECK_DIR)/bad/spare_resized.def | tee $(CHECK_DIR)/bad/spare_resized.log
	grep -q 'FAIL  spares kept' $(CHECK_DIR)/bad/spare_resized.log
	awk '$$1 == "power" { for (column = 2; column <= 8; column++) $$column = 10 * $$column } { print }' \
		$(SPARE_DEMAND) > $(CHECK_DIR)/bad/demand.txt
	! cmp -s $(SPARE_DEMAND) $(CHECK_DIR)/bad/demand.txt
	! python3 flow/check_spares.py --lef $(CELL_LEFS) --demand $(CHECK_DIR)/bad/demand.txt --level $(LEVEL) \
		--def $(BUILD)/14_final.def | tee $(CHECK_DIR)/bad/demand.log
	grep -q 'FAIL  first change' $(CHECK_DIR)/bad/demand.log
	@echo "The spare check rejects the resized spare and the tenfold demand, as it must"

# Digest of the base layers, every instance of the final DEF and the layers of the GDS below the first via that
# the router draws, recorded per level from the release build
BASE_DIGEST ?= runs/base_digest_$(LEVEL).txt
# The ECO layout is routed by the same router, so its drawn layers count as well where it is built
BASE_ECO_DEF ?= $(if $(DERIVATIVE),$(ECO_BUILD),build/flow$(GRADE_SUFFIX)_eco1)/14_final.def
BASE_DIGEST_RUN = $(PYTHON_EXE) runs/base_digest.py --gds $(BUILD)/14_final.gds --tech-lef $(TECH_LEF) \
	--tech $(KLAYOUT_TECH) --level $(LEVEL) $(if $(wildcard $(BASE_ECO_DEF)),--routed $(BASE_ECO_DEF))
.PHONY: base-digest base-digest-check base-digest-check-fails
base-digest:
	$(BASE_DIGEST_RUN) --def $(BUILD)/14_final.def --output $(BASE_DIGEST)

base-digest-check:
	$(BASE_DIGEST_RUN) --def $(BUILD)/14_final.def --check $(BASE_DIGEST)

# The check must fail on a copy of the final DEF with one standard cell moved one site east, against a digest of
# the same build, and name the group that holds it
base-digest-check-fails:
	mkdir -p $(CHECK_DIR)/bad
	$(BASE_DIGEST_RUN) --def $(BUILD)/14_final.def --output $(CHECK_DIR)/bad/base_digest.txt
	awk '!moved && /^ *- _[0-9]+_ [A-Z][^ ]+_ASAP7_75t_[LRS]+ .* PLACED \( / { $$7 = $$7 + 54; moved = $$2 } { print } \
		END { print "moved " moved > "/dev/stderr" }' $(BUILD)/14_final.def > $(CHECK_DIR)/bad/moved.def \
		2> $(CHECK_DIR)/bad/moved.txt
	! cmp -s $(BUILD)/14_final.def $(CHECK_DIR)/bad/moved.def
	! $(BASE_DIGEST_RUN) --def $(CHECK_DIR)/bad/moved.def --check $(CHECK_DIR)/bad/base_digest.txt \
		| tee $(CHECK_DIR)/bad/moved.log
	grep -q "differs: group" $(CHECK_DIR)/bad/moved.log
	@echo "The base digest check rejects $$(cat $(CHECK_DIR)/bad/moved.txt), as it must"

# Picture of the final layout with the spare islands marked, drawn by OpenROAD's viewer off screen
$(BUILD)/spares.png: flow/spares_picture.tcl FORCE
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(BUILD)/14_final.def STAGE_OUT=$@ openroad -gui -no_init -no_splash \
		flow/spares_picture.tcl 2>&1 | tee $(BUILD)/logs/spares_picture.log
	test -s $@
.PHONY: spares-picture
spares-picture: $(BUILD)/spares.png
