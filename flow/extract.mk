# Reference extraction: the open place-and-route tool's extractor, which
# sign-off runs, on a routed DEF. The cuts' resistances, in ohms, are the
# platform's RC settings (setRC.tcl gives them in kilohms).

export REFERENCE_EXTRACTOR ?= openroad
export REFERENCE_EXTRACT_TCL := $(PROJECT_DIR)/flow/scripts/reference_extract.tcl
export EXTRACT_VIA_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_DFFHQNH2V2X.lef $(ASAP7_LEF_DIR)/fakeram_256x128.lef
