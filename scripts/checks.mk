# OWN CHECKS
# check-floorplan runs in CI on the placed database, and check-own runs the rest after a full build.

CHECK_RESULTS ?= build/flow/results/asap7/turbanshell_ll/base
CHECK_WORK ?= build/checks
PLACED_ODB ?= $(firstword $(wildcard $(CHECK_RESULTS)/3_place.odb) $(CHECK_RESULTS)/3_3_place_gp.odb)
FLOORPLAN_ODB ?= $(CHECK_RESULTS)/2_floorplan.odb
CTS_ODB ?= $(CHECK_RESULTS)/4_cts.odb
FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
FINAL_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SPEF ?= $(FINAL_SPEF)
FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
SCAN_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_RTL ?= rtl
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
CHECK_CORNERS ?= SS TT FF
OPENROAD ?= openroad
PYTHON ?= python3

# Runs one openroad session into a log and shows the report from its first line on, or the log's tail
# when the session stopped before the report.
# $(1) script, $(2) log, $(3) first line of the report, then environment settings
define openroad_report
$(4) $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
if grep -q '^$(3)' $(2); then sed -n '/^$(3)/,$$p' $(2); else tail -20 $(2); fi; \
[ $$status -eq 0 ]
endef

.PHONY: check-floorplan check-clock-tree check-hold-buffers check-vt check-clock-slew check-reset-x \
	check-scan-shift check-own check-scripts-fail-demo

# FLOORPLAN AND SCAN TARGETS (CI)

check-floorplan:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(PLACED_ODB) --floorplan $(FLOORPLAN_ODB)

# CLOCK TREE

check-clock-tree:
	@mkdir -p $(CHECK_WORK)
	@failed=0; \
	for mode in func shift; do \
	  sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  for corner in $(CHECK_CORNERS); do \
	    $(call openroad_report,scripts/clock_tree_report.tcl,$(CHECK_WORK)/clock_tree_$${mode}_$${corner}.log,clock trees,\
	      ODB_FILE=$(CLOCK_ODB) SPEF_FILE=$(CLOCK_SPEF) SDC_FILE=$$sdc MODE=$$mode CORNER=$$corner) || failed=1; \
	  done; \
	done; \
	exit $$failed

check-clock-slew:
	@mkdir -p $(CHECK_WORK)
	@failed=0; \
	for mode in func shift; do \
	  sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  for corner in $(CHECK_CORNERS); do \
	    $(call openroad_report,scripts/clock_pin_slew.tcl,$(CHECK_WORK)/clock_slew_$${mode}_$${corner}.log,clock-pin slew,\
	      ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$$sdc MODE=$$mode CORNER=$$corner) || failed=1; \
	  done; \
	done; \
	exit $$failed

# AREA AND VT

check-hold-buffers:
	$(OPENROAD) -python -no_splash -exit scripts/hold_buffer_area.py $(FINAL_ODB)

check-vt:
	$(PYTHON) scripts/vt_mix.py $(FINAL_NETLIST)

# SIMULATIONS

check-reset-x:
	$(PYTHON) scripts/reset_xcheck.py --netlist $(FINAL_NETLIST) --netlist $(SYNTH_NETLIST) --rtl $(CHECK_RTL) \
	  --work $(CHECK_WORK)/reset_x

check-scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECK_WORK)/scan_shift

# Every own check but CI's, each run even when an earlier one fails.
check-own:
	@$(MAKE) --no-print-directory -k check-clock-tree check-clock-slew check-hold-buffers check-vt \
	  check-reset-x check-scan-shift

# FAILURE DEMONSTRATION
# Each check runs on a bad input, from tests/cases or a copy of a good database edited here, and must
# fail for the planted reason.

DEMO_WORK := $(CHECK_WORK)/fail_demo

# $(1) name, $(2) command, $(3) line that the failure must print
define expect_failure
echo "== $(1)"; \
if $(2) > $(DEMO_WORK)/$(1).log 2>&1; then echo "NOT CAUGHT  $(1): the check passed"; failed=1; \
elif grep -q '$(3)' $(DEMO_WORK)/$(1).log; then echo "caught      $(1): $$(grep -m1 '$(3)' $(DEMO_WORK)/$(1).log)"; \
else echo "NOT CAUGHT  $(1): failed without '$(3)'"; tail -5 $(DEMO_WORK)/$(1).log; failed=1; fi
endef

check-scripts-fail-demo:
	@mkdir -p $(DEMO_WORK)
	@failed=0; \
	$(OPENROAD) -python -no_splash -exit tests/cases/floorplan_break.py $(PLACED_ODB) $(DEMO_WORK)/floorplan_bad.odb \
	  > $(DEMO_WORK)/floorplan_break.log 2>&1 || failed=1; \
	$(call expect_failure,floorplan,$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py \
	  $(DEMO_WORK)/floorplan_bad.odb,FAIL  macro orientation); \
	GOOD_ODB=$(CTS_ODB) BAD_ODB=$(DEMO_WORK)/clock_tree_bad.odb $(OPENROAD) -no_splash -exit \
	  tests/cases/clock_sink_delay.tcl > $(DEMO_WORK)/clock_sink_delay.log 2>&1 || failed=1; \
	$(call expect_failure,clock_tree,env ODB_FILE=$(DEMO_WORK)/clock_tree_bad.odb SDC_FILE=$(FUNC_SDC) MODE=func \
	  CORNER=SS $(OPENROAD) -no_splash -exit scripts/clock_tree_report.tcl,FAIL insertion over); \
	$(call expect_failure,clock_slew,env ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) \
	  SDC_FILE="$(FUNC_SDC) tests/cases/clock_slew_tight.sdc" MODE=func CORNER=SS \
	  $(OPENROAD) -no_splash -exit scripts/clock_pin_slew.tcl,over their limit); \
	$(OPENROAD) -python -no_splash -exit tests/cases/hold_buffers_add.py $(FINAL_ODB) $(DEMO_WORK)/hold_bad.odb \
	  > $(DEMO_WORK)/hold_buffers_add.log 2>&1 || failed=1; \
	$(call expect_failure,hold_buffers,$(OPENROAD) -python -no_splash -exit scripts/hold_buffer_area.py \
	  $(DEMO_WORK)/hold_bad.odb,FAIL  hold buffers are); \
	$(call expect_failure,vt_mix,$(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_slvt.v,FAIL  SLVT is); \
	$(call expect_failure,reset_x,$(PYTHON) scripts/reset_xcheck.py --netlist tests/cases/reset_x_unreset.v \
	  --work $(DEMO_WORK)/reset_x,apb_pready is x); \
	$(call expect_failure,scan_shift,$(PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_chain_broken.v \
	  --chains tests/cases/scan_chain_broken.txt --work $(DEMO_WORK)/scan_shift,chain 5 bit); \
	exit $$failed

# PORT REGISTER CLOCKS
# A report for the neighbours, not a check: clock arrival at the registers behind each interface and the worst
# slack through its ports, in func at every corner. In shift its searches did not end within 15 minutes.

.PHONY: port-clock-report
port-clock-report:
	@mkdir -p $(CHECK_WORK)
	@for mode in func; do \
	  sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  for corner in $(CHECK_CORNERS); do \
	    $(call openroad_report,scripts/port_register_clocks.tcl,$(CHECK_WORK)/port_clocks_$${mode}_$${corner}.log,clock arrival,\
	      ODB_FILE=$(CLOCK_ODB) SPEF_FILE=$(CLOCK_SPEF) SDC_FILE=$$sdc MODE=$$mode CORNER=$$corner) || exit 1; \
	  done; \
	done
