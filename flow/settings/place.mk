# PLACEMENT
export POST_RESIZE_TCL = $(FLOW_DIR)/place/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report/place.tcl
