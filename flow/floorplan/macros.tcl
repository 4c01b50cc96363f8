# MACRO PLACEMENT
# Every macro has its pins on its west edge (M4). Macros stand in facing pairs: an MY macro (pins east) and an R0
# macro (pins west) share the channel between their pin edges, and back edges abut.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Instances of a master, in the order of their names (slice 0 first).
proc macros_of {master} {
  set named [lmap cell [get_cells -hier -filter "ref_name == $master"] {list [get_full_name $cell] $cell}]
  lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}
}

# Origins go on the placement site in x, rounded up so that abutting macros never overlap, and on the M4 track
# pitch in y, which puts every macro pin on an M4 track.
proc on_site {x} { expr {ceil($x / 0.054 - 1e-6) * 0.054} }
proc on_track {y} { expr {floor($y / 0.048 + 1e-6) * 0.048} }

# Placed by odb: place_macro reads the generated names ([0] and so on) as patterns.
proc place_column {cells x y_first y_step orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y $y_first
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round([on_track $y] * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $y_step}]
  }
}

# FIFO SIDES
# The crossing FIFO whose write clock is pclk is the RX FIFO, the other one the TX FIFO.
set rx_fifo {}
set tx_fifo {}
foreach cell [macros_of fakeregfile_64x64] {
  set write_clock [get_pins -of_objects $cell -filter "name == wclk"]
  if {[get_name [get_property $write_clock clocks]] eq "pclk"} {
    lappend rx_fifo $cell
  } else {
    lappend tx_fifo $cell
  }
}
set retry [macros_of fakeram_256x128]
if {[llength $rx_fifo] != 9 || [llength $tx_fifo] != 9 || [llength $retry] != 5} {
  utl::error FLW 901 "expected 9 RX FIFO, 9 TX FIFO and 5 retry macros, found [llength $rx_fifo], [llength $tx_fifo], [llength $retry]"
}

set regfile_width 8.36
set regfile_pitch 28.032 ;# 28 um height rounded up to the M4 pitch
set ram_width 16.72
set strip 14.0 ;# pclk registers between the die's west edge and the first FIFO column
set mouth_depth 10.0 ;# soft blockage at the open end of each shared channel

# SOUTH ROW
# West to east: pclk strip, TX columns 1 (R0) and 2 (MY) back to back, channel, TX column 3 (R0) back to back with
# retry 0 (MY), channel, retry 1 (R0) and 2 (MY), channel, retry 3 (R0) and 4 (MY), and a last channel for the pins
# of retry 4. The four gaps share what the core width leaves.
set row_macros [expr {3 * $regfile_width + 5 * $ram_width}]
# Twelve origins are rounded up to the site, so up to 12 sites of the width are kept back for that.
set channel [expr {($core_right - $core_left - $strip - $row_macros - 12 * 0.054) / 4.0}]
if {$channel < 8.0} {
  utl::error FLW 902 "south row: channels of [format %.2f $channel] um, below 8 um"
}
utl::info FLW 903 "south row channels [format %.2f $channel] um"

# Slices 0 to 2 form the bottom row, next to phy_tx_flit bits 0 to 191.
set mouths {}
set x [on_site [expr {$core_left + $strip}]]
foreach column {0 1 2} orientation {R0 MY R0} {
  set cells [lmap row {0 1 2} {lindex $tx_fifo [expr {3 * $row + $column}]}]
  place_column $cells $x $core_bottom $regfile_pitch $orientation
  set x [on_site [expr {$x + $regfile_width}]]
  if {$column == 1} {
    lappend mouths [list $x [expr {$core_bottom + 3 * $regfile_pitch - $mouth_depth}] [expr {$x + $channel}] [expr {$core_bottom + 3 * $regfile_pitch}]]
    set x [on_site [expr {$x + $channel}]]
  }
}
foreach index {0 1 2 3 4} orientation {MY R0 MY R0 MY} {
  place_column [list [lindex $retry $index]] $x $core_bottom 0 $orientation
  set x [on_site [expr {$x + $ram_width}]]
  if {$index == 0 || $index == 2} {
    lappend mouths [list $x [expr {$core_bottom + 84.0 - $mouth_depth}] [expr {$x + $channel}] [expr {$core_bottom + 84.0}]]
    set x [on_site [expr {$x + $channel}]]
  }
}

# RX GROUP
# North-west corner, flush with the north edge: pclk strip, columns 1 (R0) and 2 (MY) back to back, a 14 um
# channel, column 3 (R0). Slices 0 to 2 form the top row, next to phy_rx_flit bits 0 to 191.
set rx_channel 14.0
set x [on_site [expr {$core_left + $strip}]]
set top_row [on_track [expr {$core_top - $regfile_pitch}]]
foreach column {0 1 2} orientation {R0 MY R0} {
  set cells [lmap row {0 1 2} {lindex $rx_fifo [expr {3 * $row + $column}]}]
  place_column $cells $x $top_row -$regfile_pitch $orientation
  set x [on_site [expr {$x + $regfile_width}]]
  if {$column == 1} {
    set rx_bottom [expr {$top_row - 2 * $regfile_pitch}]
    lappend mouths [list $x $rx_bottom [expr {$x + $rx_channel}] [expr {$rx_bottom + $mouth_depth}]]
    set x [on_site [expr {$x + $rx_channel}]]
  }
}


# CHANNEL MOUTHS
# Every net of a channel's port registers leaves through its open end. Soft blockages keep global placement from
# piling logic there, so the registers settle beside their pins and the mouth stays free for routing.
foreach box $mouths {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
