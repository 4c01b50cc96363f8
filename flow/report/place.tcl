# PLACED TIMING
# Ideal clocks, with the SDC's derates and uncertainty.
source $::env(PROJECT_DIR)/flow/report/summary.tcl
estimate_parasitics -placement
flow_summary 3_place
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.rpt

# SUPPLIES
# The stage stops on a supply that is not connected all through.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 940 "supply $net is not connected"
  }
}
