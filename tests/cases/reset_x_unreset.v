// Every control output is cleared by its reset except apb_pready, whose register has none.
module turbanshell_ll (
  input lclk, input lrst_n, input pclk, input prst_n, input cfgclk, input cfgrst_n,
  input [527:0] phy_rx_flit, input phy_rx_valid,
  output [527:0] phy_tx_flit, output phy_tx_valid, input phy_tx_ready,
  output phy_reinit_req, output phy_link_down_req, input phy_link_up,
  output m2s_req_valid, input m2s_req_ready, output [78:0] m2s_req_hdr,
  output m2s_rwd_valid, input m2s_rwd_ready, output [79:0] m2s_rwd_hdr, output [511:0] m2s_rwd_data,
  input s2m_ndr_valid, output s2m_ndr_ready, input [28:0] s2m_ndr_hdr,
  input s2m_drs_valid, output s2m_drs_ready, input [29:0] s2m_drs_hdr, input [511:0] s2m_drs_data,
  input apb_psel, input apb_penable, input apb_pwrite, input [11:0] apb_paddr, input [31:0] apb_pwdata,
  input [3:0] apb_pstrb, input [2:0] apb_pprot,
  output [31:0] apb_prdata, output apb_pready, output apb_pslverr,
  input scan_clk, input scan_en, input scan_mode, input [15:0] scan_in, output [15:0] scan_out);

  reg lclk_valid, pclk_valid, cfg_error, cfg_ready;
  always @(posedge lclk) lclk_valid <= lrst_n & s2m_drs_valid;
  always @(posedge pclk) pclk_valid <= prst_n & phy_tx_ready;
  always @(posedge cfgclk) cfg_error <= cfgrst_n & apb_psel;
  always @(posedge cfgclk) cfg_ready <= apb_psel & apb_penable;

  assign phy_tx_flit = phy_rx_flit;
  assign phy_tx_valid = pclk_valid;
  assign phy_reinit_req = 1'b0;
  assign phy_link_down_req = pclk_valid;
  assign m2s_req_valid = lclk_valid;
  assign m2s_req_hdr = s2m_drs_data[78:0];
  assign m2s_rwd_valid = lclk_valid;
  assign m2s_rwd_hdr = s2m_drs_data[79:0];
  assign m2s_rwd_data = s2m_drs_data;
  assign s2m_ndr_ready = lclk_valid;
  assign s2m_drs_ready = lclk_valid;
  assign apb_prdata = apb_pwdata;
  assign apb_pready = cfg_ready;
  assign apb_pslverr = cfg_error;
  assign scan_out = 16'b0;
endmodule
