# ORFS STAGES
# Each stage's stamp holds a hash of its inputs' content, of the ORFS command that it runs and of the stamp of
# the stage before. A stage reruns when that hash changes, and the later stages follow because their hashes
# contain its stamp. File dates play no part, so a build folder kept across fresh checkouts is reused.

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# A trial with RX_QUEUE_DEPTH=N on the command line needs a FLOW_VARIANT of its own.
FLOW_VARIANT ?= base
FLOW_WORK := $(FLOW_PROJECT)/build/flow
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/turbanshell_ll/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/turbanshell_ll/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/turbanshell_ll/$(FLOW_VARIANT)
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/turbanshell_ll/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS with '=', so only the command line can extend it. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# STAGE INPUTS
FLOW_RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(wildcard $(FLOW_PROJECT)/rtl/*.sv))
FLOW_CONSTRAINTS := $(FLOW_PROJECT)/flow/flow.sdc $(wildcard $(FLOW_PROJECT)/constraints/*.sdc $(FLOW_PROJECT)/constraints/*.tcl)
SYNTH_INPUTS := $(FLOW_RTL) $(FLOW_CONSTRAINTS) $(FLOW_PROJECT)/flow/config.mk $(FLOW_PROJECT)/flow/settings/synth.mk
FLOORPLAN_INPUTS := $(FLOW_PROJECT)/flow/settings/floorplan.mk $(wildcard $(FLOW_PROJECT)/flow/floorplan/*.tcl)
PLACE_INPUTS := $(FLOW_PROJECT)/flow/settings/place.mk $(wildcard $(FLOW_PROJECT)/flow/place/*.tcl $(FLOW_PROJECT)/flow/report/*)
CTS_INPUTS := $(FLOW_PROJECT)/flow/settings/cts.mk $(FLOW_PROJECT)/constraints/shift.sdc $(FLOW_PROJECT)/scripts/clock_network.tcl \
	$(wildcard $(FLOW_PROJECT)/flow/cts/*.tcl)
ROUTE_INPUTS := $(FLOW_PROJECT)/flow/settings/route.mk $(wildcard $(FLOW_PROJECT)/flow/route/*.tcl)
ECO_INPUTS := $(FLOW_PROJECT)/flow/settings/route.mk $(FLOW_PROJECT)/constraints/shift.sdc \
	$(wildcard $(FLOW_PROJECT)/flow/eco/*.tcl $(FLOW_PROJECT)/flow/report/summary.tcl)
FINAL_INPUTS := $(FLOW_PROJECT)/flow/settings/final.mk $(wildcard $(FLOW_PROJECT)/flow/final/*.tcl)

# STAMP CHECK
# $(1) stage, $(2) stage before or empty, $(3) inputs, $(4) ORFS targets, $(5) commands that run the stage.
# The stamp is removed before the run and written after it, so a failed run leaves none.
flow_quote = '$(subst ','\'',$(1))'
define flow_stage
@mkdir -p $(FLOW_STAMPS)
@hash=$$({ echo $(call flow_quote,$(ORFS) $(4) RX_QUEUE_DEPTH=$(RX_QUEUE_DEPTH)); \
	  cat $(if $(2),$(FLOW_STAMPS)/$(2)) $(sort $(3)); } | sha1sum | cut -c1-40); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged since the last run of $(FLOW_VARIANT)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && $(5) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts route eco final FORCE
FORCE:

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
cts: $(FLOW_STAMPS)/cts
route: $(FLOW_STAMPS)/route
eco: $(FLOW_STAMPS)/eco
final: $(FLOW_STAMPS)/final

$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stage,synth,,$(SYNTH_INPUTS),clean_synth synth,$(ORFS) clean_synth && $(ORFS) synth)

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth FORCE
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,$(ORFS) do-floorplan)

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan FORCE
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),do-place,$(ORFS) do-place && $(call flow_picture,3_place))

# The tree and the func repair write 4_1_cts.odb, and the shift session after them writes 4_cts.odb.
$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place FORCE
	$(call flow_stage,cts,place,$(CTS_INPUTS),do-4_1_cts run shift,\
	  $(ORFS) do-4_1_cts && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/cts/shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift && \
	  grep -q 'FLW-0984' $(FLOW_LOGS)/4_2_cts_shift.log)

# Global routing stops on overflow, before detailed routing starts.
$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/cts FORCE
	$(call flow_stage,route,cts,$(ROUTE_INPUTS),do-grt do-route,$(ORFS) do-route)

# A session's FLW-09xx lines are shown, and a log without its closing line $(2) fails the stage.
flow_result = { grep 'FLW-09[0-9][0-9]' $(FLOW_LOGS)/$(1).log; grep -q '$(2)' $(FLOW_LOGS)/$(1).log || \
	{ echo '$(1): FAIL, no $(2) in the log'; false; }; }

# Repair on the routed database with extracted parasitics, in func and then in shift, and the block routed again
# in detail from its guides. It reads the router's database from before the fill and writes 5_route.odb, so it can
# run again on its own. The shift log ends with FLW-0971 when the router leaves no violation, and the stage fails
# with FLW-0976 otherwise, so the final stage only ever reads a clean database.
$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/route FORCE
	$(call flow_stage,eco,route,$(ECO_INPUTS),run eco,\
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco/repair_func.tcl RUN_LOG_NAME_STEM=5_4_eco_func && \
	  $(call flow_result,5_4_eco_func,FLW-0973) && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco/repair_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift && \
	  $(call flow_result,5_4_eco_shift,FLW-0971) && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco/report_func.tcl RUN_LOG_NAME_STEM=5_4_eco_report && \
	  $(call flow_result,5_4_eco_report,FLW-0978))

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/eco FORCE
	$(call flow_stage,final,eco,$(FINAL_INPUTS),do-finish do-gds,$(ORFS) do-finish && $(ORFS) do-gds && $(call flow_picture,6_final,M3 M4 M5 M6 M7 OUTLINE PR_bndry))

# PICTURE
# A DEF of the stage, drawn by klayout with the kit's LEFs: reports/STAGE.png. $(2) names the layers shown.
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
flow_picture = mkdir -p $(FLOW_OBJECTS) && \
	echo 'read_db $(FLOW_RESULTS)/$(1).odb; write_def $(FLOW_OBJECTS)/$(1).def' > $(FLOW_OBJECTS)/$(1)_def.tcl && \
	openroad -exit -no_init $(FLOW_OBJECTS)/$(1)_def.tcl > $(FLOW_LOGS)/$(1)_def.log && \
	klayout -zz -r $(FLOW_PROJECT)/flow/report/image.py -rd def_file=$(FLOW_OBJECTS)/$(1).def \
		-rd png=$(FLOW_REPORTS)/$(1).png -rd lefs="$(FLOW_LEFS)" $(if $(2),-rd layers="$(2)")

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF, the constraints of both modes, a Liberty view a corner in func mode, and the
# pin order of the west and east edges. Each mode's constraints go out twice: as written by the timer on the routed
# tree, which any timer reads, and as the project's source with the reason beside every exception, which needs the
# sign-off tool's SDC procs. The views' SDC leaves out set_driving_cell, since write_timing_model would
# count the driver into every arc of the clock and data ports and so show the integrator better hold than the
# block has.
VIEWS := $(FLOW_WORK)/views/$(FLOW_VARIANT)
VIEW_CORNERS := SS TT FF

# VIEW_SPEF_DIR names a folder with one SPEF a corner (CORNER.spef) for the Liberty views, such as sign-off's own
# extraction. Without it every view reads the flow's SPEF.
VIEW_SPEF_DIR ?=
view_spef = $(if $(VIEW_SPEF_DIR),$(abspath $(VIEW_SPEF_DIR))/$(1).spef,$(FLOW_RESULTS)/6_final.spef)

.PHONY: views views-write
views: final
	$(MAKE) --no-print-directory views-write

views-write:
	@mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/turbanshell_ll.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/turbanshell_ll.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/turbanshell_ll.spef
	cp $(FLOW_PROJECT)/constraints/func.sdc $(VIEWS)/turbanshell_ll_func_annotated.sdc
	cp $(FLOW_PROJECT)/constraints/shift.sdc $(VIEWS)/turbanshell_ll_shift_annotated.sdc
	for mode in func shift; do \
	  ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef MODE_SDC=$(FLOW_PROJECT)/constraints/$$mode.sdc \
	  FLOW_HOME=$(FLOW_HOME) CORNER=TT VIEW_FILE=$(VIEWS)/turbanshell_ll_$$mode.sdc \
	    openroad -no_splash -exit $(FLOW_PROJECT)/scripts/write_sdc_view.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(FLOW_PROJECT)/constraints/func.sdc > $(VIEWS)/model_func.sdc
	! grep -n 'set_driving_cell' $(VIEWS)/model_func.sdc || { echo "views: set_driving_cell left in model_func.sdc"; exit 1; }
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb LEF_FILE=$(VIEWS)/turbanshell_ll.lef \
	  openroad -no_splash -exit $(FLOW_PROJECT)/scripts/write_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	openroad -python -no_splash -exit $(FLOW_PROJECT)/scripts/pin_order.py $(FLOW_RESULTS)/6_final.odb \
	  --design $(FLOW_PROJECT)/design.json --out $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(call view_spef,$$corner) SDC_FILE=$(VIEWS)/model_func.sdc \
	  FLOW_HOME=$(FLOW_HOME) CORNER=$$corner VIEW_FILE=$(VIEWS)/turbanshell_ll_$$corner.lib \
	    openroad -no_splash -exit $(FLOW_PROJECT)/scripts/write_views.tcl > $(VIEWS)/view_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/view_$$corner.log; exit 1; }; \
	done
	@ls -l $(VIEWS)
