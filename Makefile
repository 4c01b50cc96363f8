# Turbanshell-LL block build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/turbanshell_ll.toml
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: help ci check-tools bench-signoff early ci-flow signoff

help:
	@echo "make ci        checks run on every landing (sign-off function groups, flow to global placement, early sign-off)"
	@echo "make model     protocol models (outside CI)"
	@echo "make formal    proofs that the surviving mutants change nothing at the ports of their blocks"
	@echo "make views     hand-off views of the routed block (GDS, LEF, Liberty by corner, netlist, SPEF, SDC, pin orders)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off run"

# TOOLS

check-tools:
	@for tool in $(SIGNOFF) yosys sby z3 openroad verilator iverilog klayout python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

-include model/model.mk
-include model/reference/reference.mk
-include flow/flow.mk
-include scripts/checks.mk
-include tests/formal/formal.mk
-include eco/eco1/eco1.mk

# SIGN-OFF

CI_CHECKS ?= lock,design,bench,coverage,mutants
PLACED_DB := build/flow/results/asap7/turbanshell_ll/base/3_place.odb

bench-signoff: check-tools
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS)

# Constraints and taps on the placed database, every mode and corner.
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DB)

ci-flow: place check-floorplan early

ci: check-tools bench-signoff formal formal-fail-demo ci-flow

# Full rebuild to GDS and the hand-off views, then the whole sign-off run and the project's own checks. Both run
# to the end so that every miss is reported. SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
signoff: final views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-own || status=1; \
	exit $$status
