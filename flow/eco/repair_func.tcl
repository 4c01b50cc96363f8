source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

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

# CELLS BEFORE
set before [eco_cell_state]
set out [open $::env(OBJECTS_DIR)/5_4_eco_cells.tcl w]
puts $out [list set ::eco_before $before]
close $out

# SCAN PORT BUFFERS
# The scan ports are made by the chain stitching, after the flow has buffered the ports.
remove_fillers
set buffered 0
foreach port [get_ports {scan_in[*] scan_en scan_mode}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name eco_port_[regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
  incr buffered
}
utl::info FLW 972 "$buffered scan ports buffered"

# CLOCK WIRE REPEATERS
# The tree builder left a cfgclk leaf buffer 60 um from its 11 registers, whose clock pins then see 82 ps of slew
# at TT against 60 (sign-off's clocks check on run 12, the only net over). A buffer halfway along the net splits
# the wire. Slew read in this session, with the flow's extraction, is far above sign-off's on other clock nets
# too, so the net is named here rather than picked by slew.
set repeaters 0
foreach net_name {clknet_3_2__leaf_clock_root_0_net} {
  set db_net [$block findNet $net_name]
  set driver ""
  set sinks {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / [llength $sinks]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $sinks]) / 2}]
  set name eco_clock_repeater_$repeaters
  insert_buffer -net [$db_net getName] -buffer_cell BUFx12_ASAP7_75t_SL -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # The buffer and its net get a number appended to the names given, so the new net is found from a sink.
  [[lindex $sinks 0] getNet] setSigType CLOCK
  utl::info FLW 974 "[$db_net getName]: [llength $sinks] sinks, $name added"
  incr repeaters
}

# REPAIR
# Setup is repaired with 10 ps to spare, because the rerouted nets are only estimated here.
set ::env(SETUP_SLACK_MARGIN) 10
repair_design_helper
repair_timing_helper -setup
eco_repair_hold
eco_legalize $before

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
utl::info FLW 973 "functional repair written"
