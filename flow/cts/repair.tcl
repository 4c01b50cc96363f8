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
      if {[string match BUF* [$master getName]] && ![string match clock_macro_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} { lappend leaves $current }
  }
  return $leaves
}

# A macro clock pin loads a leaf with 25 fF, as much as fifty flops, so each pin gets a buffer of its own. On
# run 13's routed tree such buffers, driven from the nearest leaf buffer's input net, made the macro pins the
# latest sinks of lclk and pclk, so the copy is hung one level higher: it is driven from the input net of the
# buffer that feeds that leaf buffer, and placed at the pin.
proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set input [[$iterm getInst] findITerm A]
    if {$input ne "NULL"} { return [$input getNet] }
  }
  return "NULL"
}

set dbu [$block getDbUnitsPerMicron]
set ::macro_levels {}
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
  set source_net [driver_input_net [[$leaf_buffer findITerm A] getNet]]
  if {$source_net eq "NULL" || [$source_net getName] eq $net_name} {
    set source_net [[$leaf_buffer findITerm A] getNet]
  }
  lappend ::macro_levels [list "clock_macro_$joined" $leaf_buffer]
  set name "clock_macro_$joined"
  set macro_net [odb::dbNet_create $block "${name}_net"]
  $macro_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  # A buffer left on the pin lies inside the macro, and the legalizer then carried it to the nearest free row,
  # up to 85 um away on the trial build. It is placed just outside the macro's row halo, on the pin's edge.
  set box [[$block findInst $inst_name] getBBox]
  set clearance [expr {int(1.6 * $dbu)}]
  set exits [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - [[$buffer getMaster] getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - [[$buffer getMaster] getHeight]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
  lassign [lindex [lsort -integer -index 0 $exits] 0] edge_distance buffer_x buffer_y
  $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
  $buffer setPlacementStatus PLACED
  incr joined
}
utl::info FLW 963 "$joined macro clock pins on buffers of their own, one level above the register leaves"
global_connect

# LEAF BUFFERS NEAR THEIR REGISTERS
# Sparse registers can leave a leaf far from its cluster or spread the cluster itself: on run 13 a cfgclk leaf stood
# 60 um from its 11 registers, and on run 14 one cfgclk leaf's 7 registers spanned 86 um, and their clock pins saw
# 82 and 63 ps of slew at TT against 60. A leaf whose registers span more than 40 um is split in two along the
# longer side, with a copy of its buffer for the second half, and every leaf buffer whose registers' centre lies
# more than 15 um away is moved to that centre, so the long wire is on its input, with one load.
proc leaf_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} { return {} }
  return [list $driver $sinks]
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf [leaf_sinks $net]
  if {![llength $leaf]} continue
  lassign $leaf driver sinks
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($span_x, $span_y) <= 40 * $dbu} continue
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set name "clock_leaf_split_$split"
  set split_net [odb::dbNet_create $block "${name}_net"]
  $split_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach sink [lrange $sorted $half end] {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $split_net
  }
  lassign [sink_centre [lrange $sorted $half end]] centre_x centre_y
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  incr split
}
utl::info FLW 967 "$split leaf clusters wider than 40 um split in two"
global_connect

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf [leaf_sinks $net]
  if {![llength $leaf]} continue
  lassign $leaf driver sinks
  lassign [sink_centre $sinks] centre_x centre_y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= 15 * $dbu} continue
  $driver setLocation $centre_x $centre_y
  incr moved
}
utl::info FLW 964 "$moved leaf buffers moved to the centre of their registers"

# BRANCH BUFFERS AT THEIR LOADS
# On release run 1.0's pclk tree two branch buffers of the tree builder stood at (101, 87) and (90, 87) um while
# their leaf buffers lay 60 to 90 um west, beside the TX FIFO macros. One 110 to 134 um wire carried each branch's
# fifteen leaf inputs, so those leaves' registers took the clock 60 ps after the rest (pclk skew 88.1 ps at SS).
# A buffer whose loads are all clock buffers (the builder's dummy loads aside), and whose loads' centre lies more
# than 30 um away, is moved to that centre, so that the long wire is on its input with one load. The tree is walked
# from the root, so an upper buffer is placed by its loads' positions before they move. The root buffer after each
# clock mux stays where the builder put it.
source $::env(PROJECT_DIR)/scripts/clock_network.tcl
proc leaf_level_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || ![string match BUF* [$master getName]]} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}
set branches_moved 0
foreach tree {lclk pclk cfgclk} {
  set walk [clock_tree_walk $block $tree]
  set parent [dict get $walk parent]
  foreach cell [dict get $walk cells] {
    if {![leaf_level_buffer $cell]} continue
    set driver [dict get $parent $cell]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    set dummies {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [$cell getLocation] cell_x cell_y
    set distance [expr {abs($centre_x - $cell_x) + abs($centre_y - $cell_y)}]
    if {$distance <= 30 * $dbu} continue
    utl::info FLW 985 [format "%s branch %s moved %.1f um to the centre of its %d loads (%.1f, %.1f)" $tree \
      [$cell getName] [expr {double($distance) / $dbu}] $count [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
    $cell setLocation $centre_x $centre_y
    # The builder's dummy loads on the branch stay beside it.
    foreach dummy $dummies {
      $dummy setLocation $centre_x $centre_y
    }
    incr branches_moved
  }
}
utl::info FLW 986 "$branches_moved branch buffers moved to the centre of their leaf buffers"

# PROPAGATED CONSTRAINTS
# Port budgets count from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK LEVEL
# One level above the leaves suited the lclk macros on the trial build's global route, but set pclk's about 20 ps
# ahead of its earliest register. A macro buffer whose pin comes earlier than its tree's mean register arrival by
# more than half a leaf stage is moved down to the leaf buffer's input net.
set means [dict create]
set tree_of [dict create]
foreach tree {lclk pclk cfgclk} {
  set sum 0.0
  set count 0
  set walk [clock_tree_walk $block $tree]
  foreach cell [dict get $walk cells] { dict set tree_of [$cell getName] $tree }
  foreach sink [dict get $walk sinks] {
    if {[[[$sink getInst] getMaster] isBlock]} continue
    set value [arrival [pin_name $sink]]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count} { dict set means $tree [expr {$sum / $count}] }
}
set lowered 0
foreach entry $::macro_levels {
  lassign $entry name leaf_buffer
  set buffer [$block findInst $name]
  set output [$buffer findITerm Y]
  set pin_arrival ""
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} { set pin_arrival [arrival [pin_name $iterm]] }
  }
  set stage [expr {[arrival "[$leaf_buffer getName]/Y"] - [arrival "[$leaf_buffer getName]/A"]}]
  set tree [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : ""}]
  if {$pin_arrival eq "" || $tree eq "" || ![dict exists $means $tree]} { utl::error FLW 965 "no clock arrival at the macro pin of $name" }
  if {[dict get $means $tree] - $pin_arrival <= $stage / 2} continue
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$leaf_buffer findITerm A] getNet]
  incr lowered
}
estimate_parasitics -placement
utl::info FLW 966 "$lowered of [llength $::macro_levels] macro clock buffers moved down to the leaf level"

# TIMING REPAIR
# The HB delay cells are freed for hold alone: one cell then serves a macro input that needs 50 ps.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# scan_mode is held at 0 by case analysis in func, and the resizer then leaves its net alone: on release run 1.0
# its port buffer drove the clock muxes' selects and the reset bypasses over the whole die with a slew of 0.357 ns
# at SS. Its case value is lifted while the design is repaired, since slew and load don't depend on it.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# MACRO PIN MARGINS
# From this estimate to the routed database, release run 1.0 lost 17 ps of setup on phy_tx_ready into the TX FIFO
# read enables and 13 ps of hold at the RX FIFO write data. The repair here sees 10 ps more hold uncertainty at
# every macro clock pin and 15 ps more setup uncertainty at the TX FIFO read clocks. An uncertainty set on a pin
# replaces its clock's, so each pin gets both values. These margins live only in this session, not in the SDC.
# The clocks' own setup uncertainties are read from the functional SDC, which the timer does not report.
set sdc_text [read [set sdc_channel [open $::env(PROJECT_DIR)/constraints/func.sdc]]]
close $sdc_channel
set macro_margins 0
foreach tree {lclk pclk cfgclk} {
  if {![regexp "set_clock_uncertainty -setup (\\S+) \\\[get_clocks $tree\\\]" $sdc_text -> setup]} {
    utl::error FLW 988 "no setup uncertainty for $tree in constraints/func.sdc"
  }
  foreach sink [dict get [clock_tree_walk $block $tree] sinks] {
    set inst [$sink getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [pin_name $sink]]
    set pin_setup $setup
    if {[string match u_tx_fifo.* [$inst getName]] && [[$sink getMTerm] getName] eq "rclk"} {
      set pin_setup [expr {$setup + 15.0}]
    }
    set_clock_uncertainty -setup $pin_setup $pin
    set_clock_uncertainty -hold 18.0 $pin
    incr macro_margins
  }
}
utl::info FLW 987 "$macro_margins macro clock pins repaired with 10 ps more hold uncertainty (15 ps more setup at the TX FIFO read clocks)"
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
