set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each pin held off before the tree is hung on the register tree it came from, so that the macro is clocked
# with its registers. Leaves are the nets of that tree that clock registers.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    set clocks_flops 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} { lappend leaves $current }
  }
  return $leaves
}

# A macro clock pin loads a leaf with 25 fF, as much as fifty flops, so each pin gets a buffer of its own: a
# copy of the nearest leaf buffer, driven from that leaf's input net and placed at the pin.
set joined 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$driver getInst]] }
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "no register tree leaf under $net_name for $inst_name/$pin"
  }
  set leaf_buffer [lindex $best 1]
  set name "clock_macro_$joined"
  set macro_net [odb::dbNet_create $block "${name}_net"]
  $macro_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr joined
}
utl::info FLW 963 "$joined macro clock pins on buffers of their own from register tree leaves"
global_connect

# PROPAGATED CONSTRAINTS
# Port budgets count from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
# The HB delay cells are freed for hold alone: one cell then serves a macro input that needs 50 ps.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -setup
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# CLOCK TREE TIMING
source $::env(PROJECT_DIR)/flow/report/summary.tcl
estimate_parasitics -placement
flow_summary 4_cts
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
