[tasks]
search
equal
spec
release
release_wander
release_bounded
release_bounded_wander
release_reach
spec_assisted
control_assisted
model
model_release

[options]
search: mode prove
search: timeout 3600
equal: mode prove
equal: timeout 3600
spec: mode prove
spec: timeout 3600
release: mode prove
release: timeout 3600
release_wander: mode prove
release_wander: timeout 3600
release_bounded: mode bmc
release_bounded: depth 170
release_bounded_wander: mode bmc
release_bounded_wander: depth 170
release_reach: mode prove
release_reach: timeout 3600
spec_assisted: mode prove
spec_assisted: timeout 3600
control_assisted: mode prove
control_assisted: timeout 3600
model: mode bmc
model: depth 1
model_release: mode bmc
model_release: depth 1
multiclock on

[engines]
search: abc pdr
equal: abc pdr
spec: abc pdr
release: abc pdr
release_wander: abc pdr
release_bounded: abc bmc3
release_bounded_wander: abc bmc3
release_reach: abc pdr
spec_assisted: abc pdr
control_assisted: abc pdr
model: smtbmc yices
model_release: smtbmc yices

[script]
read_slang --top capture_flush_pair sync_cell.sv reset_sync.sv domain_reset.sv fakeregfile_64x64.v regfile_64x64.sv flit_cdc_fifo.sv rx_phy_capture.sv rx_phy_capture_mutant.sv capture_flush_pair.sv
read_verilog -formal -sv capture_flush_check.sv
equal: chparam -set CLOCKS 1 capture_flush_check
spec: chparam -set CLOCKS 2 capture_flush_check
release: chparam -set CLOCKS 2 -set GOAL 1 capture_flush_check
release_wander: chparam -set GOAL 1 capture_flush_check
release_bounded: chparam -set CLOCKS 2 -set GOAL 1 capture_flush_check
release_bounded_wander: chparam -set GOAL 1 capture_flush_check
release_reach: chparam -set CLOCKS 2 -set GOAL 4 capture_flush_check
spec_assisted: chparam -set CLOCKS 2 -set GOAL 2 capture_flush_check
control_assisted: chparam -set CLOCKS 2 -set GOAL 3 capture_flush_check
model_release: chparam -set GOAL 1 capture_flush_check
prep -top capture_flush_check
memory_map
opt_clean
setundef -zero -init

[files]
sync_cell.sv
reset_sync.sv
domain_reset.sv
fakeregfile_64x64.v
regfile_64x64.sv
flit_cdc_fifo.sv
rx_phy_capture.sv
rx_phy_capture_mutant.sv
capture_flush_pair.sv
capture_flush_check.sv
