# CLOCKS
create_clock -name lclk -period 941 [get_ports lclk]
create_clock -name pclk -period 1000 [get_ports pclk]
create_clock -name cfgclk -period 10000 [get_ports cfgclk]
set_clock_uncertainty -setup 28.3 [get_clocks lclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -setup 300 [get_clocks cfgclk]
set_clock_uncertainty -hold 8 [get_clocks {lclk pclk cfgclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {lclk pclk cfgclk}]
}

# MODE
# Functional mode: the clock muxes at the three roots pass lclk, pclk and cfgclk, and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
# 5% on-chip variation on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram and fakeregfile views exist only at the typical corner, so their arcs carry 10% instead of 5%.
set typical_only_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros

# DRIVERS AND LOADS
# west: the PHY abuts
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {phy_* pclk prst_n}]
set_load 4 [get_ports -filter "direction == output" phy_*]

# east: the memory controller sits across a channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {m2s_* s2m_* lclk lrst_n}]
set_load 10 [get_ports -filter "direction == output" {m2s_* s2m_*}]

# south: APB fabric and tester
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {apb_* scan_* cfgclk cfgrst_n}]
set_load 10 [get_ports -filter "direction == output" {apb_* scan_*}]

source /opt/signoff/sdc.tcl

# WEST: PHY on pclk, 400 ps each way
set pclk_mean [at_mean_arrival pclk]
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$pclk_mean -max 400 $phy_inputs
set_input_delay {*}$pclk_mean -min 15 $phy_inputs
set_output_delay {*}$pclk_mean -max 400 $phy_outputs
set_output_delay {*}$pclk_mean -min 0 $phy_outputs

# EAST: M2S and S2M on lclk, 425 ps each way
set lclk_mean [at_mean_arrival lclk]
set link_inputs [get_ports -filter "direction == input" {m2s_* s2m_*}]
set link_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay {*}$lclk_mean -max 425 $link_inputs
set_input_delay {*}$lclk_mean -min 15 $link_inputs
set_output_delay {*}$lclk_mean -max 425 $link_outputs
set_output_delay {*}$lclk_mean -min 0 $link_outputs

# SOUTH: APB on cfgclk, 5 ns each way
set cfgclk_mean [at_mean_arrival cfgclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$cfgclk_mean -max 5000 $apb_inputs
set_input_delay {*}$cfgclk_mean -min 15 $apb_inputs
set_output_delay {*}$cfgclk_mean -max 5000 $apb_outputs
set_output_delay {*}$cfgclk_mean -min 0 $apb_outputs

# SCAN PORTS
# Chain k: 0 to 12 lclk, 13 and 14 pclk, 15 cfgclk. The tester drives scan_in and reads scan_out only in shift
# (shift.sdc), so in func these ports are asynchronous to every functional clock and have no budget.
set lclk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set lclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set pclk_scan_inputs [get_ports {scan_in[13] scan_in[14]}]
set pclk_scan_outputs [get_ports {scan_out[13] scan_out[14]}]
set cfgclk_scan_inputs [get_ports {scan_in[15]}]
set cfgclk_scan_outputs [get_ports {scan_out[15]}]

# lclk chains: bounded to one lclk period like an asynchronous input, no hold check in func
set_max_delay 941 -ignore_clock_latency -from $lclk_scan_inputs
set_false_path -hold -from $lclk_scan_inputs
set_max_delay 941 -ignore_clock_latency -to $lclk_scan_outputs
set_false_path -hold -to $lclk_scan_outputs

# pclk chains: bounded to one pclk period like an asynchronous input, no hold check in func
set_max_delay 1000 -ignore_clock_latency -from $pclk_scan_inputs
set_false_path -hold -from $pclk_scan_inputs
set_max_delay 1000 -ignore_clock_latency -to $pclk_scan_outputs
set_false_path -hold -to $pclk_scan_outputs

# cfgclk chain: bounded to one cfgclk period like an asynchronous input, no hold check in func
set_max_delay 10000 -ignore_clock_latency -from $cfgclk_scan_inputs
set_false_path -hold -from $cfgclk_scan_inputs
set_max_delay 10000 -ignore_clock_latency -to $cfgclk_scan_outputs
set_false_path -hold -to $cfgclk_scan_outputs

# CROSSINGS
# lclk, pclk and cfgclk are asynchronous. Every crossing ends in a sync_cell or a two-clock macro, so its hold check
# against an unrelated edge is meaningless and is removed. The setup side is kept as a bound of 941 ps (the shortest
# period) from launch to capture, so that the bits of a Gray pointer or of a handshake's held data arrive within one
# cycle of each other.
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks lclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks cfgclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks cfgclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfgclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks cfgclk] -to [get_clocks lclk]

# RESETS
# lrst_n, prst_n and cfgrst_n assert asynchronously and are released through reset_sync, so they need no hold
# check. Each is bounded to one period of its own domain, so that an assertion reaches both synchronizer stages
# within one of their cycles.
set_max_delay 941 -ignore_clock_latency -from [get_ports lrst_n]
set_false_path -hold -from [get_ports lrst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfgrst_n]
set_false_path -hold -from [get_ports cfgrst_n]
