# ORFS STAGES
# A stage reruns all its ORFS steps when its stamp is older than its inputs, and the later stages follow.

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# A trial with RX_QUEUE_DEPTH=N on the command line needs a FLOW_VARIANT of its own: no stamp sees the parameter.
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

FLOW_COMMON := $(FLOW_PROJECT)/flow/config.mk
FLOW_CONSTRAINTS := $(FLOW_PROJECT)/flow/flow.sdc $(wildcard $(FLOW_PROJECT)/constraints/*.sdc $(FLOW_PROJECT)/constraints/*.tcl)
FLOW_RTL := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(wildcard $(FLOW_PROJECT)/rtl/*.sv))

.PHONY: synth floorplan place

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place

$(FLOW_STAMPS)/synth: $(FLOW_RTL) $(FLOW_CONSTRAINTS) $(FLOW_COMMON) $(FLOW_PROJECT)/flow/settings/synth.mk
	$(ORFS) clean_synth
	$(ORFS) synth
	@mkdir -p $(dir $@) && touch $@

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth $(FLOW_PROJECT)/flow/settings/floorplan.mk \
		$(wildcard $(FLOW_PROJECT)/flow/floorplan/*.tcl)
	$(ORFS) do-floorplan
	@touch $@

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan $(FLOW_PROJECT)/flow/settings/place.mk \
		$(wildcard $(FLOW_PROJECT)/flow/place/*.tcl $(FLOW_PROJECT)/flow/report/*)
	$(ORFS) do-place
	$(call flow_picture,3_place)
	@touch $@

# PICTURE
# A DEF of the stage, drawn by klayout with the kit's LEFs: reports/STAGE.png.
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
define flow_picture
	mkdir -p $(FLOW_OBJECTS)
	echo 'read_db $(FLOW_RESULTS)/$(1).odb; write_def $(FLOW_OBJECTS)/$(1).def' > $(FLOW_OBJECTS)/$(1)_def.tcl
	openroad -exit -no_init $(FLOW_OBJECTS)/$(1)_def.tcl > $(FLOW_LOGS)/$(1)_def.log
	klayout -zz -r $(FLOW_PROJECT)/flow/report/image.py -rd def_file=$(FLOW_OBJECTS)/$(1).def \
		-rd png=$(FLOW_REPORTS)/$(1).png -rd lefs="$(FLOW_LEFS)"
endef
