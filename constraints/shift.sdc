# CLOCKS
# In shift the clock mux at each root selects scan_clk, so one clock drives all three trees.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# MODE
# Shift mode: scan_mode selects scan_clk at the roots and holds the reset_sync clears and outputs inactive, and
# scan_en makes every scan flop take SI. The reset ports then time nothing and get no bound here.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN: 2 ns each way
set scan_mean [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_mean -max 2000 $scan_inputs
set_input_delay {*}$scan_mean -min 15 $scan_inputs
set_output_delay {*}$scan_mean -max 2000 $scan_outputs
set_output_delay {*}$scan_mean -min 0 $scan_outputs

# FUNCTIONAL PORTS
# The neighbours shift on the same test clock, so the PHY, link and APB ports are held to the scan budget.
set functional_inputs [get_ports -filter "direction == input" {phy_* m2s_* s2m_* apb_*}]
set functional_outputs [get_ports -filter "direction == output" {phy_* m2s_* s2m_* apb_*}]
set_input_delay {*}$scan_mean -max 2000 $functional_inputs
set_input_delay {*}$scan_mean -min 15 $functional_inputs
set_output_delay {*}$scan_mean -max 2000 $functional_outputs
set_output_delay {*}$scan_mean -min 0 $functional_outputs
