# Twelve delay cells ahead of one lclk register put that sink far behind the rest of the tree.
source [file dirname [info script]]/../../scripts/clock_network.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

set sink ""
foreach iterm [dict get [clock_tree_walk $block lclk] sinks] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set sink $iterm
    break
  }
}
if {$sink == ""} {
  puts "no lclk register found"
  exit 1
}

set net [$sink getNet]
lassign [[$sink getInst] getLocation] x y
$sink disconnect
for {set i 0} {$i < 12} {incr i} {
  set cell [odb::dbInst_create $block $master "slow_sink_delay_$i"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "slow_sink_net_$i"]
  [$cell findITerm Y] connect $net
}
$sink connect $net
write_db $::env(BAD_ODB)
puts "$::env(BAD_ODB): 12 delay cells ahead of [pin_name $sink]"
