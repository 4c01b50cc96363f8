# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, joined by via stacks to vertical M9 straps, nothing on M3 to M7. A pitch of
# 4.32 um puts a strap of each net over every row segment of the narrowest channel (about 6.6 um). Block pins are
# the M9 straps at the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.36 -pitch 4.32 -offset 1.08

# The default via arrays above M6 break the deck's cut spacing, so every stack uses a wider cut pitch. A rail meets
# each strap of its net every 0.54 um, so a stack as wide as the strap (seven cuts) closed about a third of the
# M3 tracks along the whole core height, and the router was left with spacing violations there. One cut per stack,
# on the routing tracks of M3 to M7, blocks one M3 track in 120 under each strap pair. Each stack then carries the
# current of a 4.32 um rail segment, some microamperes.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 1 -ongrid {M3 M4 M5 M6 M7}

# MESH
# pdngen builds no stack from the rails through a layer that has straps in the same grid, so the horizontal M8
# straps form a grid of their own over the same M9 straps. That grid's straps are not obstructions to the rail
# stacks, so each M8 strap is centred on a rail of its own net and kept narrow enough to clear the other net's
# rails 0.27 um away. A VSS rail lies 1.08 um above the core edge and a VDD rail 2.43 um above that.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.4 -pitch 4.32 -offset 1.08 -nets VSS
add_pdn_stripe -grid mesh -layer M8 -width 0.4 -pitch 4.32 -offset 3.51 -nets VDD
add_pdn_stripe -grid mesh -layer M9 -width 0.8 -spacing 1.36 -pitch 4.32 -offset 1.08
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# The fakeram and fakeregfile supply pins are M4 strips across the macro, joined to the M9 straps above them by
# via stacks. The halo keeps the rails off the macro edges.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} { lappend macro_masters [$master getName] }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
