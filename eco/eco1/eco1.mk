# ECO 1 ON RELEASE 1.2
# The patched RTL and bench are copies under build/eco1, so rtl/ and tb/ stay as released.

ECO1_DIR := eco/eco1
ECO1_WORK := build/eco1

.PHONY: eco1-sources

eco1-sources:
	@rm -rf $(ECO1_WORK)/rtl $(ECO1_WORK)/tb
	@mkdir -p $(ECO1_WORK)
	cp -r rtl tb $(ECO1_WORK)/
	patch -d $(ECO1_WORK) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/rtl.patch
	$(if $(wildcard $(ECO1_DIR)/tb.patch),patch -d $(ECO1_WORK) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/tb.patch)

# ECO STAGES
# Release 1.2 is built first (base), and the ECO's stages run in the variant eco1 from its routed database. Each
# stage's stamp holds the hash of its inputs, as in flow/flow.mk.
ECO1_VERILOG = $(addprefix $(abspath $(ECO1_WORK))/,$(sort $(wildcard rtl/*.sv)))
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=eco1 VERILOG_FILES="$(ECO1_VERILOG)"
BASE_RESULTS := build/flow/results/asap7/turbanshell_ll/base
BASE_STAMPS := build/flow/stamps/base
ECO1_LIBS := $(addprefix --lib ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib)

.PHONY: eco1 eco1-synth eco1-stages

eco1-synth: eco1-sources
	$(ECO1_MAKE) synth

eco1: final eco1-synth
	$(ECO1_MAKE) eco1-stages

ifeq ($(FLOW_VARIANT),eco1)
ECO1_PATCH_INPUTS := $(BASE_STAMPS)/final flow/eco1/functional_patch.py flow/eco1/patch.tcl flow/eco1/scope.tcl flow/eco/common.tcl \
	flow/report/summary.tcl flow/settings/route.mk
ECO1_ROUTE_INPUTS := flow/eco1/route.tcl flow/eco1/scope.tcl constraints/shift.sdc

eco1-stages: $(FLOW_STAMPS)/eco1_final

$(FLOW_STAMPS)/eco1_patch: $(FLOW_STAMPS)/synth FORCE
	$(call flow_stage,eco1_patch,synth,$(ECO1_PATCH_INPUTS),run patch,\
	  python3 flow/eco1/functional_patch.py --released $(BASE_RESULTS)/1_2_yosys.v --patched $(FLOW_RESULTS)/1_2_yosys.v \
	    $(ECO1_LIBS) --work $(ECO1_WORK)/patch --tcl $(ECO1_WORK)/patch/edits.tcl --report $(ECO1_WORK)/patch/report.txt \
	    --netlist $(FLOW_RESULTS)/1_3_eco1_synth.v && \
	  cp $(BASE_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_0_release.odb && \
	  cp $(BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_0_release.sdc && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco1/patch.tcl RUN_LOG_NAME_STEM=6_2_eco1_func \
	    ECO1_EDITS=$(abspath $(ECO1_WORK))/patch/edits.tcl ECO1_CHAINS_IN=$(abspath $(BASE_RESULTS))/scan_chains.txt && \
	  $(call flow_result,6_2_eco1_func,FLW-0973))

$(FLOW_STAMPS)/eco1_route: $(FLOW_STAMPS)/eco1_patch FORCE
	$(call flow_stage,eco1_route,eco1_patch,$(ECO1_ROUTE_INPUTS),run route,\
	  rm -f $(FLOW_RESULTS)/5_route.odb && \
	  for attempt in 1 2 3 4; do \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco1/route.tcl RUN_LOG_NAME_STEM=6_3_eco1_route_$$attempt \
	      ECO1_ATTEMPT=$$attempt || exit 1; \
	    grep 'FLW-09[0-9][0-9]' $(FLOW_LOGS)/6_3_eco1_route_$$attempt.log; \
	    grep -q 'FLW-0971' $(FLOW_LOGS)/6_3_eco1_route_$$attempt.log && break; \
	    grep -q 'FLW-0989' $(FLOW_LOGS)/6_3_eco1_route_$$attempt.log || \
	      { echo "6_3_eco1_route_$$attempt: FAIL as the log has no FLW-0971 or FLW-0989"; exit 1; }; \
	  done && \
	  [ -f $(FLOW_RESULTS)/5_route.odb ])

$(FLOW_STAMPS)/eco1_final: $(FLOW_STAMPS)/eco1_route FORCE
	$(call flow_stage,eco1_final,eco1_route,$(FINAL_INPUTS),do-finish do-gds,\
	  $(ORFS) do-finish && $(ORFS) do-gds && \
	  $(call flow_picture,6_final,M3 M4 M5 M6 M7 OUTLINE PR_bndry))
endif

# HAND-OFF VIEWS
# The Liberty views read sign-off's extraction of each corner, so the ECO's sign-off run comes first.
.PHONY: eco1-views
eco1-views:
	@for corner in SS TT FF; do \
	  [ -f build/signoff/turbanshell_ll_eco1/parasitics/$$corner.spef ] || \
	    { echo "eco1-views: no sign-off extraction build/signoff/turbanshell_ll_eco1/parasitics/$$corner.spef"; exit 1; }; \
	done
	$(MAKE) --no-print-directory views-write FLOW_VARIANT=eco1 VIEW_SPEF_DIR=build/signoff/turbanshell_ll_eco1/parasitics

# WHAT CHANGED FOR THE INTEGRATOR
# Before-and-after tables of the two sign-off runs and of the two releases' Liberty views, for the ECO's record and
# the integration notes, and a byte comparison of the views that must not change (abstract and pin-order files),
# which fails if one differs or is missing. Runs after make signoff, which writes both runs and both sets of views.
# make eco1-compare-fail-demo shows the comparison failing on a pin-order file with one pin moved.
ECO1_COMPARE := build/eco1/compare
ECO1_BASE_VIEWS ?= build/flow/views/base
ECO1_VIEWS ?= build/flow/views/eco1
.PHONY: eco1-compare
eco1-compare:
	@mkdir -p $(ECO1_COMPARE)
	python3 scripts/compare_signoff.py build/signoff/turbanshell_ll/report.json build/signoff/turbanshell_ll_eco1/report.json \
	  --before-title "Release 1.2" --after-title "ECO 1 (release 1.3)" --out $(ECO1_COMPARE)/signoff.rst
	python3 scripts/compare_liberty.py $(ECO1_BASE_VIEWS) $(ECO1_VIEWS) --out $(ECO1_COMPARE)/liberty.rst
	@failed=0; for view in turbanshell_ll.lef turbanshell_ll_west.pins turbanshell_ll_east.pins; do \
	  if [ ! -f $(ECO1_BASE_VIEWS)/$$view ] || [ ! -f $(ECO1_VIEWS)/$$view ]; then echo "FAIL  $$view missing"; failed=1; \
	  elif cmp -s $(ECO1_BASE_VIEWS)/$$view $(ECO1_VIEWS)/$$view; then echo "PASS  $$view identical in both releases"; \
	  else echo "FAIL  $$view differs between the releases"; failed=1; fi; \
	done > $(ECO1_COMPARE)/unchanged_views.txt; cat $(ECO1_COMPARE)/unchanged_views.txt; exit $$failed
	@ls -l $(ECO1_COMPARE)

.PHONY: eco1-compare-fail-demo
eco1-compare-fail-demo:
	@rm -rf build/eco1/compare_demo && mkdir -p build/eco1/compare_demo
	cp build/flow/views/eco1/turbanshell_ll.lef build/flow/views/eco1/turbanshell_ll_*.pins \
	  build/flow/views/eco1/turbanshell_ll_*.lib build/eco1/compare_demo/
	sed -i 's/^\( *2 phy_tx_flit\[1\] *output *\)M4 /\1M6 /' build/eco1/compare_demo/turbanshell_ll_west.pins
	grep -q '^ *2 phy_tx_flit\[1\] *output *M6 ' build/eco1/compare_demo/turbanshell_ll_west.pins
	@if $(MAKE) --no-print-directory eco1-compare ECO1_VIEWS=build/eco1/compare_demo \
	    ECO1_COMPARE=build/eco1/compare_demo/out > build/eco1/compare_demo/log 2>&1; then \
	  cat build/eco1/compare_demo/log; echo "eco1-compare-fail-demo: FAIL, the comparison passed a moved pin"; exit 1; \
	elif grep -q '^FAIL  turbanshell_ll_west.pins differs' build/eco1/compare_demo/log; then \
	  grep '^FAIL' build/eco1/compare_demo/log; \
	  echo "eco1-compare-fail-demo: PASS, the comparison failed on the moved pin as it should"; \
	else cat build/eco1/compare_demo/log; echo "eco1-compare-fail-demo: FAIL, the comparison failed for another cause"; exit 1; fi
