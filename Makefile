# Turbanshell-LL block build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/turbanshell_ll.toml
SIGNOFF ?= signoff

.PHONY: help ci check-tools bench-signoff early signoff

help:
	@echo "make ci        checks run on every landing (sign-off function groups, flow to global placement, early sign-off)"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off run"

# TOOLS

check-tools:
	@for tool in $(SIGNOFF) yosys openroad verilator iverilog klayout python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

-include model/model.mk
-include model/reference/reference.mk
-include flow/flow.mk
-include scripts/checks.mk

# SIGN-OFF

bench-signoff: check-tools
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

ci: check-tools bench-signoff
