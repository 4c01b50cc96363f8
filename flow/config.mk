# DESIGN
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = turbanshell_ll
export DESIGN_NICKNAME = turbanshell_ll
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/flow.sdc
# ORFS unsets SDC_FILE after synthesis, and the hooks read the SDC again once the tree is built.
export FLOW_SDC = $(FLOW_DIR)/flow.sdc

# The RTL's own RX_QUEUE_DEPTH is the one built and signed off. A value given to make is for trial synthesis only.
ifneq ($(RX_QUEUE_DEPTH),)
export VERILOG_TOP_PARAMS = RX_QUEUE_DEPTH $(RX_QUEUE_DEPTH)
endif

# MACROS
# Retry buffer (fakeram_256x128) and crossing FIFOs (fakeregfile_64x64), both black boxes from the platform's views.
MACRO_NAMES = fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS AND VT
# Synthesis maps at the slow corner. Repair sees both corners, each with the macros' only (typical) view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT gives the flops and clock buffers, SLVT is there for repair.
export ASAP7_USE_VT = LVT SLVT

export NUM_CORES = 8

# With the tree built, the clock muxes select the clock ahead of each port budget's reference pin, and the
# stock metrics report then never ends.
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/settings/synth.mk
include $(FLOW_DIR)/settings/floorplan.mk
include $(FLOW_DIR)/settings/place.mk
include $(FLOW_DIR)/settings/cts.mk
include $(FLOW_DIR)/settings/route.mk
include $(FLOW_DIR)/settings/final.mk
