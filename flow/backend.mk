# Back end: clock tree, routing, ECO, fill, GDS and sign-off

include tools/backend.mk

BACKEND_THREADS ?= 6
PYTHON_EXE ?= python3
ECO_SPEF_DIR ?=
export FF_LIBS ECO_SPEF_DIR

.PHONY: cts global-route detail-route eco fill final gds signoff routed-picture

# Layout stages on both corners, each from the checkpoint of the one before
BACKEND_INPUTS := flow/open_corners.tcl flow/settings.tcl flow/netlist.tcl flow/scan_restitch.tcl $(SDC_FILES) flow/platform.mk tools/backend.mk \
	$(DERIVATIVE_INPUTS)
define backend_stage
$(BUILD)/$(1).stamp: $(2) FORCE | $(BUILD)/logs $(BUILD)/reports
	@$$(STAMP) $$@ --value "$$(PNR_VERSION) $$(BACKEND_THREADS) CLK_PERIOD=$$(CLK_PERIOD) $(4)" flow/$(3).tcl $$(BACKEND_INPUTS) $(2)
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	THREADS=$$(BACKEND_THREADS) STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1) $$(PNR) flow/$(3).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
	$$(call unmatched_constraints,$(BUILD)/logs/$(1).log)
endef
$(eval $(call backend_stage,9_cts,$(BUILD)/7_detail_place.odb,cts,$(CTS_ARGS) $(PORT_LEAF_BUFFER)))
$(eval $(call backend_stage,10_global_route,$(BUILD)/9_cts.odb,global_route))
$(eval $(call backend_stage,11_detail_route,$(BUILD)/10_global_route.odb,detail_route))
$(eval $(call backend_stage,12_eco,$(BUILD)/11_detail_route.odb,eco,$(ECO_SPEF_DIR)))
$(eval $(call backend_stage,13_fill,$(BUILD)/12_eco.odb,fill))
$(eval $(call backend_stage,14_final,$(BUILD)/13_fill.odb,final))

cts: $(BUILD)/9_cts.odb
global-route: $(BUILD)/10_global_route.odb
detail-route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb
fill: $(BUILD)/13_fill.odb
final: $(BUILD)/14_final.odb

# GDS from the final DEF, with the kit's cell layouts. The SRAMs have no layout and stay empty.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/14_final.gds.stamp: $(BUILD)/14_final.odb FORCE
	@$(STAMP) $@ flow/gds.py $(BUILD)/14_final.def $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)
$(BUILD)/14_final.gds: $(BUILD)/14_final.gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/14_final.def --tech $(KLAYOUT_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
		--output $@ 2>&1 | tee $(BUILD)/logs/14_gds.log
gds: $(BUILD)/14_final.gds

# Picture of the routed layout
$(BUILD)/routed.png: $(BUILD)/14_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(BUILD)/14_final.def STAGE_OUT=$@ openroad -no_init -no_splash -exit \
		flow/picture.tcl 2>&1 | tee $(BUILD)/logs/routed_picture.log
routed-picture: $(BUILD)/routed.png

# Congestion map of the global route, drawn by OpenROAD from the DEF after routing it again in the same way
$(BUILD)/congestion.png: $(BUILD)/10_global_route.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(BUILD)/10_global_route.def STAGE_OUT=$@ openroad -no_init -no_splash -exit \
		-threads $(THREADS) flow/congestion_picture.tcl 2>&1 | tee $(BUILD)/logs/congestion_picture.log
	test -s $@
.PHONY: congestion-picture
congestion-picture: $(BUILD)/congestion.png

# Whole sign-off, both modes, slow and fast corners with extracted parasitics, then the project's own checks on
# the sign-off's own parasitics
# SIGNOFF_ARGS passes more options, such as --record
# With ECO or DERIVATIVE set, flow/eco_layout.mk signs off the metal change instead.
SIGNOFF_ARGS ?=
ifeq ($(ECO)$(DERIVATIVE),)
signoff: $(BUILD)/1_synth.v $(BUILD)/14_final.odb $(BUILD)/14_final.gds $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(BACKEND_THREADS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/logs/signoff.log; \
		status=$$?; $(MAKE) -k checks SPEF_SS=$(BUILD)/signoff/parasitics/SS.spef \
		SPEF_TT=$(BUILD)/signoff/parasitics/TT.spef SPEF_FF=$(BUILD)/signoff/parasitics/FF.spef; checks=$$?; \
		[ $$status -eq 0 ] && [ $$checks -eq 0 ]
endif
