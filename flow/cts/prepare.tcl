# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 (19 ohm/um), so the builder and
# the repair after it estimate it there.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# ROOT BUFFERS
# Each clock mux drives exactly one buffer, and the tree is built below that buffer.
set root_master [$db findMaster $::env(CLOCK_ROOT_BUFFER)]
set roots 0
foreach inst [$block getInsts] {
  if {![string match "u_*clk_mux.u_clock_and_or" [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }

  set name "clock_root_$roots"
  set tree_net [odb::dbNet_create $block "${name}_net"]
  $tree_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $root_master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree_net
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  incr roots
}
global_connect
utl::info FLW 960 "$roots clock root buffers ($::env(CLOCK_ROOT_BUFFER)) after the clock muxes"

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, whose arrival then differs from the registers'. The
# macro clock pins are taken off here and joined to the register tree's nearest leaf after it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::macro_clock_pins] macro clock pins held off the tree"
