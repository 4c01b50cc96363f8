# ECO 1: hold repair in shift on the patched database, then the detailed route of the nets that the patch and the
# repairs changed, on top of every other wire of release 1.2.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
set out [open $::env(RESULTS_DIR)/6_2_eco1_shift.sdc w]
puts $out "set ::clock_tree_built 1"
puts $out "source $::env(PROJECT_DIR)/constraints/shift.sdc"
close $out
load_design 6_2_eco1_func.odb 6_2_eco1_shift.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(OBJECTS_DIR)/6_1_eco1_state.tcl

# EXTRACTED PARASITICS
estimate_parasitics -placement
eco_read_extracted 6_3_eco1_shift_before
source $::env(PROJECT_DIR)/flow/report/summary.tcl
flow_summary 6_3_eco1_shift_before

# HOLD IN SHIFT
# The delay cells of this session are numbered on from 1000, clear of the func session's names.
source $::env(PROJECT_DIR)/flow/eco1/scope.tcl
set ::eco1_count 1000
set start [eco_state]
global_route -start_incremental
eco1_repair_hold [eco1_endpoints $::eco_before]
eco_legalize $start
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_3_eco1_shift_congestion.rpt

# CHANGED NETS
set destroyed [eco_destroy_wires [eco_touched_nets $start]]
set touched [eco_touched_nets $::eco_before]
incr destroyed [eco_destroy_wires $touched]
set unwired [eco_unwired_nets]
set unguided {}
foreach net $unwired {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
utl::info FLW 970 "func and shift: [eco_changed_cells $::eco_before] cells new, resized or moved,\
  [dict size $touched] nets changed ($destroyed unwired here), [llength $unwired] nets without wires,\
  [llength $unguided] of them without guides"
if {[llength $unguided]} {
  utl::error FLW 979 "nets without wires and without guides: [lrange $unguided 0 19]"
}
set out [open $::env(REPORTS_DIR)/6_3_eco1_rerouted.txt w]
foreach net $unwired { puts $out [$net getName] }
close $out

# DETAILED ROUTE
# Only the nets without wires are routed, and every other wire of the release stands. The arguments are the route
# stage's. A stop on DRT-1231 (a pin without access point) ends the stage: its pins and the attempt are in the log.
set_thread_count $::env(NUM_CORES)
if {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_3_eco1_drc.rpt -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
} message]} {
  utl::error FLW 976 "detailed route stopped: $message"
}
set violations [detailed_route_num_drvs]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
if {$violations} {
  orfs_write_db $::env(RESULTS_DIR)/6_3_eco1_failed.odb
  utl::error FLW 976 "detailed route ended with $violations violations, written to 6_3_eco1_failed.odb"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/5_route.sdc
eco_read_extracted 6_4_eco1_after
flow_summary 6_4_eco1_after
utl::info FLW 971 "routed database after ECO 1 written, with no router violations, [llength $unwired] nets rerouted"
