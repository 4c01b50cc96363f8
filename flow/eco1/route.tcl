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
# stage's. The router's own check reads release 1.2's routing with several hundred markers (end-of-line keep-out
# and spacing) that its route ended without and that sign-off's deck does not flag, and its first iteration
# reroutes nets around them. That can stop it on DRT-1231 at a pin that no session changed. The nets of the cells
# within a row and 1 um of each blocked pin then lose their wires too, and the route starts again, at most three
# times in all. Only after a third stop does the whole block lose its wires and route again from its guides.
proc eco1_neighbour_nets {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [$block getDbUnitsPerMicron]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - [$box getDY] || [$other_box yMin] > [$box yMax] + [$box getDY]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

set_thread_count $::env(NUM_CORES)
set rerouted [llength $unwired]
set blocked {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_3_eco1_drc.rpt -verbose 1 -drc_report_iter_step 5 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  } message]} break
  if {![string match *DRT-1231* $message] || $attempt > 3} {
    utl::error FLW 976 "detailed route attempt $attempt stopped: $message"
  }
  set log [open $::env(LOG_DIR)/6_3_eco1_route.log]
  set text "$message\n[read $log]"
  close $log
  set pins [regexp -all -inline -line {Pin (\S+)/\w+ does not have access point} $text]
  foreach {line name} $pins { lappend blocked $name }
  set blocked [lsort -unique $blocked]
  if {$attempt == 3} {
    set freed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    set rerouted [llength [eco_unwired_nets]]
    utl::warn FLW 987 "third stop on DRT-1231 ($blocked): the whole block is routed again, $freed more nets unwired"
    continue
  }
  set freed {}
  foreach name $blocked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 976 "DRT-1231 names $name, which is not in the database" }
    foreach net [eco1_neighbour_nets $inst] {
      if {[$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  incr rerouted [llength $freed]
  utl::info FLW 975 "attempt $attempt stopped on DRT-1231 at $blocked: wires taken off [llength $freed] nets\
    beside the blocked pins: $freed"
}
set violations [detailed_route_num_drvs]
utl::info FLW 988 "detailed route attempt $attempt ended with $violations violations, $rerouted nets rerouted"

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
utl::info FLW 971 "routed database after ECO 1 written, with no router violations, $rerouted nets rerouted"
