# ECO 2 on release 1.3's routed database: the functional patch, then setup and hold repair in func on extracted
# parasitics, with every cell of the release locked in place.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco/common.tcl
load_design 6_0_release.odb 6_0_release.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# PROPAGATED CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FILL
# The fill goes back after the detailed route. Without it the new and resized cells can be legalized.
remove_fillers

# STATE BEFORE
set before [eco_state]
set out [open $::env(OBJECTS_DIR)/6_1_eco2_state.tcl w]
puts $out [list set ::eco_before $before]
close $out

global_route -start_incremental

# FUNCTIONAL PATCH
# The edits come from the two synthesis netlists (flow/eco2/functional_patch.py). Registers keep their names, and
# the new cells and nets take eco2_ names.
set ::eco2_cells {}
set ::eco2_old_nets {}
set ::eco2_count 0

# odb keeps the brackets of a flat register's name escaped.
proc eco2_db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco2_new_net {} {
  incr ::eco2_count
  return [odb::dbNet_create [ord::get_db_block] "eco2_net_$::eco2_count"]
}

proc eco2_register_net {name pin} {
  set inst [[ord::get_db_block] findInst [eco2_db_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 981 "no register $name in the database" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 981 "$name/$pin is not connected" }
  return $net
}

# An input port's net behind the buffer or hold delay cell that the flow put at its pin, so that the port still
# meets a buffer first.
proc eco2_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 981 "no port $name" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco2_constant {value} {
  set master [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set net [eco2_new_net]
  eco2_add_cell $master [list [expr {$value eq "1" ? "H" : "L"}] $net]
  return $net
}

proc eco2_add_cell {master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 981 "no master $master_name" }
  incr ::eco2_count
  set inst [odb::dbInst_create [ord::get_db_block] $master "eco2_cell_$::eco2_count"]
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  lappend ::eco2_cells $inst
  return $inst
}

proc eco2_connect {name pin net} {
  set iterm [[[ord::get_db_block] findInst [eco2_db_name $name]] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco2_old_nets $old
  }
  $iterm connect $net
}

# SCAN CHAINS
# A new register goes into its peer's chain right after the peer, on the same clock leaf and scan enable.
set ::eco2_chains {}
set in [open $::env(ECO2_CHAINS_IN)]
while {[gets $in line] >= 0} { lappend ::eco2_chains $line }
close $in

proc eco2_add_register {name master_name peer_name} {
  set block [ord::get_db_block]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    utl::error FLW 982 "$name: $master_name has no scan twin"
  }
  set peer [$block findInst [eco2_db_name $peer_name]]
  set position [lsearch -exact $::eco2_chains [eco2_db_name $peer_name]]
  if {$peer eq "NULL" || $position < 0} { utl::error FLW 982 "$name: peer $peer_name is not on a chain" }
  set next [lindex $::eco2_chains [expr {$position + 1}]]
  if {$next eq "" || [string match "chain *" $next]} { utl::error FLW 982 "$name: peer $peer_name ends its chain" }
  set next_si [[$block findInst $next] findITerm SI]

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${vt}"] [eco2_db_name $name]]
  [$flop findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$peer findITerm SE] getNet]
  set output [eco2_new_net]
  [$flop findITerm QN] connect $output
  set scan_net [$next_si getNet]
  $next_si disconnect
  [$flop findITerm SI] connect $scan_net
  $next_si connect $output
  lappend ::eco2_cells $flop
  set ::eco2_chains [linsert $::eco2_chains [expr {$position + 1}] [eco2_db_name $name]]
}

# A register with an asynchronous reset has no scan twin and stays off the chains, like the release's reset
# synchronizers. It takes its peer's clock leaf.
proc eco2_add_unscanned_register {name master_name peer_name} {
  set block [ord::get_db_block]
  set peer [$block findInst [eco2_db_name $peer_name]]
  if {$peer eq "NULL"} { utl::error FLW 982 "$name: no peer $peer_name" }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [eco2_db_name $name]]
  [$flop findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$flop findITerm QN] connect [eco2_new_net]
  lappend ::eco2_cells $flop
}

source $::env(ECO2_EDITS)

# Chain lengths and the inversion of scan_out, one per flop, as the stitching step writes them.
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
set header {}
set flops {}
foreach line [concat $::eco2_chains [list "chain end"]] {
  if {[string match "chain *" $line] || [string match "#*" $line]} {
    if {[llength $header]} {
      lassign $header word scan_in scan_out domain
      set length [llength $flops]
      puts $out "chain $scan_in $scan_out $domain $length [expr {$length % 2}]"
      foreach flop $flops { puts $out $flop }
    }
    set header {}
    set flops {}
    if {[string match "chain *" $line] && $line ne "chain end"} {
      set header $line
    } elseif {[string match "#*" $line]} {
      puts $out $line
    }
  } else {
    lappend flops $line
  }
}
close $out

# DEAD GATES
# Cones that fed only the reconnected register inputs go, back to the first net that still has a load. Nets are
# held by name, since one can be reached twice.
set removed {}
set work {}
foreach net $::eco2_old_nets { lappend work [$net getName] }
while {[llength $work]} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend work [[$term getNet] getName] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells that it connects to, and detailed placement legalizes it.
set unplaced $::eco2_cells
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} { utl::error FLW 983 "[llength $unplaced] new cells have no placed neighbour" }
utl::info FLW 980 "functional patch: [llength $::eco2_cells] cells added, [llength $removed] dead cells removed:\
  $removed"

# EXTRACTED PARASITICS
# The nets that the patch touched lose their wires first, so they keep the placement estimate and every other net
# is timed as extracted.
eco_destroy_wires [eco_touched_nets $before]
estimate_parasitics -placement
eco_read_extracted 6_1_eco2_patched
source $::env(PROJECT_DIR)/flow/report/summary.tcl
flow_summary 6_1_eco2_patched

# REPAIR
# The margins are the routed-database ECO stage's: setup with 10 ps to spare, hold with HOLD_SLACK_MARGIN.
source $::env(PROJECT_DIR)/flow/eco2/scope.tcl
set held [eco2_scope $before]
set ::env(SETUP_SLACK_MARGIN) 10
repair_design_helper
repair_timing_helper -setup
eco2_release $held
eco2_repair_hold [eco2_endpoints $before]
eco_legalize $before

# CHANGED NETS
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_2_eco2_func_congestion.rpt
set touched [eco_touched_nets $before]
set destroyed [eco_destroy_wires $touched]
utl::info FLW 970 "func: [eco_changed_cells $before] cells new, resized or moved, [dict size $touched] nets\
  changed ($destroyed unwired after global routing), [llength [eco_unwired_nets]] nets without wires"

orfs_write_db $::env(RESULTS_DIR)/6_2_eco2_func.odb
utl::info FLW 973 "functional patch and repair written"
