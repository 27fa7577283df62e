# Floorplan and scan checks

OPENROAD ?= openroad
CHECK_BUILD = $(PROJECT_DIR)/build/fpcheck
CHECK_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS = $(CHECK_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(CHECK_PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(CHECK_PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(CHECK_PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(CHECK_PLATFORM_LEF)/fakeram_256x128.lef

# Placed designs, which a run may point at another copy
CHECK_SLICE_DEF ?= $(PROJECT_DIR)/build/wse_slice/final/wse_slice.def
CHECK_TOP_DEF ?= $(PROJECT_DIR)/build/wse/final/wse.def
CHECK_SLICE_LEF ?= $(PROJECT_DIR)/build/wse_slice/final/wse_slice.lef
CHECK_SYNTH_CELLS ?= $(PROJECT_DIR)/build/wse_slice/synth/cell_usage.txt

# Run the check on one level and show its result lines, with a log named
# after the DEF
# $(1) level, $(2) DEF, $(3) LEFs, $(4) settings files
define floorplan_check
	mkdir -p $(CHECK_BUILD)
	CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_SETTINGS="$(4)" CHECK_SYNTH_CELLS=$(CHECK_SYNTH_CELLS) \
	  $(OPENROAD) -exit -no_splash $(PROJECT_DIR)/flow/checks/floorplan_check.tcl > $(CHECK_BUILD)/$(notdir $(basename $(2))).log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECK_BUILD)/$(notdir $(basename $(2))).log; exit $$status
endef

.PHONY: floorplan-check-slice floorplan-check-top

floorplan-check-slice:
	$(call floorplan_check,slice,$(CHECK_SLICE_DEF),$(CHECK_CELL_LEFS),$(PROJECT_DIR)/flow/wse_slice/outline.mk $(PROJECT_DIR)/flow/wse_slice/config.mk)

floorplan-check-top:
	$(call floorplan_check,top,$(CHECK_TOP_DEF),$(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF),$(PROJECT_DIR)/flow/wse_slice/outline.mk $(PROJECT_DIR)/flow/wse/config.mk)

# Flat timing of both levels' routed netlists and extracted wires, at the
# slow and fast corners in both modes
FLAT_BUILD ?= $(PROJECT_DIR)/build/flat
FLAT_TOP_FINAL ?= $(BUILD)/wse/final
FLAT_SLICE_FINAL ?= $(BUILD)/wse_slice/final
CELL_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,$(wildcard $(CELL_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*))) \
  $(CELL_LIB_DIR)/fakeram_256x128.lib

.PHONY: flat-timing

flat-timing:
	mkdir -p $(FLAT_BUILD)
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    libs="$(call flat_libs,SS)"; \
	    if [ $$corner = fast ]; then libs="$(call flat_libs,FF)"; fi; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_SDC=$(TOP_SDC) FLAT_REPORTS=$(FLAT_BUILD) \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_FINAL)/wse.v FLAT_TOP_SPEF=$(FLAT_TOP_FINAL)/wse.spef \
	      FLAT_SLICE_NETLIST=$(FLAT_SLICE_FINAL)/wse_slice.v FLAT_SLICE_SPEF=$(FLAT_SLICE_FINAL)/wse_slice.spef \
	      FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" \
	      $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/checks/flat_timing.tcl > $(FLAT_BUILD)/$${corner}_$${mode}.log 2>&1 || status=1; \
	    grep "^flat timing:" $(FLAT_BUILD)/$${corner}_$${mode}.log || { echo "flat timing: $$corner $$mode gave no result"; status=1; }; \
	  done; \
	done; \
	exit $$status
