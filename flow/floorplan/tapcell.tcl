# TAPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_name $::env(TAP_CELL_NAME)
set tap_master [[ord::get_db] findMaster $tap_name]

tapcell -distance 25 -tapcell_master $tap_name -endcap_master $tap_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# BARE ROWS
# The stock step leaves the short rows of the narrow channels and strips without a tap. Each such row gets taps
# every 25 um, the first half that from its start, so that no cell is further than the kit's 30 um from one.
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend tapped $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  set bare 1
  if {[dict exists $tapped $row_y]} {
    foreach x [dict get $tapped $row_y] {
      if {$x >= $row_left && $x < $row_right} { set bare 0; break }
    }
  }
  if {!$bare} continue

  set site [[$row getSite] getWidth]
  set length [expr {$row_right - $row_left}]
  set spacing [expr {25 * $dbu}]
  for {set offset [expr {min($spacing / 2, $length / 2)}]} {$offset < $length} {incr offset $spacing} {
    set x [expr {$row_left + ($offset / $site) * $site}]
    if {$x + [$tap_master getWidth] > $row_right} { set x [expr {$row_right - [$tap_master getWidth]}] }
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $row_y
    $tap setPlacementStatus LOCKED
  }
}
utl::info FLW 930 "$added taps placed in rows the stock step left bare"
