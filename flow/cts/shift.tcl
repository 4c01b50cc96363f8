source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/scripts/clock_network.tcl

# SHIFT CONSTRAINTS
# The flow times func only. This session reads the built tree in shift, where scan_clk drives all three trees
# through the clock muxes.
set sdc_file $::env(RESULTS_DIR)/4_2_cts_shift.sdc
set out [open $sdc_file w]
puts $out "set ::clock_tree_built 1"
puts $out "source $::env(PROJECT_DIR)/constraints/shift.sdc"
close $out
load_design 4_1_cts.odb 4_2_cts_shift.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/report/summary.tcl

# Mean scan_clk arrival at the registers of each tree, late, at the slow corner, less the amount by which the
# placement estimate over-reads that tree against the extracted route. On release run 1.0 the estimate read the
# lclk and pclk means 46.5 and 48.9 ps later than sign-off's SS extraction did (410.3 against 363.8, 416.6 against
# 367.7), since their long tree wires come out faster when routed, while it read cfgclk, whose scan_clk leg is
# mostly delay cells, 3.2 ps early (422.1 against 425.3). Balanced on the raw estimate, the cfgclk registers took
# scan_clk about 60 ps after the lclk registers on the routed database, and shift hold failed by 34.7 ps at SS.
set ::estimate_offsets {lclk 46.0 pclk 49.0 cfgclk 0.0}
proc tree_means {} {
  set means [dict create]
  foreach tree {lclk pclk cfgclk} {
    set walk [clock_tree_walk [ord::get_db_block] $tree]
    set sum 0.0
    set count 0
    foreach sink [dict get $walk sinks] {
      set value [arrival [pin_name $sink]]
      if {$value eq ""} continue
      set sum [expr {$sum + $value}]
      incr count
    }
    if {!$count} { utl::error FLW 980 "no register of $tree is clocked by scan_clk" }
    dict set means $tree [expr {$sum / $count - [dict get $::estimate_offsets $tree]}]
  }
  return $means
}

# SCAN CLOCK BALANCE
# In shift the three trees take scan_clk with different insertion delays (run 13: lclk earliest register 349 ps
# at SS, pclk 307, cfgclk 204), and every path between domains then needs hold buffers. Delay cells on the
# scan_clk leg (B1) of the early trees' muxes bring their mean arrival within 12 ps of the latest tree's, which
# leaves the functional clocks as they are. The largest cell that does not overshoot by more than that is added
# each time, and the means are read again after every cell.
set delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set tolerance 12.0
foreach cell $delay_cells { unset_dont_use [get_lib_cells */$cell] }
set means [tree_means]
utl::info FLW 981 "scan_clk mean arrival before, less the estimate offsets: [dict map {tree value} $means {format %.1f $value}]"
set target [tcl::mathfunc::max {*}[dict values $means]]
set added {}
foreach tree {lclk pclk cfgclk} {
  set mux [$block findInst "u_${tree}_mux.u_clock_and_or"]
  if {$mux eq "NULL"} { utl::error FLW 982 "no clock mux for $tree" }
  lassign [$mux getLocation] mux_x mux_y
  set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns [expr {$mux_y - 540}]]]
  set count 0
  set cells $delay_cells
  while {$target - [dict get $means $tree] > $tolerance && [llength $cells] && $count < 16} {
    set mux_input [$mux findITerm B1]
    set leg [$mux_input getNet]
    set name "scan_clock_delay_${tree}_$count"
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins "u_${tree}_mux.u_clock_and_or/B1"] \
      -buffer_name $name -net_name ${name}_net -location $location
    estimate_parasitics -placement
    set trial [tree_means]
    if {[dict get $trial $tree] - $target > $tolerance} {
      # Too long: the mux goes back on the leg and the next smaller cell is tried.
      set inserted [[$mux_input getNet] getITerms]
      foreach iterm $inserted {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      set output_net [$mux_input getNet]
      $mux_input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      $mux_input connect $leg
      estimate_parasitics -placement
      set cells [lrange $cells 1 end]
      continue
    }
    set means $trial
    lappend added [lindex $cells 0]
    incr count
  }
}
foreach cell $delay_cells { set_dont_use [get_lib_cells */$cell] }
set means [tree_means]
utl::info FLW 983 "[llength $added] delay cells on the scan_clk legs ($added), mean arrival after: [dict map {tree value} $means {format %.1f $value}]"

# SHIFT HOLD
# Hold left between domains is repaired here, before routing, with the HB cells freed as after the tree.
flow_summary 4_2_cts_shift_before
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_summary 4_2_cts_shift_after

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
utl::info FLW 984 "shift repair written"
