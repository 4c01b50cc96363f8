# Shift mode on the functionally repaired database: hold between domains, whose trees take scan_clk with
# different insertion delays, then the route of every net that either session changed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
set out [open $::env(RESULTS_DIR)/5_4_eco_shift.sdc w]
puts $out "set ::clock_tree_built 1"
puts $out "source $::env(PROJECT_DIR)/constraints/shift.sdc"
close $out
load_design 5_4_eco_func.odb 5_4_eco_shift.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(OBJECTS_DIR)/5_4_eco_cells.tcl

# PARASITICS
# The SPEF from before the repair covers every net that kept its pins. The others keep the placement estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_before.spef
}
source $::env(PROJECT_DIR)/flow/report/summary.tcl
flow_summary 5_4_eco_shift_before

# REPAIR
eco_repair_hold
eco_legalize $::eco_before

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_before $name]
      && [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 970 "$changed cells new, resized or moved, [dict size $touched] nets to route again"

# ROUTE AND FILL
# Global routing routes only the nets without wires, which are the touched and the new ones.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# RESULT
eco_read_extracted 5_4_eco_after
flow_summary 5_4_eco_shift_after
utl::info FLW 971 "routed database after the ECO written"
