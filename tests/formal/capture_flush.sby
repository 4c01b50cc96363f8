[tasks]
search
equal
model

[options]
search: mode prove
search: timeout 3600
equal: mode prove
equal: timeout 3600
model: mode bmc
model: depth 1
multiclock on

[engines]
search: abc pdr
equal: abc pdr
model: smtbmc yices

[script]
read_slang --top capture_flush_pair sync_cell.sv reset_sync.sv domain_reset.sv fakeregfile_64x64.v regfile_64x64.sv flit_cdc_fifo.sv rx_phy_capture.sv rx_phy_capture_mutant.sv capture_flush_pair.sv
read_verilog -formal -sv capture_flush_check.sv
equal: chparam -set CLOCKS 1 capture_flush_check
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
