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
CTS_INPUTS := $(FLOW_PROJECT)/flow/settings/cts.mk $(wildcard $(FLOW_PROJECT)/flow/cts/*.tcl)
ROUTE_INPUTS := $(FLOW_PROJECT)/flow/settings/route.mk $(wildcard $(FLOW_PROJECT)/flow/route/*.tcl)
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

.PHONY: synth floorplan place cts route final FORCE
FORCE:

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
cts: $(FLOW_STAMPS)/cts
route: $(FLOW_STAMPS)/route
final: $(FLOW_STAMPS)/final

$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stage,synth,,$(SYNTH_INPUTS),clean_synth synth,$(ORFS) clean_synth && $(ORFS) synth)

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth FORCE
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,$(ORFS) do-floorplan)

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan FORCE
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),do-place,$(ORFS) do-place && $(call flow_picture,3_place))

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place FORCE
	$(call flow_stage,cts,place,$(CTS_INPUTS),do-cts,$(ORFS) do-cts)

# Global routing stops on overflow, before detailed routing starts.
$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/cts FORCE
	$(call flow_stage,route,cts,$(ROUTE_INPUTS),do-grt do-route,$(ORFS) do-route)

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/route FORCE
	$(call flow_stage,final,route,$(FINAL_INPUTS),do-finish do-gds,$(ORFS) do-finish && $(ORFS) do-gds && $(call flow_picture,6_final,M3 M4 M5 M6 M7 OUTLINE PR_bndry))

# PICTURE
# A DEF of the stage, drawn by klayout with the kit's LEFs: reports/STAGE.png. $(2) names the layers shown.
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
flow_picture = mkdir -p $(FLOW_OBJECTS) && \
	echo 'read_db $(FLOW_RESULTS)/$(1).odb; write_def $(FLOW_OBJECTS)/$(1).def' > $(FLOW_OBJECTS)/$(1)_def.tcl && \
	openroad -exit -no_init $(FLOW_OBJECTS)/$(1)_def.tcl > $(FLOW_LOGS)/$(1)_def.log && \
	klayout -zz -r $(FLOW_PROJECT)/flow/report/image.py -rd def_file=$(FLOW_OBJECTS)/$(1).def \
		-rd png=$(FLOW_REPORTS)/$(1).png -rd lefs="$(FLOW_LEFS)" $(if $(2),-rd layers="$(2)")
