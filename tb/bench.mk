# Top-level testbench

ifeq ($(origin simulate),undefined)
-include tools/tools.mk
endif

BENCH_BUILD ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.74
BENCH_JOBS ?= 4
BENCH_RUNS ?= workload burst ooo cblocks ahead jobs errors backpressure resets csr_reset numerics protocol

BENCH_SOURCES := model/wse_model_pkg.sv tb/wse_tb_pkg.sv tb/wse_tb_scoreboard_pkg.sv \
  tb/wse_tb_stack.sv tb/wse_tb_act_source.sv tb/wse_tb_result_sink.sv tb/wse_tb_csr.sv tb/wse_tb.sv
BENCH_LIST := $(BENCH_BUILD)/files.f
BENCH_BINARY := $(BENCH_BUILD)/verilator/wse_tb

.PHONY: bench bench-build bench-sim bench-slice bench-vectors FORCE

# List the models, the RTL with packages first, then the bench
$(BENCH_LIST): FORCE
	mkdir -p $(dir $@)
	(ls tb/models/*.sv; \
	 ls rtl/common/*_pkg.sv rtl/slice/*_pkg.sv rtl/top/*_pkg.sv 2>/dev/null || true; \
	 ls rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv | grep -v _pkg.sv; \
	 echo $(BENCH_SOURCES) | tr ' ' '\n') > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# Build the bench as sign-off does, with Verilator, and with the clock gate
# checks that reach into the RTL (WSE_TB_RTL), which no netlist has
bench-build: $(BENCH_LIST)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module wse_tb -Itb -DWSE_TB_RTL -f $(BENCH_LIST) \
	  --Mdir $(BENCH_BUILD)/verilator -o wse_tb > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (grep -m 20 -E '%Error' $(BENCH_BUILD)/verilator.log; exit 1)

# Run every run in Verilator, one log each, and fail unless each ends in BENCH PASS
bench: bench-build
	@mkdir -p $(BENCH_BUILD)/logs
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  cycles=$$(grep -m1 '^FIGURE cycles ' $$log | cut -d' ' -f3); \
	  figures=$$(grep '^FIGURE' $$log | grep -v '^FIGURE cycles ' | cut -d' ' -f2- | tr '\n' ' '); \
	  printf '%-13s %-10s %7s cycles %6.2f s  %s\n' $$run "$$(echo $$last | cut -c1-10)" "$$cycles" \
	    $$(awk "BEGIN{print $$end - $$start}") "$$figures"; \
	  if [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# Slice bench at the slice's own pins: a tile cut short by the next beat 0,
# which the top never sends
SLICE_BENCH_BUILD ?= $(BENCH_BUILD)/slice
SLICE_BENCH_SOURCES := model/wse_model_pkg.sv tb/wse_tb_pkg.sv tb/wse_slice_tb.sv

bench-slice:
	mkdir -p $(SLICE_BENCH_BUILD)
	(ls tb/models/*.sv rtl/common/*.sv rtl/slice/*.sv; echo $(SLICE_BENCH_SOURCES) | tr ' ' '\n') \
	  > $(SLICE_BENCH_BUILD)/files.f
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module wse_slice_tb -Itb -f $(SLICE_BENCH_BUILD)/files.f \
	  --Mdir $(SLICE_BENCH_BUILD)/verilator -o wse_slice_tb > $(SLICE_BENCH_BUILD)/verilator.log 2>&1 \
	  || (grep -m 20 -E '%Error' $(SLICE_BENCH_BUILD)/verilator.log; exit 1)
	@$(SLICE_BENCH_BUILD)/verilator/wse_slice_tb +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	  > $(SLICE_BENCH_BUILD)/run.log 2>&1; \
	grep -v '^- ' $(SLICE_BENCH_BUILD)/run.log | tail -3; \
	test "$$(grep -v '^- ' $(SLICE_BENCH_BUILD)/run.log | tail -1)" = "BENCH PASS"

# Run every run in the team's simulator, with the clock gate checks
bench-sim: $(BENCH_LIST)
	$(if $(value simulate),,$(error the simulator command 'simulate' is not defined in tools/))
	@mkdir -p $(BENCH_BUILD)/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/sim/$$run.log; \
	  $(call simulate,$(BENCH_LIST),wse_tb,$(BENCH_SEED),-DWSE_TB_RTL +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1; \
	  last=$$(tail -1 $$log); \
	  printf '%-13s %s\n' $$run "$$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# Regenerate the FP32 vectors and check that they match the committed file
bench-vectors:
	python3 tests/cases/gen_fp32_vectors.py
	git diff --exit-code tests/cases/fp32_add_rtz.hex
