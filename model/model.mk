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
	sed 's/^  LINK_RUN: 0;/  LINK_RUN: 1;/' $(MODEL_SOURCE)/link_messages.m > $(MODEL_BUILD)/link_messages_link.m
	grep -q '^  LINK_RUN: 1;' $(MODEL_BUILD)/link_messages_link.m
	cp $(MODEL_SOURCE)/replay_pipeline.m $(MODEL_BUILD)/replay_pipeline.m
	$(call model_check,link_messages_retry)
	$(call model_check,link_messages_window)
	$(call model_check,link_messages_reset)
	$(call model_check,replay_pipeline)
	$(call model_check,link_messages_link)
	@echo "model: 5 passed, 0 failed"

# RELEASE 1.2 DOWN EXIT
# The link run with RELEASE_1_2 set leaves DOWN without waiting for the request to fall at the port. The target
# passes only when the checker stops on the DOWN exit invariant. It runs on one thread, so that the trace is a
# shortest one.

DOWN_EXIT_INVARIANT := invariant "DOWN left only after the request fell and phy_link_up was then high" failed

.PHONY: model-fail-demo
model-fail-demo:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LINK_RUN: 0;/  LINK_RUN: 1;/' -e 's/^  RELEASE_1_2: 0;/  RELEASE_1_2: 1;/' \
	  $(MODEL_SOURCE)/link_messages.m > $(MODEL_BUILD)/link_messages_release_1_2.m
	grep -q '^  LINK_RUN: 1;' $(MODEL_BUILD)/link_messages_release_1_2.m
	grep -q '^  RELEASE_1_2: 1;' $(MODEL_BUILD)/link_messages_release_1_2.m
	rumur --threads 1 --deadlock-detection off \
	  --output $(MODEL_BUILD)/link_messages_release_1_2.c $(MODEL_BUILD)/link_messages_release_1_2.m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/link_messages_release_1_2 $(MODEL_BUILD)/link_messages_release_1_2.c -lpthread
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/link_messages_release_1_2 > $(MODEL_BUILD)/link_messages_release_1_2.log 2>&1; \
	status=$$?; \
	log=$(MODEL_BUILD)/link_messages_release_1_2.log; \
	if [ $$status -eq 0 ]; then echo "NOT CAUGHT  link_messages_release_1_2: no error found"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "NOT CAUGHT  link_messages_release_1_2: ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if ! grep -q '$(DOWN_EXIT_INVARIANT)' $$log; then \
	  echo "NOT CAUGHT  link_messages_release_1_2: stopped on another error (exit $$status), log in $$log"; exit 1; fi; \
	grep -o 'Rule "[^"]*"[^.]* fired' $$log; \
	echo "caught      link_messages_release_1_2: $$(grep -o 'invariant "[^"]*" failed' $$log), $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log | tail -n 1)"
