# Shift mode on the functionally repaired database: hold between domains, whose trees take scan_clk with
# different insertion delays, then the detailed route of every net that either session changed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
set out [open $::env(RESULTS_DIR)/5_4_eco_shift.sdc w]
puts $out "set ::clock_tree_built 1"
puts $out "source $::env(PROJECT_DIR)/constraints/shift.sdc"
close $out
load_design 5_4_eco_func.odb 5_4_eco_shift.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(OBJECTS_DIR)/5_4_eco_state.tcl

# EXTRACTED PARASITICS
# The nets that the func session changed have no wires yet and keep the placement estimate.
estimate_parasitics -placement
eco_read_extracted 5_4_eco_shift_before
source $::env(PROJECT_DIR)/flow/report/summary.tcl
flow_summary 5_4_eco_shift_before

# INCREMENTAL GLOBAL ROUTE
set start [eco_state]
global_route -start_incremental

# REPAIR
eco_repair_hold
eco_legalize $start

# CHANGED NETS
# Both sessions' changes are counted against the router's database. Congestion is reported, not fatal, as in the
# func session.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_shift_congestion.rpt
set destroyed [eco_destroy_wires [eco_touched_nets $start]]
set touched [eco_touched_nets $::eco_before]
incr destroyed [eco_destroy_wires $touched]
set unwired [eco_unwired_nets]
utl::info FLW 970 "func and shift: [eco_changed_cells $::eco_before] cells new, resized or moved,\
  [dict size $touched] nets changed ($destroyed unwired here after global routing),\
  [llength $unwired] nets without wires"

# WIRES
# Every signal net loses its wires and keeps its guides, and the detailed router routes the block again from the
# guides, as the route stage does. On release run 1.1's database, routing only the changed nets on top of the kept
# wires stopped three times on DRT-1231 (a pin without access point) on registers that no session changed, and kept
# 140 and then 199 violations between the stops (runs/eco_trials.rst). The guides of the changed nets are the
# incremental global route's, and every other net keeps the global route's guides of the route stage.
set freed 0
if {[llength $unwired]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr freed
  }
}
set unguided {}
foreach net [eco_unwired_nets] {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
utl::info FLW 974 "wires taken off $freed more nets, [llength [eco_unwired_nets]] nets without wires,\
  [llength $unguided] of them without guides"
if {[llength $unguided]} {
  utl::error FLW 979 "nets without wires and without guides: [lrange $unguided 0 19]"
}

# DETAILED ROUTE
# The arguments are the route stage's (flow/settings/route.mk and the stock step), so that the router's iterations
# and its stop after DETAILED_ROUTE_END_ITERATION are the same.
set_thread_count $::env(NUM_CORES)
set violations 0
if {![llength $unwired]} {
  utl::info FLW 977 "no net changed, so the router's wires stand"
} else {
  if {[catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  } message]} {
    utl::error FLW 976 "detailed route stopped: $message"
  }
  set violations [detailed_route_num_drvs]
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# A database with violations is kept apart, so that the final stage only ever reads a clean one.
if {$violations} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  utl::error FLW 976 "detailed route ended with $violations violations, written to 5_4_eco_failed.odb"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_read_extracted 5_4_eco_after
flow_summary 5_4_eco_after
utl::info FLW 971 "routed database after the ECO written, with no router violations"
