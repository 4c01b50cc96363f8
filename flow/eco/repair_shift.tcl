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

# GUIDES
# Run 14's trial left the guides of all 64,609 nets in place, and the router then routed every net again over its
# old wires (805,140 violations at 30% of the first iteration). Only the nets without wires keep their guides.
set saved_guides [eco_clear_guides $unwired]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
utl::info FLW 974 "guides kept on $guided nets, taken off [dict size $saved_guides] wired nets"
if {$guided > [llength $unwired]} {
  utl::error FLW 979 "$guided nets have guides, but only [llength $unwired] are without wires"
}

# DETAILED ROUTE
# DRT-1231 (a pin without access point) can stop the router on a net that neither session changed, where a new
# cell now blocks the access of the net's old wires. Such a net loses its wires and the route starts again.
set_thread_count $::env(NUM_CORES)
set violations 0
if {![llength $unwired]} {
  utl::info FLW 977 "no net changed, so the router's wires stand"
} else {
  set attempt 0
  while 1 {
    incr attempt
    set drt_log $::env(LOG_DIR)/5_4_eco_drt_$attempt.log
    log_begin $drt_log
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    } message]
    log_end
    if {!$failed} break
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      utl::error FLW 976 "detailed route attempt $attempt stopped: $message"
    }
    # The router writes its messages to the session's log, not to the one opened around it.
    set blocked [eco_access_nets [list $drt_log $::env(LOG_DIR)/5_4_eco_shift.log] $message]
    set freed [eco_destroy_wires $blocked]
    eco_restore_guides $saved_guides $blocked
    if {!$freed} {
      utl::error FLW 976 "DRT-1231 on nets that have no wires left: [dict keys $blocked]"
    }
    utl::info FLW 975 "DRT-1231 on [dict size $blocked] nets, wires taken off $freed of them: [dict keys $blocked]"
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
