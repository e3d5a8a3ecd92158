# Patched copy of the low-power drop-in

# The copy takes ECO 1's patches and then the drop-in's own, each applied exactly as make eco-source applies them
LP_SOURCE ?= build/lp
LP_PATCH_DIR ?= eco/lp
LP_PARTS := rtl tb
LP_PATCHES = $(foreach part,$(ECO_PARTS),eco/eco1/$(part).patch) $(foreach part,$(LP_PARTS),$(LP_PATCH_DIR)/$(part).patch)

.PHONY: lp-source

$(LP_SOURCE).stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --value "$(LP_PATCHES) $(LP_SOURCE)" $(ECO_LOCKED) $(LP_PATCHES) flow/eco_design.py flow/lp_source.mk

$(LP_SOURCE)/design.json: $(LP_SOURCE).stamp
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp --parents $(ECO_LOCKED) $(LP_SOURCE)
	@for file in $(LP_PATCHES); do \
		echo "lp-source: applying $$file"; \
		test -s $$file || { echo "lp-source: $$file is missing"; exit 1; }; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-d $(LP_SOURCE) -i $(CURDIR)/$$file || { echo "lp-source: $$file does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py --design $@ --copy $(LP_SOURCE) --output $@

lp-source: $(LP_SOURCE)/design.json
