# PARASITICS BY CORNER
# The stock report reads the SPEF once. Extraction has one rule set in this kit, so the same SPEF is read
# into each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ROUTED TIMING
source $::env(PROJECT_DIR)/flow/report/summary.tcl
flow_summary 6_final
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.rpt
check_setup -verbose > $::env(REPORTS_DIR)/6_final_check_setup.rpt
