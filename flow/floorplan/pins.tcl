# PIN PLACEMENT
# West: PHY on pclk. East: M2S and S2M on lclk. South: APB, cfgclk and scan. Clock and reset ports sit at the
# middle of their edge. On the long edges pins alternate between M4 and M6, and flit bit 0 lies at the outer corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# ORFS sources this file inside a procedure, so what place_row reads lives in the global namespace.
set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]
set die_width $::die_width
set die_height $::die_height

# bits of a bus port in the order given
proc bits {port from to} {
  set step [expr {$from <= $to ? 1 : -1}]
  set names {}
  for {set i $from} {$i != $to + $step} {incr i $step} { lappend names "${port}\[$i\]" }
  return $names
}

# Track grids: {offset pitch} of each pin layer in its cross direction.
set ::pin_tracks [dict create M4 {0.012 0.048} M6 {0.016 0.064} M5 {0.012 0.048} M7 {0.016 0.064}]

# Spread names evenly between two coordinates along an edge, alternating between two layers.
proc place_row {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $::pin_tracks $layer] offset pitch
    set along [expr {$from + $i * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along];           set size {0.2 0.032} }
      east  { set location [list $::die_width $along];  set size {0.2 0.032} }
      south { set location [list $along 0];           set size {0.032 0.2} }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set margin 2.0
set middle [expr {$die_height / 2.0}]
set clock_gap 1.0 ;# between the clock and reset pair and the buses either side

# WEST: north to south
set rx_side [concat [bits phy_rx_flit 0 527] phy_rx_valid phy_link_up]
set tx_side [concat phy_link_down_req phy_reinit_req phy_tx_ready phy_tx_valid [bits phy_tx_flit 527 0]]
place_row $rx_side west [expr {$die_height - $margin}] [expr {$middle + $clock_gap}] {M4 M6}
place_row {pclk prst_n} west [expr {$middle + 0.3}] [expr {$middle - 0.3}] {M4 M6}
place_row $tx_side west [expr {$middle - $clock_gap}] $margin {M4 M6}

# EAST: north to south, M2S from rx_queue above the middle, S2M into tx_ingress below it
set m2s_side [concat m2s_req_valid m2s_req_ready [bits m2s_req_hdr 0 78] \
  m2s_rwd_valid m2s_rwd_ready [bits m2s_rwd_hdr 0 79] [bits m2s_rwd_data 0 511]]
set s2m_side [concat s2m_ndr_valid s2m_ndr_ready [bits s2m_ndr_hdr 0 28] \
  s2m_drs_valid s2m_drs_ready [bits s2m_drs_hdr 0 29] [bits s2m_drs_data 0 511]]
place_row $m2s_side east [expr {$die_height - $margin}] [expr {$middle + $clock_gap}] {M4 M6}
place_row {lclk lrst_n} east [expr {$middle + 0.3}] [expr {$middle - 0.3}] {M4 M6}
place_row $s2m_side east [expr {$middle - $clock_gap}] $margin {M4 M6}

# SOUTH: west to east over the middle of the edge, cfgclk and cfgrst_n in the centre
set apb_inputs [concat apb_psel apb_penable apb_pwrite [bits apb_paddr 0 11] [bits apb_pwdata 0 31] \
  [bits apb_pstrb 0 3] [bits apb_pprot 0 2]]
set apb_outputs [concat apb_pready apb_pslverr [bits apb_prdata 0 31]]
set south_names [concat [bits scan_in 0 15] scan_clk scan_en scan_mode $apb_inputs cfgclk cfgrst_n \
  $apb_outputs [bits scan_out 0 15]]
set south_pitch 0.384
set south_span [expr {([llength $south_names] - 1) * $south_pitch}]
set south_from [expr {($die_width - $south_span) / 2.0}]
place_row $south_names south $south_from [expr {$south_from + $south_span}] {M5 M7}

# Every port must now be placed: the IO placer step is skipped.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 910 "port [$bterm getName] has no place in pins.tcl"
  }
}
