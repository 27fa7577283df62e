# Slice back end

SLICE_FINAL_STAGE ?= 6_final

.PHONY: clean-slice-layout clean-slice-cts clean-slice-route cts-slice grt-slice route-slice finish-slice \
  final-slice routed-abstract-slice routed-abstract-slice-corner

# Remove the stages from the floorplan, the clock tree or the global route on
clean-slice-layout:
	$(call orfs,wse_slice,clean_floorplan clean_place clean_cts clean_route clean_finish,$(SLICE_SDC))

clean-slice-cts:
	$(call orfs,wse_slice,clean_cts clean_route clean_finish,$(SLICE_SDC))

clean-slice-route:
	$(call orfs,wse_slice,clean_route clean_finish,$(SLICE_SDC))

cts-slice:
	$(call orfs,wse_slice,cts,$(SLICE_SDC))

grt-slice:
	$(call orfs,wse_slice,grt,$(SLICE_SDC))

route-slice:
	$(call orfs,wse_slice,route,$(SLICE_SDC))

# Fill, final report and GDS
finish-slice:
	$(call orfs,wse_slice,finish,$(SLICE_SDC))

# Hand the last stage to sign-off: DEF, netlist and GDS
final-slice:
	$(MAKE) --no-print-directory final-wse_slice FINAL_STAGE=$(SLICE_FINAL_STAGE)
	cp $(SLICE_RESULTS)/6_final.gds $(BUILD)/wse_slice/final/wse_slice.gds

# Write the routed slice's LEF and timing views, each corner in a session
# of its own
routed-abstract-slice:
	for corner in slow typical fast; do \
	  $(MAKE) --no-print-directory routed-abstract-slice-corner ABSTRACT_CORNER=$$corner || exit 1; \
	done
	mkdir -p $(BUILD)/wse_slice/final
	cp $(SLICE_RESULTS)/wse_slice.lef $(SLICE_RESULTS)/wse_slice_slow.lib $(SLICE_RESULTS)/wse_slice_typical.lib \
	  $(SLICE_RESULTS)/wse_slice_fast.lib $(BUILD)/wse_slice/final/

routed-abstract-slice-corner:
	$(call orfs,wse_slice,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/slice_abstract.tcl ABSTRACT_CORNER=$(ABSTRACT_CORNER) ABSTRACT_SOURCE=$(SLICE_FINAL_STAGE) RUN_LOG_NAME_STEM=abstract_$(ABSTRACT_CORNER),$(SLICE_SDC))
