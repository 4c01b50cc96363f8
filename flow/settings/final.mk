# FINAL REPORT
# M8 and M9 carry only the power mesh. The platform gives them no resistance, which stops the drop analysis
# (PSM-0021), so the report's hook sets it first.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final/constraints.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final/report.tcl
