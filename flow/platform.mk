# ASAP7 views used by every stage

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty by corner; the first library of each list sets the units
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
VT_LIST ?= LVT RVT SLVT
SS_LIBS := $(foreach vt,$(VT_LIST),$(call vt_libs,$(vt),SS)) $(MACRO_LIBS)
FF_LIBS := $(foreach vt,$(VT_LIST),$(call vt_libs,$(vt),FF)) $(MACRO_LIBS)

# LEF, technology first, then the cells of each threshold and the macros
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x28.lef

# Cells kept out of synthesis and repair. Flip-flops stay the LVT cell with a scan twin,
# and the asynchronous one of the reset synchronizers.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* \
	DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL
