# Continuous integration and full sign-off

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

.PHONY: checks-eco ci-eco ci ci-function ci-flow ci-early ci-floorplan ci-equivalence signoff checks model-install route-check-slice route-check-top

# Run every landing's checks, stopping at the first failure
ci:
	@echo "ci: function checks of both levels"
	$(MAKE) --no-print-directory ci-function
	@echo "ci: layout of both levels at full size, as far as the flow goes"
	$(MAKE) --no-print-directory ci-flow
	@echo "ci: constraints and taps on each placed level"
	$(MAKE) --no-print-directory ci-early
	@echo "ci: floorplan and scan targets on each placed level"
	$(MAKE) --no-print-directory ci-floorplan
	@echo "ci: equivalence of the last netlists with the RTL"
	$(MAKE) --no-print-directory ci-equivalence
	@echo "ci: late changes on the routed databases, proved equal to their RTL"
	$(MAKE) --no-print-directory ci-eco
	@echo "ci: all checks passed"

# Check lock, design files, bench and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/wse.toml --only lock,design,bench,mutants --out $(CI_OUT)/wse
	$(SIGNOFF) run signoff/wse_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/wse_slice

# Build both levels through detailed routing and fill
ci-flow:
	$(MAKE) --no-print-directory synth-slice
	$(MAKE) --no-print-directory place-slice
	$(MAKE) --no-print-directory cts-slice
	$(MAKE) --no-print-directory route-slice
	$(MAKE) --no-print-directory finish-slice
	$(MAKE) --no-print-directory route-check-slice
	$(MAKE) --no-print-directory routed-abstract-slice
	$(MAKE) --no-print-directory final-slice
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory crossing-top
	$(MAKE) --no-print-directory cts-top
	$(MAKE) --no-print-directory route-top
	$(MAKE) --no-print-directory finish-top
	$(MAKE) --no-print-directory route-check-top
	$(MAKE) --no-print-directory final-top

# Hold each placed level's constraints to the limits
ci-early:
	$(SIGNOFF) run signoff/wse_slice.toml --early $(BUILD)/wse_slice/final/wse_slice.def --out $(CI_OUT)/wse_slice.early
	$(SIGNOFF) run signoff/wse.toml --early $(BUILD)/wse/final/wse.def --out $(CI_OUT)/wse.early

ci-floorplan: floorplan-check-slice floorplan-check-top

# Fail on a router violation or negative slack that the pending list lacks
route-check-slice:
	python3 flow/checks/route_check.py wse_slice $(BUILD)/wse_slice/logs/asap7/wse_slice/base signoff/pending

route-check-top:
	python3 flow/checks/route_check.py wse $(BUILD)/wse/logs/asap7/wse/base signoff/pending --reference

# Prove the netlists of the last stage that the flow reached
ci-equivalence:
	$(MAKE) --no-print-directory eqcheck-slice SLICE_NETLIST=$(BUILD)/wse_slice/final/wse_slice.v
	$(MAKE) --no-print-directory eqcheck-top TOP_NETLIST=$(BUILD)/wse/final/wse.v

# Apply both late changes to the routed databases and prove each changed
# netlist equal to its changed RTL
ci-eco:
	$(MAKE) --no-print-directory eco-slice
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory eco-equivalence-slice
	$(MAKE) --no-print-directory eco-equivalence-top

# Install the protocol checker for the models, which run outside CI
model: model-install

model-install:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

# Rebuild every level and both late changes, run the sign-off command on
# the four configurations and the own checks on both revisions, going on
# past a failure so that every result is seen. With the default flags each
# sign-off run writes its figures to runs/signoff.csv; with
# SIGNOFF_FLAGS=--release each runs at the release bars and compares its
# figures with the recorded ones instead. A whole sign-off of the top used
# up to 34 GB of the machine's 47 (run e03, -j 6), its sign-off process
# alone holding 16 GB to the end, and over 30 GB until its mutants were
# done, so the tops run alone, one after the other. The two slices' runs go
# one after the other beside the top's layout and the late changes'
# layouts, which need only the slices' final views.
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOGS = $(BUILD)/signoff
signoff:
	$(MAKE) --no-print-directory flow-slice
	@status=0; \
	mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory eco-slice || status=1; \
	( $(SIGNOFF) run signoff/wse_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/wse_slice \
	    > $(SIGNOFF_LOGS)/wse_slice.log 2>&1; first=$$?; \
	  $(SIGNOFF) run signoff/wse_slice_rne.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/wse_slice_rne \
	    > $(SIGNOFF_LOGS)/wse_slice_rne.log 2>&1 && exit $$first ) & slices=$$!; \
	$(MAKE) --no-print-directory flow-top || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	wait $$slices || status=1; \
	$(SIGNOFF) run signoff/wse.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/wse \
	  > $(SIGNOFF_LOGS)/wse.log 2>&1 || status=1; \
	$(SIGNOFF) run signoff/wse_round_robin.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/wse_round_robin \
	  > $(SIGNOFF_LOGS)/wse_round_robin.log 2>&1 || status=1; \
	for name in wse_slice wse_slice_rne wse wse_round_robin; do tail -1 $(SIGNOFF_LOGS)/$$name.log; done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

# The project's own checks on the final layouts
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 6
FINAL_SLICE_NETLIST = $(BUILD)/wse_slice/final/wse_slice.v
FINAL_TOP_NETLIST = $(BUILD)/wse/final/wse.v

checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory scan-check-slice scan-check-top \
	  SLICE_NETLIST=$(FINAL_SLICE_NETLIST) TOP_NETLIST=$(FINAL_TOP_NETLIST) || status=1; \
	$(MAKE) --no-print-directory reset-check-netlist \
	  SLICE_NETLIST=$(FINAL_SLICE_NETLIST) TOP_NETLIST=$(FINAL_TOP_NETLIST) || status=1; \
	$(MAKE) --no-print-directory slvt-check \
	  SLVT_DESIGNS="$(BUILD)/wse_slice/final/wse_slice.def $(BUILD)/wse/final/wse.def" || status=1; \
	$(MAKE) --no-print-directory floorplan-check-slice floorplan-check-top || status=1; \
	exit $$status

# The same checks on the changed revision
ECO_SLICE_FINAL = $(BUILD)/eco/slice_rne/final
ECO_TOP_FINAL = $(BUILD)/eco/top_round_robin/final

checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(BUILD)/flat-eco \
	  FLAT_TOP_FINAL=$(ECO_TOP_FINAL) FLAT_SLICE_FINAL=$(ECO_SLICE_FINAL) || status=1; \
	SCAN_REPORT=$(ECO_SLICE_FINAL)/scan_chains.txt SCAN_CHECK_DIR=$(BUILD)/checks/scan/slice_rne \
	  $(MAKE) --no-print-directory scan-check-slice SLICE_NETLIST=$(ECO_SLICE_FINAL)/wse_slice.v || status=1; \
	SCAN_REPORT=$(ECO_TOP_FINAL)/scan_chains.txt SLICE_SCAN_REPORT=$(ECO_SLICE_FINAL)/scan_chains.txt \
	  SCAN_CHECK_DIR=$(BUILD)/checks/scan/top_round_robin \
	  $(MAKE) --no-print-directory scan-check-top \
	  SLICE_NETLIST=$(ECO_SLICE_FINAL)/wse_slice.v TOP_NETLIST=$(ECO_TOP_FINAL)/wse.v || status=1; \
	$(MAKE) --no-print-directory reset-check-netlist \
	  SLICE_NETLIST=$(ECO_SLICE_FINAL)/wse_slice.v TOP_NETLIST=$(ECO_TOP_FINAL)/wse.v || status=1; \
	$(MAKE) --no-print-directory slvt-check \
	  SLVT_DESIGNS="$(ECO_SLICE_FINAL)/wse_slice.def $(ECO_TOP_FINAL)/wse.def" || status=1; \
	$(MAKE) --no-print-directory floorplan-check-slice floorplan-check-top CHECK_BUILD=$(BUILD)/fpcheck-eco \
	  CHECK_SLICE_DEF=$(ECO_SLICE_FINAL)/wse_slice.def CHECK_TOP_DEF=$(ECO_TOP_FINAL)/wse.def \
	  CHECK_SLICE_LEF=$(ECO_SLICE_FINAL)/wse_slice.lef || status=1; \
	exit $$status
