# PLACEMENT
# Chains are stitched after global placement, so that they follow the placed flops and the resizer buffers
# the new SI nets.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report/place.tcl
