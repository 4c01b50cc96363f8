# ECO 2: hold repair in shift on the patched database, then the detailed route of the nets that the patch and the
# repairs changed, on top of every other wire of release 1.3. ECO2_ATTEMPT counts the route's attempts, each in a
# session of its own (see DETAILED ROUTE).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
set attempt $::env(ECO2_ATTEMPT)
source $::env(PROJECT_DIR)/flow/report/summary.tcl
if {$attempt == 1} {
  set out [open $::env(RESULTS_DIR)/6_2_eco2_shift.sdc w]
  puts $out "set ::clock_tree_built 1"
  puts $out "source $::env(PROJECT_DIR)/constraints/shift.sdc"
  close $out
  load_design 6_2_eco2_func.odb 6_2_eco2_shift.sdc
} else {
  load_design 6_3_eco2_attempt[expr {$attempt - 1}].odb 6_2_eco2_shift.sdc
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(OBJECTS_DIR)/6_1_eco2_state.tcl

if {$attempt == 1} {
  # EXTRACTED PARASITICS
  estimate_parasitics -placement
  eco_read_extracted 6_3_eco2_shift_before
  source $::env(PROJECT_DIR)/flow/report/summary.tcl
  flow_summary 6_3_eco2_shift_before

  # HOLD IN SHIFT
  # The delay cells of this session are numbered on from 1000, clear of the func session's names.
  source $::env(PROJECT_DIR)/flow/eco2/scope.tcl
  set ::eco2_count 1000
  set start [eco_state]
  global_route -start_incremental
  eco2_repair_hold [eco2_endpoints $::eco_before]
  eco_legalize $start
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/6_3_eco2_shift_congestion.rpt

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
  set out [open $::env(REPORTS_DIR)/6_3_eco2_rerouted.txt w]
  foreach net $unwired { puts $out [$net getName] }
  close $out
  set rerouted [llength $unwired]
} else {
  # NETS FREED AFTER THE LAST ATTEMPT
  set stream [open $::env(OBJECTS_DIR)/6_3_eco2_free.txt]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set stream [open $::env(OBJECTS_DIR)/6_3_eco2_rerouted_count.txt]
  set rerouted [string trim [read $stream]]
  close $stream
  set freed 0
  if {$names eq "*"} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    set rerouted [llength [eco_unwired_nets]]
    utl::warn FLW 987 "attempt $attempt: the whole block is routed again, $freed nets unwired"
  } else {
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    incr rerouted $freed
    utl::info FLW 975 "attempt $attempt: wires taken off $freed more nets"
  }
}

# DETAILED ROUTE
# Only the nets without wires are routed, and every other wire of the release stands. The arguments are the route
# stage's. The router's own check reads release 1.3's routing with several hundred markers (end-of-line keep-out,
# spacing) that its route ended without and that sign-off's deck does not flag, and its first iteration reroutes
# nets around them. That can stop it on DRT-1231 at a pin that no session changed, or leave markers that it cannot
# clear without moving wires that it keeps. After a stop, the signal nets of the cells within a row and 1 um of each
# blocked pin lose their wires too, and after an end with markers, the nets that each marker names and those of the
# cells within 1 um of it. The route then runs again. After a third attempt the whole block loses its wires and
# routes again from its guides.
# Signal nets of the cells within a row and 1 um of a blocked pin's cell
proc eco2_neighbour_nets {inst nets} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [$block getDbUnitsPerMicron]
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < [$box xMin] - $margin || [$b xMin] > [$box xMax] + $margin
        || [$b yMax] < [$box yMin] - [$box getDY] || [$b yMin] > [$box yMax] + [$box getDY]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Signal nets of the cells within 1 um of a box
proc eco2_nets_near {box nets} {
  set block [ord::get_db_block]
  set margin [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $x1 - $margin || [$b xMin] > $x2 + $margin || [$b yMax] < $y1 - $margin
        || [$b yMin] > $y2 + $margin} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/6_3_eco2_drc_$attempt.rpt
set stopped [catch {
  detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
} message]
if {$stopped && ![string match *DRT-1231* $message]} {
  utl::error FLW 976 "detailed route attempt $attempt stopped: $message"
}
set violations [expr {$stopped ? -1 : [detailed_route_num_drvs]}]

# NEXT ATTEMPT
# Every retry runs in a new session from the database that the last attempt wrote. Within one session, attempts
# after the first kept exactly the markers that the one before had left (56 on the release run's database), and
# a new session from that database cleared them.
if {$violations != 0} {
  if {$attempt == 4} {
    if {$violations > 0} { filler_placement $::env(FILL_CELLS) }
    orfs_write_db $::env(RESULTS_DIR)/6_3_eco2_failed.odb
    utl::error FLW 976 "attempt 4, the whole block routed again, $message $violations violations, written to\
      6_3_eco2_failed.odb"
  }
  set nets [dict create]
  if {$stopped} {
    set log [open $::env(LOG_DIR)/6_3_eco2_route_$attempt.log]
    set text "$message\n[read $log]"
    close $log
    foreach {line name} [regexp -all -inline -line {Pin (\S+)/\w+ does not have access point} $text] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 976 "DRT-1231 names $name, which is not in the database" }
      set nets [eco2_neighbour_nets $inst $nets]
    }
    set why "stopped on DRT-1231"
  } else {
    set stream [open $drc_report]
    set text [read $stream]
    close $stream
    set dbu [$block getDbUnitsPerMicron]
    set pattern {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
    foreach {all sources x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
      set box {}
      foreach value [list $x1 $y1 $x2 $y2] { lappend box [expr {round($value * $dbu)}] }
      set nets [eco2_nets_near $box $nets]
    }
    set why "ended with $violations violations"
  }
  set out [open $::env(OBJECTS_DIR)/6_3_eco2_free.txt w]
  if {$attempt == 3} {
    puts $out "*"
  } else {
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { puts $out $name }
    }
  }
  close $out
  set out [open $::env(OBJECTS_DIR)/6_3_eco2_rerouted_count.txt w]
  puts $out $rerouted
  close $out
  orfs_write_db $::env(RESULTS_DIR)/6_3_eco2_attempt$attempt.odb
  utl::info FLW 989 "attempt $attempt $why: [dict size $nets] nets beside it, attempt [expr {$attempt + 1}] follows"
  exit
}
utl::info FLW 988 "detailed route attempt $attempt ended with no violations, $rerouted nets rerouted"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/5_route.sdc
eco_read_extracted 6_4_eco2_after
flow_summary 6_4_eco2_after
utl::info FLW 971 "routed database after ECO 2 written, with no router violations, $rerouted nets rerouted"
