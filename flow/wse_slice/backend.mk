# Slice back end

.PHONY: clean-slice-layout clean-slice-cts cts-slice

# Remove the stages from the floorplan or the clock tree on
clean-slice-layout:
	$(call orfs,wse_slice,clean_floorplan clean_place clean_cts clean_route clean_finish,$(SLICE_SDC))

clean-slice-cts:
	$(call orfs,wse_slice,clean_cts clean_route clean_finish,$(SLICE_SDC))

cts-slice:
	$(call orfs,wse_slice,cts,$(SLICE_SDC))
