# Patched copy of the low-power drop-in

# The copy takes ECO 1's patches, the drop-in's own and then ECO 2's, each applied exactly as make eco-source
# applies them
LP_SOURCE ?= build/lp
LP_PATCH_DIR ?= eco/lp
LP_PARTS := rtl tb
LP_PATCHES = $(foreach part,$(ECO_PARTS),eco/eco1/$(part).patch) $(foreach part,$(LP_PARTS),$(LP_PATCH_DIR)/$(part).patch) \
	$(ECO2_PATCHES)

.PHONY: lp-source

$(LP_SOURCE).stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --value "$(LP_PATCHES) $(LP_SOURCE)" $(ECO_LOCKED) $(LP_PATCHES) flow/eco_design.py flow/lp_source.mk \
		flow/eco_source.mk

$(LP_SOURCE)/design.json: $(LP_SOURCE).stamp
	$(call patched_copy,$(LP_SOURCE),$(LP_PATCHES),lp-source)

# The copy without ECO 2, from which the base layout is built
LP_BASE_SOURCE := build/lp_base
LP_BASE_PATCHES = $(filter-out $(ECO2_PATCHES),$(LP_PATCHES))
$(LP_BASE_SOURCE).stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --value "$(LP_BASE_PATCHES) $(LP_BASE_SOURCE)" $(ECO_LOCKED) $(LP_BASE_PATCHES) flow/eco_design.py \
		flow/lp_source.mk flow/eco_source.mk
$(LP_BASE_SOURCE)/design.json: $(LP_BASE_SOURCE).stamp
	$(call patched_copy,$(LP_BASE_SOURCE),$(LP_BASE_PATCHES),lp-source)

lp-source: $(LP_SOURCE)/design.json $(LP_BASE_SOURCE)/design.json
