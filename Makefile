# Turbanshell-LL block build

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/turbanshell_ll.toml
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: help ci check-tools bench-signoff bench-signoff-eco1 bench-signoff-eco2 early ci-flow signoff

help:
	@echo "make ci        checks run on every landing (sign-off function groups, flow to global placement, early sign-off)"
	@echo "make model     protocol models (outside CI); make model-fail-demo shows the link run catching release 1.2's exit"
	@echo "make formal    proofs that the surviving mutants change nothing at the ports of their blocks"
	@echo "make views     hand-off views of the routed block (GDS, LEF, Liberty by corner, netlist, SPEF, SDC, pin orders)"
	@echo "make eco1      ECO 1 on release 1.2's routed database (builds release 1.2 first)"
	@echo "make eco2      ECO 2 on release 1.3's routed database (builds releases 1.2 and 1.3 first)"
	@echo "make signoff   full rebuild of release 1.2, ECO 1 and ECO 2 to GDS and the whole sign-off run on each"

# TOOLS

check-tools:
	@for tool in $(SIGNOFF) yosys yosys-abc sby z3 openroad verilator iverilog klayout python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

-include model/model.mk
-include model/reference/reference.mk
-include flow/flow.mk
-include scripts/checks.mk
-include tests/formal/formal.mk
-include eco/eco1/eco1.mk
-include eco/eco2/eco2.mk

# SIGN-OFF

CI_CHECKS ?= lock,design,bench,coverage,mutants
PLACED_DB := build/flow/results/asap7/turbanshell_ll/base/3_place.odb

bench-signoff: check-tools
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS)

# Constraints and taps on the placed database, every mode and corner.
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DB)

ci-flow: place check-floorplan early

# ECO 1's bench on its patched copy, with its lock and design checks
bench-signoff-eco1: check-tools eco1-sources
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/turbanshell_ll_eco1_ci

# ECO 2's bench on its patched copy, with its lock and design checks
bench-signoff-eco2: check-tools eco2-sources
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/turbanshell_ll_eco2_ci

ci: check-tools bench-signoff bench-signoff-eco2 formal formal-fail-demo ci-flow

# Full rebuild of release 1.2, of ECO 1 on it and of ECO 2 on that, to GDS with the hand-off views, then the whole
# sign-off run and the project's own checks on each. The ECOs' stages run in the background, one after the other,
# beside the sign-off runs, and their logs are shown when they end. Everything runs to the end so that every miss is
# reported. SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs, one after the other.
ECO1_CONFIG := signoff/turbanshell_ll_eco1.toml
ECO1_CHECKS := CHECK_RESULTS=build/flow/results/asap7/turbanshell_ll/eco1 CHECK_WORK=build/checks/eco1 \
	CHECK_RTL=build/eco1/rtl
ECO2_CONFIG := signoff/turbanshell_ll_eco2.toml
ECO2_CHECKS := CHECK_RESULTS=build/flow/results/asap7/turbanshell_ll/eco2 CHECK_WORK=build/checks/eco2 \
	CHECK_RTL=build/eco2/rtl

signoff: final views
	@mkdir -p build
	status=0; rm -f build/eco1_flow.status build/eco2_flow.status; \
	{ $(MAKE) --no-print-directory eco1 > build/eco1_flow.log 2>&1; echo $$? > build/eco1_flow.status; \
	  $(MAKE) --no-print-directory eco2 > build/eco2_flow.log 2>&1; echo $$? > build/eco2_flow.status; } & \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-own || status=1; \
	while [ ! -f build/eco1_flow.status ]; do sleep 30; done; \
	grep -E 'FLW-09|Error|FAIL' build/eco1_flow.log; \
	[ "$$(cat build/eco1_flow.status)" = 0 ] || { echo "eco1: FAIL, the ECO's stages stopped (build/eco1_flow.log)"; status=1; }; \
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-own $(ECO1_CHECKS) || status=1; \
	$(MAKE) eco1-views || status=1; \
	wait; \
	grep -E 'FLW-09|Error|FAIL' build/eco2_flow.log; \
	[ "$$(cat build/eco2_flow.status)" = 0 ] || { echo "eco2: FAIL, the ECO's stages stopped (build/eco2_flow.log)"; status=1; }; \
	$(SIGNOFF) run $(ECO2_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-own $(ECO2_CHECKS) || status=1; \
	$(MAKE) eco2-views || status=1; \
	exit $$status
