# FLOORPLAN
# Height to width 4:3 with the flit buses on the long west and east edges. The core is sized from the first
# synthesis for 53% starting utilization (cells after the scan swap, and macros, over the core).
export DIE_AREA ?= 0 0 170.532 227.34
export CORE_AREA ?= 2.16 2.16 168.372 225.18

# Pins are placed with the floorplan, so the IO placer step only copies the database.
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl

# Rows stop 1 um short of every macro edge.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/floorplan/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/floorplan/pdn.tcl
