# REPAIR SCOPE
# The repairs may buffer only nets that the ECO has touched and resize only cells that it added. Every other cell
# and net of release 1.3 is dont_touch while they run, so the block keeps the timing that sign-off passed, and
# the hold margin is spent on the patch's own paths.
proc eco2_scope {state} {
  set cells [lindex $state 0]
  set touched [eco_touched_nets $state]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # A touched net that also feeds a cell of the release is held as well, since buffering it would move that
  # cell's input to the new buffer.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $touched [$net getName]]} {
      set release_load 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $cells [[$iterm getInst] getName]]} { set release_load 1 }
      }
      if {!$release_load} continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::info FLW 985 "repair scope: [dict size $touched] nets touched by the ECO, [llength $held] cells and nets held"
  return $held
}

proc eco2_release {held} {
  foreach object $held { $object setDoNotTouch 0 }
}

# HOLD ON THE PATCH'S PATHS
# repair_timing -hold takes every endpoint under the margin, and the flow's own SDC leaves scan_en free, so it also
# chases the release's scan paths that sign-off passed, which the scope above holds. Hold is therefore mended
# here only at the register inputs on nets that the ECO touched: an HB delay cell ahead of the pin, round by
# round, while the pin's setup slack stays 30 ps above the setup margin.
proc eco2_endpoints {state} {
  set pins {}
  dict for {name net} [eco_touched_nets $state] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {D SI}} { lappend pins "[[$iterm getInst] getName]/$pin" }
    }
  }
  return [lsort -unique $pins]
}

proc eco2_repair_hold {endpoints} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set setup_floor 40
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  set inserted 0
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    foreach name $endpoints {
      set pin [get_pins $name]
      set slack [get_property $pin slack_min]
      if {$slack eq "INF" || $slack >= $margin} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_floor} continue
      incr ::eco2_count
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco2_hold_$::eco2_count \
        -net_name eco2_hold_net_$::eco2_count
      incr inserted
      incr changed
    }
    if {!$changed} break
  }
  set_dont_use $hold_cells
  set short {}
  foreach name $endpoints {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $margin} { lappend short "$name [format %.1f $slack]" }
  }
  utl::info FLW 986 "hold on [llength $endpoints] register inputs of the ECO: $inserted delay cells inserted,\
    [llength $short] still under the $margin ps margin: $short"
  return $inserted
}
