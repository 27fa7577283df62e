# Equivalence, reset and threshold checks

EQCHECK ?= eqcheck
POPPY ?= poppy
CHECK_THREADS ?= 4
EQCHECK_BUDGET ?= 1800

# Design description and work folder of a changed revision; empty for the base
EQUIV_DESIGN ?=
EQUIV_NAME ?=

# Netlists under check; CI points these at the last netlist of the flow
SLICE_NETLIST ?= $(BUILD)/wse_slice/synth/wse_slice.v
TOP_NETLIST ?= $(BUILD)/wse/synth/wse.v
SLVT_DESIGNS ?= $(SLICE_NETLIST) $(TOP_NETLIST)

.PHONY: eqcheck-slice eqcheck-top reset-check-rtl reset-check-netlist scan-check-slice scan-check-top slvt-check

# Prove each level's netlist equal to its RTL
eqcheck-slice: $(BUILD)/wse_slice/files.f
	SYNTH_FILES=$(SLICE_LIST) SYNTH_SDC=$(SLICE_SDC) SYNTH_PARAMS="LANES=$(SLICE_LANES)" \
	SYNTH_BLACKBOXES="" SYNTH_MACRO_LIBS="" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(CHECK_THREADS) EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
	EQUIV_DESIGN=$(EQUIV_DESIGN) EQUIV_NAME=$(EQUIV_NAME) \
	tools/eqcheck/equivalence.sh wse_slice $(SLICE_NETLIST)

eqcheck-top: $(BUILD)/wse/files.f
	SYNTH_FILES=$(TOP_LIST) SYNTH_SDC=$(TOP_SDC) SYNTH_PARAMS="" \
	SYNTH_BLACKBOXES="wse_slice" SYNTH_MACRO_LIBS="$(SLICE_SLOW_LIB)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(CHECK_THREADS) EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
	EQUIV_DESIGN=$(EQUIV_DESIGN) EQUIV_NAME=$(EQUIV_NAME) \
	tools/eqcheck/equivalence.sh wse $(TOP_NETLIST)

# Four-state reset check, on the RTL and on the netlists with the kit's cells
reset-check-rtl:
	POPPY=$(POPPY) tools/sim/reset_check.sh wse_slice rtl
	POPPY=$(POPPY) tools/sim/reset_check.sh wse rtl

reset-check-netlist:
	POPPY=$(POPPY) tools/sim/reset_check.sh wse_slice netlist $(SLICE_NETLIST)
	POPPY=$(POPPY) tools/sim/reset_check.sh wse netlist $(TOP_NETLIST) $(SLICE_NETLIST)

# Shift through every chain of stitched netlists, with the chain lengths
# from the stitching reports
scan-check-slice:
	POPPY=$(POPPY) tools/sim/scan_check.sh wse_slice $(SLICE_NETLIST)

scan-check-top:
	POPPY=$(POPPY) tools/sim/scan_check.sh wse $(TOP_NETLIST) $(SLICE_NETLIST)

# SLVT share of netlists or DEF files
slvt-check:
	@status=0; \
	for design in $(SLVT_DESIGNS); do \
	  python3 tests/slvt/slvt_share.py $$design || status=1; \
	done; \
	exit $$status
