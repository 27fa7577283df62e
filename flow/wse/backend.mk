# Top back end

TOP_FINAL_STAGE ?= 6_final
TOP_RESULTS := $(BUILD)/wse/results/asap7/wse/base

.PHONY: clean-top-cts clean-top-route cts-top grt-top route-top finish-top final-top

clean-top-cts:
	$(call orfs,wse,clean_cts clean_route clean_finish,$(TOP_SDC))

clean-top-route:
	$(call orfs,wse,clean_route clean_finish,$(TOP_SDC))

cts-top:
	$(call orfs,wse,cts,$(TOP_SDC))

grt-top:
	$(call orfs,wse,grt,$(TOP_SDC))

route-top:
	$(call orfs,wse,route,$(TOP_SDC))

# Fill, final report and GDS
finish-top:
	$(call orfs,wse,finish,$(TOP_SDC))

# Hand the last stage to sign-off: DEF, netlist and GDS
final-top:
	$(MAKE) --no-print-directory final-wse FINAL_STAGE=$(TOP_FINAL_STAGE)
	cp $(TOP_RESULTS)/6_final.gds $(BUILD)/wse/final/wse.gds
