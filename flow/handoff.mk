# Hand-off views of both revisions

HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_SLOW_LIBS := $(filter-out %250407% %_SRAM_%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Final views of each level in each revision
HANDOFF_SLICE_base := $(BUILD)/wse_slice/final
HANDOFF_TOP_base := $(BUILD)/wse/final
HANDOFF_SLICE_eco := $(BUILD)/eco/slice_rne/final
HANDOFF_TOP_eco := $(BUILD)/eco/top_round_robin/final

.PHONY: handoff handoff-revision handoff-sdc

handoff:
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-revision REVISION=$$revision || exit 1; \
	done
	@echo "handoff: views of $(HANDOFF_REVISIONS) in $(HANDOFF)"

# Copy the layouts, netlists, abstracts and timing views, then write the
# constraints of each mode and the top's abstract
handoff-revision:
	rm -rf $(HANDOFF)/$(REVISION)
	mkdir -p $(HANDOFF)/$(REVISION)
	cd $(HANDOFF_SLICE_$(REVISION)) && cp wse_slice.gds wse_slice.lef wse_slice.v \
	  wse_slice_slow.lib wse_slice_typical.lib wse_slice_fast.lib $(HANDOFF)/$(REVISION)/
	cd $(HANDOFF_TOP_$(REVISION)) && cp wse.gds wse.v $(HANDOFF)/$(REVISION)/
	# The kit has one set of extraction rules, so every corner's SPEF is the
	# same extraction
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE_$(REVISION))/wse_slice.spef $(HANDOFF)/$(REVISION)/wse_slice_$$corner.spef; \
	  cp $(HANDOFF_TOP_$(REVISION))/wse.spef $(HANDOFF)/$(REVISION)/wse_$$corner.spef; \
	done
	for mode in func shift; do \
	  $(MAKE) --no-print-directory handoff-sdc LEVEL=wse_slice MODE=$$mode || exit 1; \
	  $(MAKE) --no-print-directory handoff-sdc LEVEL=wse MODE=$$mode || exit 1; \
	done
	ls $(HANDOFF)/$(REVISION)

HANDOFF_DB_wse_slice = $(if $(filter eco,$(REVISION)),$(BUILD)/wse_slice/results/asap7/wse_slice/slice_rne,$(SLICE_RESULTS))/6_final.odb
HANDOFF_DB_wse = $(BUILD)/wse/results/asap7/wse/$(if $(filter eco,$(REVISION)),top_round_robin,base)/6_final.odb
HANDOFF_LIBS_wse_slice = $(HANDOFF_SLOW_LIBS)
HANDOFF_LIBS_wse = $(HANDOFF_SLOW_LIBS) $(HANDOFF_SLICE_$(REVISION))/wse_slice_slow.lib
HANDOFF_SPEF_wse_slice = $(HANDOFF_SLICE_$(REVISION))/wse_slice.spef
HANDOFF_SPEF_wse = $(HANDOFF_TOP_$(REVISION))/wse.spef
HANDOFF_SDC_wse_slice = $(SLICE_SDC)
HANDOFF_SDC_wse = $(TOP_SDC)

handoff-sdc:
	HANDOFF_DIR=$(HANDOFF)/$(REVISION) HANDOFF_NAME=$(LEVEL) HANDOFF_MODE=$(MODE) \
	  HANDOFF_DB=$(HANDOFF_DB_$(LEVEL)) HANDOFF_SPEF=$(HANDOFF_SPEF_$(LEVEL)) HANDOFF_SDC=$(HANDOFF_SDC_$(LEVEL)) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(LEVEL))" \
	  $(if $(filter wse-func,$(LEVEL)-$(MODE)),HANDOFF_LEF=$(HANDOFF)/$(REVISION)/wse.lef) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/scripts/handoff_views.tcl \
	  > $(HANDOFF)/$(REVISION)/$(LEVEL)_$(MODE).log 2>&1 || (tail -5 $(HANDOFF)/$(REVISION)/$(LEVEL)_$(MODE).log; exit 1)
	grep "^handoff:" $(HANDOFF)/$(REVISION)/$(LEVEL)_$(MODE).log
	! grep -n "^source\|/opt/\|^proc " $(HANDOFF)/$(REVISION)/$(LEVEL)_$(MODE).sdc
