# PLACED TIMING
# Slow corner, ideal clocks, with the SDC's derates and uncertainty. One report a stage, beside ORFS's own.
set report_file $::env(REPORTS_DIR)/3_place_summary.rpt
set out [open $report_file w]

estimate_parasitics -placement

foreach group {lclk pclk cfgclk} {
  set paths [find_timing_paths -path_group $group -path_delay max -corner slow -group_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set failing [find_timing_paths -path_group $group -path_delay max -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
  puts $out [format "setup %-7s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" $group $worst $total [llength $failing]]
}
foreach corner {slow fast} {
  foreach check {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $out [format "worst %-5s slack %-4s %8s ps  %s" $label $corner $worst \
      [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : ""}]]
  }
}

# AREA, UTILIZATION AND VT
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan_flops }
}
puts $out [format "core %.0f um2, standard cells and taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "logic cells %d, SLVT %d (%.1f%%), flops %d of which scan %d" \
  $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] $flops $scan_flops]
close $out

# SUPPLIES
# The stage stops on a supply that is not connected all through.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 940 "supply $net is not connected"
  }
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -path_delay max -corner slow -path_group lclk -group_path_count 200 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_place_lclk_ends.rpt
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.rpt
