# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := wse_messages wse_slot_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Known-bad rule for model-fault, numbered in each model's FAULT constant
FAULT ?= 1
FAULT_MODEL ?= wse_messages

.PHONY: model model-fault $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))
	@echo "model: every protocol model passed"

# Generate, compile and run one checker: $(1) model without .m, $(2) folder,
# $(3) pass, or fail for a run that must end in a counterexample
define model_check
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(2)
	@echo "model: generating the $(notdir $(1)) checker"
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(2)/$(notdir $(1)).c $(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(2)/$(notdir $(1)) $(2)/$(notdir $(1)).c -lpthread
	@echo "model: running $(notdir $(1)) on $(MODEL_THREADS) threads, log in $(2)/$(notdir $(1)).log"
	@log=$(2)/$(notdir $(1)).log; begin=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(2)/$(notdir $(1)) > $$log 2>&1 || status=$$?; \
	echo "model: $(notdir $(1)) ran $$(( $$(date +%s) - begin )) s,$$(grep -A 2 'State Space Explored' $$log | tail -1)"; \
	grep ' not hit' $$log || true; \
	grep -A 2 'error trace for the error' $$log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model: $(notdir $(1)) FAILED, still running after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $(3) = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then echo "model: $(notdir $(1)) passed"; \
	  else echo "model: $(notdir $(1)) FAILED"; exit 1; fi; \
	elif grep -q 'error trace for the error' $$log; then echo "model: $(notdir $(1)) with FAULT $(FAULT) gave a counterexample, as it must"; \
	else echo "model: $(notdir $(1)) with FAULT $(FAULT) FAILED to find the fault"; exit 1; fi
endef

$(addprefix model-,$(MODEL_NAMES)): model-%:
	$(call model_check,$(MODEL_SOURCE)/$*,$(MODEL_BUILD),pass)

# Run a copy with FAULT set, which must end in a counterexample
model-fault:
	@mkdir -p $(MODEL_BUILD)/fault/$(FAULT_MODEL)$(FAULT)
	@sed 's/^\( *FAULT *: *\)0;/\1$(FAULT);/' $(MODEL_SOURCE)/$(FAULT_MODEL).m > $(MODEL_BUILD)/fault/$(FAULT_MODEL)$(FAULT)/$(FAULT_MODEL).m
	@grep -q '^ *FAULT : $(FAULT);' $(MODEL_BUILD)/fault/$(FAULT_MODEL)$(FAULT)/$(FAULT_MODEL).m || { echo "model: FAULT not set in the copy"; exit 1; }
	$(call model_check,$(MODEL_BUILD)/fault/$(FAULT_MODEL)$(FAULT)/$(FAULT_MODEL),$(MODEL_BUILD)/fault/$(FAULT_MODEL)$(FAULT),fail)
