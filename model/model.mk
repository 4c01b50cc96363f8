# PROTOCOL MODELS

MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

# Quiescent end states have no enabled rule, so rumur's own deadlock check is
# off and the liveness property of each model covers progress instead.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

# Generate, compile and run one checker: $(1) run name.
define model_check
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): running, limit $(MODEL_TIME_LIMIT) s"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -v -e 'states explored in' -e 'liveness constraints proved' $(MODEL_BUILD)/$(1).log | tail -n 60; \
	if [ $$status -eq 124 ]; then echo "model $(1): FAILED, ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAILED (exit $$status), log in $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	echo "model $(1): passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log | tail -n 1)"
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCE)/link_messages.m $(MODEL_BUILD)/link_messages_retry.m
	sed 's/^  WINDOW_RUN: 0;/  WINDOW_RUN: 1;/' $(MODEL_SOURCE)/link_messages.m > $(MODEL_BUILD)/link_messages_window.m
	grep -q '^  WINDOW_RUN: 1;' $(MODEL_BUILD)/link_messages_window.m
	sed 's/^  RESET_RUN: 0;/  RESET_RUN: 1;/' $(MODEL_SOURCE)/link_messages.m > $(MODEL_BUILD)/link_messages_reset.m
	grep -q '^  RESET_RUN: 1;' $(MODEL_BUILD)/link_messages_reset.m
	cp $(MODEL_SOURCE)/replay_pipeline.m $(MODEL_BUILD)/replay_pipeline.m
	$(call model_check,link_messages_retry)
	$(call model_check,link_messages_window)
	$(call model_check,link_messages_reset)
	$(call model_check,replay_pipeline)
	@echo "model: 4 passed, 0 failed"
