# ECO 2 ON RELEASE 1.3
# The RTL and bench take ECO 1's patches and then ECO 2's, in copies under build/eco2, so rtl/ and tb/ stay as
# released.

ECO2_DIR := eco/eco2
ECO2_WORK := build/eco2

.PHONY: eco2-sources

eco2-sources:
	@rm -rf $(ECO2_WORK)/rtl $(ECO2_WORK)/tb
	@mkdir -p $(ECO2_WORK)
	cp -r rtl tb $(ECO2_WORK)/
	patch -d $(ECO2_WORK) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/rtl.patch
	patch -d $(ECO2_WORK) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/tb.patch
	patch -d $(ECO2_WORK) -p1 --no-backup-if-mismatch < $(ECO2_DIR)/rtl.patch
	patch -d $(ECO2_WORK) -p1 --no-backup-if-mismatch < $(ECO2_DIR)/tb.patch

# ECO STAGES
# Release 1.3 (ECO 1 on release 1.2) is built first, and ECO 2's stages run in the variant eco2 from its routed
# database.
ECO2_VERILOG = $(addprefix $(abspath $(ECO2_WORK))/,$(sort $(wildcard rtl/*.sv)))
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=eco2 VERILOG_FILES="$(ECO2_VERILOG)"
ECO1_RESULTS := build/flow/results/asap7/turbanshell_ll/eco1
ECO1_STAMPS := build/flow/stamps/eco1

.PHONY: eco2 eco2-synth eco2-stages

eco2-synth: eco2-sources
	$(ECO2_MAKE) synth

eco2: eco1 eco2-synth
	$(ECO2_MAKE) eco2-stages

ifeq ($(FLOW_VARIANT),eco2)
ECO2_PATCH_INPUTS := $(ECO1_STAMPS)/eco1_final flow/eco2/functional_patch.py flow/eco2/patch.tcl flow/eco2/scope.tcl \
	flow/eco/common.tcl flow/report/summary.tcl flow/settings/route.mk
ECO2_ROUTE_INPUTS := flow/eco2/route.tcl flow/eco2/scope.tcl constraints/shift.sdc

eco2-stages: $(FLOW_STAMPS)/eco2_final

$(FLOW_STAMPS)/eco2_patch: $(FLOW_STAMPS)/synth FORCE
	$(call flow_stage,eco2_patch,synth,$(ECO2_PATCH_INPUTS),run patch,\
	  python3 flow/eco2/functional_patch.py --released $(ECO1_RESULTS)/1_3_eco1_synth.v \
	    --patched $(FLOW_RESULTS)/1_2_yosys.v --chains $(ECO1_RESULTS)/scan_chains.txt \
	    $(ECO1_LIBS) --work $(ECO2_WORK)/patch --tcl $(ECO2_WORK)/patch/edits.tcl --report $(ECO2_WORK)/patch/report.txt \
	    --netlist $(FLOW_RESULTS)/1_3_eco2_synth.v && \
	  cp $(ECO1_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_0_release.odb && \
	  cp $(ECO1_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_0_release.sdc && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco2/patch.tcl RUN_LOG_NAME_STEM=6_2_eco2_func \
	    ECO2_EDITS=$(abspath $(ECO2_WORK))/patch/edits.tcl ECO2_CHAINS_IN=$(abspath $(ECO1_RESULTS))/scan_chains.txt && \
	  $(call flow_result,6_2_eco2_func,FLW-0973))

$(FLOW_STAMPS)/eco2_route: $(FLOW_STAMPS)/eco2_patch FORCE
	$(call flow_stage,eco2_route,eco2_patch,$(ECO2_ROUTE_INPUTS),run route,\
	  rm -f $(FLOW_RESULTS)/5_route.odb && \
	  for attempt in 1 2 3 4; do \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco2/route.tcl RUN_LOG_NAME_STEM=6_3_eco2_route_$$attempt \
	      ECO2_ATTEMPT=$$attempt || exit 1; \
	    grep 'FLW-09[0-9][0-9]' $(FLOW_LOGS)/6_3_eco2_route_$$attempt.log; \
	    grep -q 'FLW-0971' $(FLOW_LOGS)/6_3_eco2_route_$$attempt.log && break; \
	    grep -q 'FLW-0989' $(FLOW_LOGS)/6_3_eco2_route_$$attempt.log || \
	      { echo "6_3_eco2_route_$$attempt: FAIL as the log has no FLW-0971 or FLW-0989"; exit 1; }; \
	  done && \
	  [ -f $(FLOW_RESULTS)/5_route.odb ])

$(FLOW_STAMPS)/eco2_final: $(FLOW_STAMPS)/eco2_route FORCE
	$(call flow_stage,eco2_final,eco2_route,$(FINAL_INPUTS),do-finish do-gds,\
	  $(ORFS) do-finish && $(ORFS) do-gds && \
	  $(call flow_picture,6_final,M3 M4 M5 M6 M7 OUTLINE PR_bndry))
endif

# HAND-OFF VIEWS
# The Liberty views read sign-off's extraction of each corner, so the ECO's sign-off run comes first.
.PHONY: eco2-views
eco2-views:
	@for corner in SS TT FF; do \
	  [ -f build/signoff/turbanshell_ll_eco2/parasitics/$$corner.spef ] || \
	    { echo "eco2-views: no sign-off extraction build/signoff/turbanshell_ll_eco2/parasitics/$$corner.spef"; exit 1; }; \
	done
	$(MAKE) --no-print-directory views-write FLOW_VARIANT=eco2 VIEW_SPEF_DIR=build/signoff/turbanshell_ll_eco2/parasitics

# WHAT CHANGED FOR THE INTEGRATOR
# Release 1.3 against release 1.4, as make eco1-compare does for 1.2 against 1.3, and failing the same way if the
# abstract or a pin-order file differs. Runs after make signoff.
ECO2_COMPARE := build/eco2/compare
.PHONY: eco2-compare
eco2-compare:
	@mkdir -p $(ECO2_COMPARE)
	python3 scripts/compare_signoff.py build/signoff/turbanshell_ll_eco1/report.json \
	  build/signoff/turbanshell_ll_eco2/report.json --before-title "Release 1.3" --after-title "ECO 2 (release 1.4)" \
	  --out $(ECO2_COMPARE)/signoff.rst
	python3 scripts/compare_liberty.py build/flow/views/eco1 build/flow/views/eco2 --out $(ECO2_COMPARE)/liberty.rst
	@failed=0; for view in turbanshell_ll.lef turbanshell_ll_west.pins turbanshell_ll_east.pins; do \
	  if [ ! -f build/flow/views/eco1/$$view ] || [ ! -f build/flow/views/eco2/$$view ]; then echo "FAIL  $$view missing"; failed=1; \
	  elif cmp -s build/flow/views/eco1/$$view build/flow/views/eco2/$$view; then echo "PASS  $$view identical in both releases"; \
	  else echo "FAIL  $$view differs between the releases"; failed=1; fi; \
	done > $(ECO2_COMPARE)/unchanged_views.txt; cat $(ECO2_COMPARE)/unchanged_views.txt; exit $$failed
