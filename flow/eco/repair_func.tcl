source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
# The repair reads the router's database from before the fill, so no filler has to be taken out.
load_design 5_2_route.odb 5_1_grt.sdc

# PROPAGATED CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The placement estimate comes first only so that the resizer estimates the nets that it changes from placement.
# Global routing skips nets that have wires, so it has no routes for them (RSZ-0074).
estimate_parasitics -placement
eco_read_extracted 5_4_eco_before
source $::env(PROJECT_DIR)/flow/report/summary.tcl
flow_summary 5_4_eco_before

# STATE BEFORE
# The shift session compares against this state to find every net that either session changed.
set before [eco_state]
set out [open $::env(OBJECTS_DIR)/5_4_eco_state.tcl w]
puts $out [list set ::eco_before $before]
close $out

# INCREMENTAL GLOBAL ROUTE
# The global router starts from the wires of the routed database and follows each cell and net that the repair
# changes. Its guides for the changed nets are written with the database, because the shift session reads this
# netlist as its starting point and would see no change on these nets.
global_route -start_incremental

# REPAIR
# Setup is repaired with 10 ps to spare, because the rerouted nets are only estimated here.
set ::env(SETUP_SLACK_MARGIN) 10
repair_design_helper
repair_timing_helper -setup
eco_repair_hold
eco_legalize $before

# CHANGED NETS
# The router reroutes the changed nets whose pins reach another gcell and takes the wires off every net that it
# followed. Any other net whose pins changed or moved loses its wires here. The router counts the routed wires
# against track capacities that the layer adjustments have reduced, so a routed database can read as congested
# in places. Congestion is therefore reported, not fatal, and the detailed router judges the real tracks.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_func_congestion.rpt
set touched [eco_touched_nets $before]
set destroyed [eco_destroy_wires $touched]
utl::info FLW 970 "func: [eco_changed_cells $before] cells new, resized or moved, [dict size $touched] nets\
  changed ($destroyed unwired after global routing), [llength [eco_unwired_nets]] nets without wires"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
utl::info FLW 973 "functional repair written"
