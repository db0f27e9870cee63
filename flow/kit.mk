# ASAP7 kit views

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Liberty of one flavour at one corner (SS, TT or FF)
vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Flavours in use; the first gives the flops, ties and hold buffers
SLOW_LIBS := $(foreach vt,$(VT_LIST),$(call kit_libs,$(vt),SS))
FAST_LIBS := $(foreach vt,$(VT_LIST),$(call kit_libs,$(vt),FF))
TYPICAL_LIBS := $(foreach vt,$(VT_LIST),$(call kit_libs,$(vt),TT))
FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
CELL_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
PRIMARY_TAG := $(call vt_tag,$(firstword $(VT_LIST)))

# SRAM views (one typical Liberty serves every corner)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# Cells kept out of mapping. DFFHQx4 has no scan twin, the fractional drives
# crowd the lower metals, and latches or falling-edge flops are never intended.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Cells kept out of repair; the scan flops may be resized there
REPAIR_DONT_USE := $(filter-out SDF*,$(DONT_USE))
TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
SITE := asap7sc7p5t
