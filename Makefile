# Tarim-WSE build

PROJECT_DIR := $(CURDIR)
export PROJECT_DIR
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SYNTH_EFFORT ?= medium
BUILD := $(PROJECT_DIR)/build

include tools/tools.mk

# Constraints, with a local copy until the project's own land
SLICE_SDC ?= $(firstword $(wildcard constraints/wse_slice.func.sdc constraints/wse_slice.sdc) $(BUILD)/constraints/wse_slice.func.sdc)
TOP_SDC ?= $(firstword $(wildcard constraints/wse.func.sdc constraints/wse.sdc) $(BUILD)/constraints/wse.func.sdc)
export SLICE_SDC := $(abspath $(SLICE_SDC))
export TOP_SDC := $(abspath $(TOP_SDC))

SLICE_LANES ?= 128
include flow/wse_slice/outline.mk
SLICE_RESULTS := $(BUILD)/wse_slice/results/asap7/wse_slice/base
SLICE_SLOW_LIB := $(BUILD)/wse_slice/final/wse_slice_slow.lib
SLICE_FILES := $(BUILD)/wse_slice/files.f
TOP_FILES := $(BUILD)/wse/files.f
SLICE_LIST ?= $(SLICE_FILES)
TOP_LIST ?= $(TOP_FILES)

# Stock flow on one level, on the netlist of the project's synthesis
define orfs
	@results=$(BUILD)/$(1)/results/asap7/$(1)/base; \
	if ! cmp -s $(BUILD)/$(1)/synth/$(1).v $$results/1_2_yosys.v || ! cmp -s $(3) $$results/1_2_yosys.sdc; then \
	  echo "flow: new netlist or constraints for $(1), starting over"; \
	  rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects; \
	  mkdir -p $$results; \
	  cp $(BUILD)/$(1)/synth/$(1).v $$results/1_2_yosys.v; \
	  cp $(3) $$results/1_2_yosys.sdc; \
	fi
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*" \
	  -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc \
	  $(2)
endef

.PHONY: flow flow-slice flow-top paths-slice paths-top vt-slice vt-top congestion-top crossing-top synth-slice floorplan-slice place-slice abstract-slice abstract-slice-corner synth-top floorplan-top place-top clean-slice clean-top

flow: flow-slice
	$(MAKE) flow-top

# The slice to its final views and abstract
flow-slice:
	$(MAKE) synth-slice
	$(MAKE) place-slice
	$(MAKE) cts-slice
	$(MAKE) route-slice
	$(MAKE) finish-slice
	$(MAKE) routed-abstract-slice
	$(MAKE) final-slice

# The top to its final views, on the slice's
flow-top:
	$(MAKE) synth-top
	$(MAKE) place-top
	$(MAKE) cts-top
	$(MAKE) route-top
	$(MAKE) finish-top
	$(MAKE) final-top

# Slice
$(SLICE_FILES): FORCE
	mkdir -p $(dir $@)
	ls rtl/common/*.sv rtl/slice/*.sv 2>/dev/null | grep -v _pkg.sv > $@.body || true
	(ls rtl/common/*_pkg.sv rtl/slice/*_pkg.sv 2>/dev/null || true; cat $@.body) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new $@.body

synth-slice: $(SLICE_FILES)
	$(call synthesize,wse_slice,$(SLICE_LIST),$(SLICE_SDC),$(BUILD)/wse_slice/synth,LANES=$(SLICE_LANES),,)

floorplan-slice:
	$(call orfs,wse_slice,floorplan,$(SLICE_SDC))

place-slice:
	$(call orfs,wse_slice,place,$(SLICE_SDC))

abstract-slice: place-slice
	for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory abstract-slice-corner ABSTRACT_CORNER=$$corner || exit 1; \
	done
	mkdir -p $(BUILD)/wse_slice/final
	cp $(SLICE_RESULTS)/wse_slice.lef $(SLICE_RESULTS)/wse_slice_slow.lib $(SLICE_RESULTS)/wse_slice_typical.lib \
	  $(SLICE_RESULTS)/wse_slice_fast.lib $(BUILD)/wse_slice/final/

abstract-slice-corner:
	$(call orfs,wse_slice,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/slice_abstract.tcl ABSTRACT_CORNER=$(ABSTRACT_CORNER) ABSTRACT_SOURCE=3_place RUN_LOG_NAME_STEM=abstract_$(ABSTRACT_CORNER),$(SLICE_SDC))

# Hand the furthest stage to sign-off as DEF, with the synthesized netlist
FINAL_STAGE ?= 3_place

# A routed stage's parasitics, for flat timing, come from the reference
# extraction, which is sign-off's
include flow/extract.mk
EXTRACT_LEFS_wse_slice = $(CELL_LEFS)
EXTRACT_LEFS_wse = $(CELL_LEFS) $(BUILD)/wse_slice/final/wse_slice.lef

final-%:
	mkdir -p $(BUILD)/$*/final
	DEF_SOURCE=$(BUILD)/$*/results/asap7/$*/base/$(FINAL_STAGE).odb DEF_OUTPUT=$(BUILD)/$*/final/$*.def \
	  NETLIST_OUTPUT=$(BUILD)/$*/final/$*.v \
	  $(LAYOUT_TOOL) -exit flow/scripts/write_def.tcl > $(BUILD)/$*/final/def.log 2>&1
	cp $(BUILD)/$*/synth/$*.v $(BUILD)/$*/final/$*_synth.v
	grep "def:" $(BUILD)/$*/final/def.log
	$(if $(filter 5% 6%,$(FINAL_STAGE)),EXTRACT_LEFS="$(EXTRACT_LEFS_$*)" EXTRACT_DEF=$(BUILD)/$*/final/$*.def \
	  EXTRACT_SPEF=$(BUILD)/$*/final/$*.spef RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(REFERENCE_EXTRACTOR) -threads $(THREADS) -exit flow/scripts/reference_extract.tcl \
	  > $(BUILD)/$*/final/spef.log 2>&1 && grep "reference extraction:" $(BUILD)/$*/final/spef.log)

# Top
$(TOP_FILES): FORCE
	mkdir -p $(dir $@)
	ls rtl/common/*.sv rtl/top/*.sv 2>/dev/null | grep -v _pkg.sv > $@.body || true
	(ls rtl/common/*_pkg.sv rtl/top/*_pkg.sv 2>/dev/null || true; cat $@.body) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new $@.body

synth-top: $(TOP_FILES)
	$(call synthesize,wse,$(TOP_LIST),$(TOP_SDC),$(BUILD)/wse/synth,,wse_slice,$(SLICE_SLOW_LIB))

floorplan-top:
	$(call orfs,wse,floorplan,$(TOP_SDC))

place-top:
	$(call orfs,wse,place,$(TOP_SDC))

clean-slice:
	rm -rf $(BUILD)/wse_slice/results $(BUILD)/wse_slice/logs $(BUILD)/wse_slice/reports $(BUILD)/wse_slice/objects

clean-top:
	rm -rf $(BUILD)/wse/results $(BUILD)/wse/logs $(BUILD)/wse/reports $(BUILD)/wse/objects

FORCE:

# Worst paths of a saved stage
REPORT_STAGE ?= 3_place

paths-slice:
	$(call orfs,wse_slice,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_paths.tcl REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=paths_$(REPORT_STAGE),$(SLICE_SDC))
	$(call orfs,wse_slice,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_paths.tcl REPORT_STAGE=$(REPORT_STAGE) REPORT_FUNC=1 RUN_LOG_NAME_STEM=paths_func_$(REPORT_STAGE),$(SLICE_SDC))

# Global route congestion at the top's switch crossing
congestion-top:
	$(call orfs,wse,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/congestion.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  CONGESTION_GROUP='u_switch.*' RUN_LOG_NAME_STEM=congestion,$(TOP_SDC))

# Global route of the placed top, its crossing count and its timing on the
# routed wires, saved as 3_grt
crossing-top:
	$(call orfs,wse,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=3_grt,$(TOP_SDC))

vt-slice:
	$(call orfs,wse_slice,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/vt_share.tcl REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=vt_$(REPORT_STAGE),$(SLICE_SDC))

vt-top:
	$(call orfs,wse,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/vt_share.tcl REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=vt_$(REPORT_STAGE),$(TOP_SDC))

# Clock lead of the top's SRAMs over their input registers, on the final
# layout and sign-off's extractor's SPEF of it
sram-lead-top:
	$(call orfs,wse,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/sram_lead.tcl SRAM_LEAD_MASTER=fakeram_256x128 \
	  SRAM_LEAD_SPEF=$(BUILD)/wse/final/wse.spef RUN_LOG_NAME_STEM=sram_lead,$(TOP_SDC))
	grep "sram lead:" $(BUILD)/wse/logs/asap7/wse/base/sram_lead.log

paths-top:
	$(call orfs,wse,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_paths.tcl REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=paths_$(REPORT_STAGE),$(TOP_SDC))
	$(call orfs,wse,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_paths.tcl REPORT_STAGE=$(REPORT_STAGE) REPORT_FUNC=1 RUN_LOG_NAME_STEM=paths_func_$(REPORT_STAGE),$(TOP_SDC))

# Layout pictures, drawn from DEF because the viewer can't read the layout
# tool's database
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram_256x128.lef $(BUILD)/wse_slice/final/wse_slice.lef
PICTURE_STAGE ?= 3_place
PICTURE_WIDTH ?= 1200

picture-%:
	mkdir -p $(BUILD)/$*/pictures
	DEF_WITHOUT_SUPPLY=1 DEF_SOURCE=$(BUILD)/$*/results/asap7/$*/base/$(PICTURE_STAGE).odb DEF_OUTPUT=$(BUILD)/$*/pictures/$(PICTURE_STAGE).def \
	  $(LAYOUT_TOOL) -exit flow/scripts/write_def.tcl > $(BUILD)/$*/pictures/def.log 2>&1
	rm -f $(BUILD)/$*/pictures/$(PICTURE_STAGE).png
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION),0.1) \
	  PICTURE_DEF=$(BUILD)/$*/pictures/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/$*/pictures/$(PICTURE_STAGE).png \
	  timeout 900 $(OPENROAD_GUI) -exit -no_splash flow/scripts/picture.tcl > $(BUILD)/$*/pictures/picture.log 2>&1
	grep "picture:" $(BUILD)/$*/pictures/picture.log
	magick $(BUILD)/$*/pictures/$(PICTURE_STAGE).png -resize $(PICTURE_WIDTH)x -colors 64 $(BUILD)/$*/pictures/$(PICTURE_STAGE)_small.png

# Checks, models, bench and continuous integration
include tools/checks.mk
include flow/checks/checks.mk
include tb/bench.mk
include model/murphi/model.mk
-include flow/wse_slice/backend.mk
-include flow/wse/backend.mk
include eco/eco.mk
include flow/handoff.mk
include ci.mk
