set script_dir [file dirname [info script]]

# The SDC's clock-path limits are recorded as it is read, because OpenSTA gives no way to read them back per clock.
set clock_path_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values slew objects
    foreach clock [get_clocks $objects] {
      set name [get_name $clock]
      if {![dict exists $clock_path_limits $name] || $slew < [dict get $clock_path_limits $name]} {
        dict set clock_path_limits $name $slew
      }
    }
  }
  sdc_set_max_transition {*}$args
}

source $script_dir/sta_setup.tcl
source $script_dir/clock_network.tcl

set mode $::env(MODE)
if {![dict size $clock_path_limits]} {
  puts "clock-pin slew in mode $mode at $corner: no clock-path limit in the SDC ([file tail $::env(SDC_FILE)]), nothing to measure"
  exit 0
}

puts "clock-pin slew in mode $mode at $corner, [file tail $::env(ODB_FILE)], parasitics $parasitics"
puts [format "%-9s %-20s %6s %10s %8s  %s" clock roots pins "worst ps" "limit" verdict]
set failed 0
dict for {clock limit} $clock_path_limits {
  set roots [get_full_name [get_property [get_clocks $clock] sources]]
  set pins {}
  foreach root $roots {
    foreach iterm [dict get [clock_tree_walk $block $root] pins] { lappend pins [pin_name $iterm] }
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin [lsort -unique $pins] {
    set slew [get_property [get_pins $pin] slew_max]
    if {![string is double -strict $slew]} {
      lappend over "$pin (no slew)"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $limit} { lappend over "$pin [format %.1f $slew]" }
  }
  set verdict [expr {[llength $over] ? "FAIL [llength $over] over, [join [lrange $over 0 2] {, }]" : "pass"}]
  if {[llength $over]} { incr failed }
  puts [format "%-9s %-20s %6d %10.1f %8.1f  %s" $clock [join $roots ,] [llength [lsort -unique $pins]] $worst $limit $verdict]
  puts "          worst at $worst_pin"
}

if {$failed} {
  puts "clock-pin slew: $failed clocks over their limit in mode $mode at $corner"
  exit 1
}
puts "clock-pin slew: every clock-tree pin within its limit in mode $mode at $corner"
