# Late changes on the frozen design
#
# Each folder of eco/ holds one change as patches against the frozen tree
# (rtl, doc, model, tb, tests). The change is applied to a copy under
# build/eco/NAME/src, so that rtl/ stays the base that make rebuilds.

ECO ?= slice_rne
ECO_NAMES := slice_rne top_round_robin
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_TREES := rtl doc model tb tests designs

.PHONY: eco-src eco-bench

# Copy the frozen tree and apply the change's patches in name order
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(sort $(wildcard eco/$(ECO)/*.patch)); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py designs/$(ECO_LEVEL).json $(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC)) $(ECO_BUILD)/design.json \
	  eco/$(ECO)/design.json

# Run the bench on the changed tree
eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench \
	  BENCH_BUILD=$(ECO_BUILD)/bench BENCH_JOBS=$(THREADS) $(if $(BENCH_RUNS_ECO),BENCH_RUNS="$(BENCH_RUNS_ECO)")

# Level of each change, and its base database
ECO_LEVEL_slice_rne := wse_slice
ECO_LEVEL_top_round_robin := wse
ECO_LEVEL = $(ECO_LEVEL_$(ECO))
ECO_BASE_RESULTS = $(BUILD)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/base
ECO_RESULTS = $(BUILD)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO)
# Setup and hold slack that repair aims for on the paths that a change
# slowed, in ps. A hold margin just under zero repairs only real misses:
# at 6 ps the hold repair padded 3,366 ends that met hold narrowly, with
# 1,120 buffers, and the input ports' setup fell by 100 ps.
export ECO_SETUP_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= -0.1

ECO_SDC_wse_slice = $(SLICE_SDC)
ECO_SDC_wse = $(TOP_SDC)
ECO_PARAMS_wse_slice = LANES=$(SLICE_LANES)
ECO_BOXES_wse = wse_slice
ECO_MACRO_LIBS_wse = $(ECO_SLICE_VIEWS)/wse_slice_slow.lib
ECO_LEFS_wse = $(ECO_SLICE_VIEWS)/wse_slice.lef
# The top's change is timed on the changed slice's views
ECO_SLICE_VIEWS ?= $(BUILD)/eco/slice_rne/final
# The top takes the changed slice's abstract first. It was closed on
# sign-off's extraction, so its change is repaired on it too, and its last
# late paths get SLVT twins there (setup and hold margins in ps; the hold
# margin holds in both modes). A last setup repair takes the ends that the
# twins leave under ECO_LAST_SETUP_MARGIN ps.
ECO_FLOW_ARGS_wse = SLICE_VIEWS=$(ECO_SLICE_VIEWS) ECO_SLICE_LEF=$(ECO_SLICE_VIEWS)/wse_slice.lef ECO_REFERENCE_ROUNDS=2 \
  ECO_TWIN_SETUP_MARGIN=5 ECO_TWIN_HOLD_MARGIN=3 ECO_VT_TWINS_TCL=$(PROJECT_DIR)/flow/scripts/eco_vt_twins.tcl \
  ECO_LAST_SETUP_MARGIN=2

.PHONY: eco-synth eco-layout eco-final eco-abstract eco-abstract-corner eco-slice eco-top eco-equivalence-slice eco-equivalence-top

# Synthesize the changed level from the changed RTL
eco-synth: eco-src
	(ls $(ECO_SRC)/rtl/common/*_pkg.sv $(ECO_SRC)/rtl/$(if $(filter wse,$(ECO_LEVEL)),top,slice)/*_pkg.sv 2>/dev/null || true; \
	 ls $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/$(if $(filter wse,$(ECO_LEVEL)),top,slice)/*.sv | grep -v _pkg.sv) > $(ECO_BUILD)/files.f
	$(call synthesize,$(ECO_LEVEL),$(ECO_BUILD)/files.f,$(ECO_SDC_$(ECO_LEVEL)),$(ECO_BUILD)/synth,$(ECO_PARAMS_$(ECO_LEVEL)),$(ECO_BOXES_$(ECO_LEVEL)),$(ECO_MACRO_LIBS_$(ECO_LEVEL)))

# Carry the base's scan chains onto the new netlist, then change the routed
# base into it
eco-layout: eco-synth
	ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_SCAN_MAP=$(ECO_BUILD)/scan.map \
	  $(LAYOUT_TOOL) -exit flow/scripts/eco_scan_map.tcl > $(ECO_BUILD)/scan_map.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/scan_map.log; exit 1)
	ECO_NETLIST=$(ECO_BUILD)/synth/$(ECO_LEVEL).v ECO_TOP=$(ECO_LEVEL) ECO_SCAN_MAP=$(ECO_BUILD)/scan.map \
	  ECO_SCAN_NETLIST=$(ECO_BUILD)/$(ECO_LEVEL)_scan.v ECO_EXTRA_LEFS="$(ECO_LEFS_$(ECO_LEVEL))" \
	  $(LAYOUT_TOOL) -exit flow/scripts/eco_scan_netlist.tcl > $(ECO_BUILD)/scan_netlist.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/scan_netlist.log; exit 1)
	grep "eco scan" $(ECO_BUILD)/scan_netlist.log
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_base.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_base.sdc
	$(call orfs,$(ECO_LEVEL),run FLOW_VARIANT=$(ECO) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_stage.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SCAN_NETLIST=$(ECO_BUILD)/$(ECO_LEVEL)_scan.v $(ECO_FLOW_ARGS_$(ECO_LEVEL)) \
	  ECO_RECTIFY_TCL=$(abspath $(wildcard eco/$(ECO)/rectify.tcl)),$(ECO_SDC_$(ECO_LEVEL))) > $(ECO_BUILD)/stage.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/stage.log; exit 1)
	grep "eco stage:" $(ECO_BUILD)/stage.log
	$(call orfs,$(ECO_LEVEL),FLOW_VARIANT=$(ECO) $(ECO_FLOW_ARGS_$(ECO_LEVEL)) do-6_report do-gds,$(ECO_SDC_$(ECO_LEVEL))) > $(ECO_BUILD)/finish.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/finish.log; exit 1)

# Hand the changed level to sign-off: DEF, netlist, GDS and the new netlist
eco-final:
	mkdir -p $(ECO_BUILD)/final
	DEF_SOURCE=$(ECO_RESULTS)/6_final.odb DEF_OUTPUT=$(ECO_BUILD)/final/$(ECO_LEVEL).def \
	  NETLIST_OUTPUT=$(ECO_BUILD)/final/$(ECO_LEVEL).v \
	  $(LAYOUT_TOOL) -exit flow/scripts/write_def.tcl > $(ECO_BUILD)/final/def.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/$(ECO_LEVEL).gds
	ECO_FINAL_DB=$(ECO_RESULTS)/6_final.odb ECO_SCAN_REPORT=$(ECO_BUILD)/final/scan_chains.txt \
	  ECO_BASE_SCAN_REPORT=$(BUILD)/$(ECO_LEVEL)/reports/asap7/$(ECO_LEVEL)/base/scan_chains.txt \
	  $(LAYOUT_TOOL) -exit flow/scripts/eco_scan_report.tcl > $(ECO_BUILD)/final/scan_report.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/final/scan_report.log; exit 1)
	cp $(ECO_BUILD)/synth/$(ECO_LEVEL).v $(ECO_BUILD)/final/$(ECO_LEVEL)_synth.v
	EXTRACT_LEFS="$(EXTRACT_LEFS_$(ECO_LEVEL))" EXTRACT_DEF=$(ECO_BUILD)/final/$(ECO_LEVEL).def \
	  EXTRACT_SPEF=$(ECO_BUILD)/final/$(ECO_LEVEL).spef RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(REFERENCE_EXTRACTOR) -threads $(THREADS) -exit flow/scripts/reference_extract.tcl \
	  > $(ECO_BUILD)/final/spef.log 2>&1 && grep "reference extraction:" $(ECO_BUILD)/final/spef.log

# The changed slice's views: timing views each corner in a session of its
# own, and the LEF that the slow corner's session writes from the changed
# slice's routed metal
eco-abstract:
	for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory eco-abstract-corner ECO=$(ECO) ABSTRACT_CORNER=$$corner || exit 1; \
	done
	cp $(ECO_RESULTS)/wse_slice_slow.lib $(ECO_RESULTS)/wse_slice_typical.lib $(ECO_RESULTS)/wse_slice_fast.lib \
	  $(ECO_RESULTS)/wse_slice.lef $(ECO_BUILD)/final/

eco-abstract-corner:
	$(call orfs,wse_slice,run FLOW_VARIANT=$(ECO) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/slice_abstract.tcl ABSTRACT_CORNER=$(ABSTRACT_CORNER) ABSTRACT_SOURCE=6_final RUN_LOG_NAME_STEM=abstract_$(ABSTRACT_CORNER),$(SLICE_SDC))

eco-slice:
	$(MAKE) --no-print-directory eco-layout ECO=slice_rne
	$(MAKE) --no-print-directory eco-final ECO=slice_rne
	$(MAKE) --no-print-directory eco-abstract ECO=slice_rne

eco-top:
	$(MAKE) --no-print-directory eco-layout ECO=top_round_robin
	$(MAKE) --no-print-directory eco-final ECO=top_round_robin

# Prove each changed netlist equal to its changed RTL
eco-equivalence-slice:
	$(MAKE) --no-print-directory eqcheck-slice ECO=slice_rne SLICE_LIST=$(BUILD)/eco/slice_rne/files.f \
	  SLICE_NETLIST=$(BUILD)/eco/slice_rne/final/wse_slice.v \
	  EQUIV_DESIGN=$(BUILD)/eco/slice_rne/design.json EQUIV_NAME=slice_rne

eco-equivalence-top:
	$(MAKE) --no-print-directory eqcheck-top ECO=top_round_robin TOP_LIST=$(BUILD)/eco/top_round_robin/files.f \
	  TOP_NETLIST=$(BUILD)/eco/top_round_robin/final/wse.v SLICE_SLOW_LIB=$(ECO_SLICE_VIEWS)/wse_slice_slow.lib \
	  EQUIV_DESIGN=$(BUILD)/eco/top_round_robin/design.json EQUIV_NAME=top_round_robin

# Picture of a change: its added cells (first highlight colour) and the
# cells that took another master (second), on the changed layout, whole
# and zoomed to the cells with 10 um around them
ECO_PICTURE_LEFS_wse_slice = $(filter-out %/wse_slice.lef,$(PICTURE_LEFS))
ECO_PICTURE_LEFS_wse = $(PICTURE_LEFS)
ECO_PICTURE_RESOLUTION_wse_slice = 0.2
ECO_PICTURE_RESOLUTION_wse = 0.5
ECO_PICTURE_WIDTH_wse_slice = 500
ECO_PICTURE_WIDTH_wse = 1200

.PHONY: eco-picture
eco-picture:
	python3 eco/eco_cells.py $(BUILD)/$(ECO_LEVEL)/final/$(ECO_LEVEL).def $(ECO_BUILD)/final/$(ECO_LEVEL).def \
	  $(ECO_BUILD)/final/cells.txt
	rm -f $(ECO_BUILD)/final/picture.png $(ECO_BUILD)/final/picture_zoom.png
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ECO_PICTURE_LEFS_$(ECO_LEVEL))" \
	  PICTURE_DEF=$(ECO_BUILD)/final/$(ECO_LEVEL).def ECO_CELLS=$(ECO_BUILD)/final/cells.txt \
	  PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION_$(ECO_LEVEL)) PICTURE_ZOOM_RESOLUTION=0.1 \
	  PICTURE_PNG=$(ECO_BUILD)/final/picture.png PICTURE_ZOOM_PNG=$(ECO_BUILD)/final/picture_zoom.png \
	  timeout 900 $(OPENROAD_GUI) -no_splash -gui -exit flow/scripts/eco_picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/final/picture.log; exit 1)
	grep "eco picture:" $(ECO_BUILD)/final/picture.log
	magick $(ECO_BUILD)/final/picture.png -resize $(ECO_PICTURE_WIDTH_$(ECO_LEVEL))x -colors 64 $(ECO_BUILD)/final/picture_small.png
