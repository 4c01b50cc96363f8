# STAGE SUMMARY
# Slow corner setup by clock group, worst setup and hold at both corners, area, utilization and Vt. Parasitics
# are whatever the caller has estimated or read.
proc flow_summary {stage} {
  set out [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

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
      # One path comes back per group, so the worst is picked among them.
      set worst "none"
      set endpoint ""
      foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      puts $out [format "worst %-5s slack %-4s %8s ps  %s" $label $corner $worst $endpoint]
    }
    set failing [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    puts $out [format "hold endpoints failing at %-4s %d" $corner [llength $failing]]
  }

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
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan_flops }
    if {[string match HB* $name]} { incr hold_cells }
  }
  puts $out [format "core %.0f um2, logic cells %.0f um2, macros %.0f um2, utilization %.1f%% (with taps and fill not counted)" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "logic cells %d, SLVT %d (%.1f%%), flops %d of which scan %d, HB delay cells %d" \
    $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}] $flops $scan_flops $hold_cells]
  close $out

  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    >> $::env(REPORTS_DIR)/${stage}_paths.rpt
  report_checks -path_delay max -corner slow -path_group lclk -group_path_count 200 -endpoint_path_count 1 \
    -format end > $::env(REPORTS_DIR)/${stage}_lclk_ends.rpt
}
