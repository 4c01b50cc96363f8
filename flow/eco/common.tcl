# ECO SHARED PROCEDURES

# The extraction runs in a process of its own on a copy of the session's database. The trials on release run 1.1's
# database that extracted in the session diverged in the detailed router's first iteration (815,296 and 820,504
# violations at 30% of it), and the one that did not stood at 24 there. One rule set serves both corners, so the
# same SPEF goes into each.
proc eco_read_extracted {name} {
  set database $::env(OBJECTS_DIR)/$name.odb
  set spef $::env(OBJECTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  write_db $database
  set out [open $script w]
  puts $out "read_db $database"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  file delete $spef
  exec $openroad -no_init -exit $script > $::env(LOG_DIR)/$name.log 2>@1
  if {![file exists $spef]} {
    utl::error FLW 972 "no SPEF from the extraction of $name (see $name.log)"
  }
  file delete $database
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Cell masters and places, net pins
proc eco_state {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Nets that are new, whose pins changed, or that reach a new, resized or moved cell
proc eco_touched_nets {state} {
  lassign $state cells nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name]} {
      dict set touched $name $net
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {[lsort $pins] ne [dict get $nets $name]} { dict set touched $name $net }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  return $touched
}

# Cells new, resized or moved
proc eco_changed_cells {state} {
  set cells [lindex $state 0]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
  }
  return $changed
}

# Every touched net that still has wires loses them, so that the detailed router routes it from its guides.
proc eco_destroy_wires {touched} {
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
  }
  return $destroyed
}

# Signal nets without wires
proc eco_unwired_nets {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unwired $net
  }
  return $unwired
}

# The HB delay cells are freed for hold alone, as after the tree.
proc eco_repair_hold {} {
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
}

# Cells that were there at the start of the session keep their place, so that only new and resized cells move.
proc eco_legalize {state} {
  set cells [lindex $state 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
