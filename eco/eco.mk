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

# Run the bench on the changed tree
eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench \
	  BENCH_BUILD=$(ECO_BUILD)/bench BENCH_JOBS=$(THREADS) $(if $(BENCH_RUNS_ECO),BENCH_RUNS="$(BENCH_RUNS_ECO)")
