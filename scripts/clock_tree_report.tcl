set script_dir [file dirname [info script]]
source $script_dir/sta_setup.tcl
source $script_dir/clock_network.tcl

set mode $::env(MODE)
set insertion_limit 350.0  ;# lclk and pclk, func mode
set skew_limit 80.0        ;# every tree, both modes
set budget {mux 35 gate 30 tree 270 margin 15}

set scan_cells {}
if {[$block findBTerm scan_clk] != "NULL"} {
  set scan_cells [dict get [clock_tree_walk $block scan_clk] cells]
}

puts "clock trees in mode $mode at $corner, [file tail $::env(ODB_FILE)], parasitics $parasitics"
puts "arrivals count from the rising edge at the root port, late (max) paths"
puts [format "%-7s %-9s %6s %7s %10s %10s %8s  %s" tree root flops macros "min ps" "max ps" "skew ps" verdict]

set failed 0
foreach tree {lclk pclk cfgclk} {
  if {[$block findBTerm $tree] == "NULL"} {
    puts "FAIL  no port $tree"
    incr failed
    continue
  }
  set walk [clock_tree_walk $block $tree]
  set root [expr {$mode == "shift" ? "scan_clk" : $tree}]

  # CLOCK MUX
  # The mux is the first cell on the way down that the scan clock also reaches.
  set parent [dict get $walk parent]
  set mux ""
  if {[llength [dict get $walk sinks]]} {
    set cell [dict get $parent [lindex [dict get $walk sinks] 0]]
    while {$cell != ""} {
      if {[lsearch -exact $scan_cells $cell] >= 0} { set mux $cell }
      set cell [dict get $parent $cell]
    }
  }

  # SINK ARRIVALS
  set arrivals {}
  set unclocked {}
  set bare 0
  set macros 0
  foreach sink [dict get $walk sinks] {
    set driver [dict get $parent $sink]
    if {$driver == "" || $driver == $mux || [string match ICG* [[$driver getMaster] getName]]} { incr bare }
    set value [arrival [pin_name $sink]]
    if {$value == ""} {
      lappend unclocked [pin_name $sink]
      continue
    }
    lappend arrivals [list $value $sink]
    if {[[[$sink getInst] getMaster] isBlock]} { incr macros }
  }
  if {![llength $arrivals]} {
    puts "FAIL  $tree has no clocked sinks"
    incr failed
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest
  lassign [lindex $arrivals end] latest worst_sink
  set skew [expr {$latest - $earliest}]

  # LIMITS
  set verdicts {}
  if {$mode == "func" && $tree != "cfgclk" && $latest >= $insertion_limit} {
    lappend verdicts "insertion over [format %.0f $insertion_limit]"
  }
  if {$skew >= $skew_limit} { lappend verdicts "skew over [format %.0f $skew_limit]" }
  if {$bare} { lappend verdicts "$bare sinks on the root, the mux or a gate with no clock buffer (no tree built)" }
  if {[llength $unclocked]} { lappend verdicts "[llength $unclocked] sinks unclocked (first [lindex $unclocked 0])" }
  set verdict [expr {[llength $verdicts] ? "FAIL [join $verdicts {, }]" : "pass"}]
  if {[llength $verdicts]} { incr failed }
  puts [format "%-7s %-9s %6d %7d %10.1f %10.1f %8.1f  %s" $tree $root \
          [expr {[llength $arrivals] - $macros}] $macros $earliest $latest $skew $verdict]
  puts "        latest sink [pin_name $worst_sink]"

  # BUDGET SPLIT
  if {$tree != "lclk" || $mode != "func"} continue
  set path {}
  set cell [dict get $parent $worst_sink]
  while {$cell != ""} {
    lappend path $cell
    set cell [dict get $parent $cell]
  }
  set mux_delay 0.0
  if {$mux != ""} {
    set mux_delay [arrival [pin_name [output_pin $mux]]]
  }
  set gate_delay 0.0
  foreach cell $path {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate_delay [expr {$gate_delay + [arrival [pin_name [output_pin $cell]]] - [arrival "[$cell getName]/CLK"]}]
    }
  }
  set tree_delay [expr {$latest - $mux_delay - $gate_delay}]
  set margin [expr {$insertion_limit - $latest}]
  set parts {}
  foreach {part value} [list mux $mux_delay gate $gate_delay tree $tree_delay] {
    set over [expr {$value > [dict get $budget $part] ? ", over" : ""}]
    lappend parts "$part [format %.1f $value] of [dict get $budget $part]$over"
  }
  set short [expr {$margin < [dict get $budget margin] ? ", short" : ""}]
  lappend parts "margin [format %.1f $margin] of [dict get $budget margin]$short"
  if {$mux == ""} { lset parts 0 "mux not found" }
  puts "        lclk split on that path: [join $parts {, }]"
}

if {$failed} {
  puts "clock tree report: $failed trees fail in mode $mode at $corner"
  exit 1
}
puts "clock tree report: every tree within limits in mode $mode at $corner"
