# Timing view of the routed block at one corner. One session per corner, because a session with several corners
# loaded gives the fast view the slow corner's clock-to-output.

set script_dir [file dirname [info script]]
source $script_dir/sta_setup.tcl

# MODEL
set view $::env(VIEW_FILE)
write_timing_model -library_name turbanshell_ll_$corner -cell_name turbanshell_ll $view
if {![file exists $view] || [file size $view] == 0} {
  puts "FAIL  no timing model written to $view"
  exit 1
}
puts "timing view at $corner: [file tail $view], parasitics $parasitics"
