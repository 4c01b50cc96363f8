`timescale 1ps/10fs

module reset_xcheck_tb;

  localparam real LCLK_PS = 941.0;
  localparam real PCLK_PS = 1000.0;
  localparam real CFGCLK_PS = 10000.0;
  localparam integer LRST_CYCLES = 64;
  localparam integer PRST_CYCLES = 64;
  localparam integer CFGRST_CYCLES = 16;
  localparam real RELEASE_PS = 200000.0;
  localparam integer WATCH_CYCLES = 64;  // lclk cycles watched after the release

  // PORTS
  reg lclk = 1'b0;
  reg lrst_n = 1'b1;
  reg pclk = 1'b0;
  reg prst_n = 1'b1;
  reg cfgclk = 1'b0;
  reg cfgrst_n = 1'b1;
  reg [527:0] phy_rx_flit = {528{1'bx}};
  reg phy_rx_valid = 1'bx;
  wire [527:0] phy_tx_flit;
  wire phy_tx_valid;
  reg phy_tx_ready = 1'bx;
  wire phy_reinit_req;
  wire phy_link_down_req;
  reg phy_link_up = 1'bx;
  wire m2s_req_valid;
  reg m2s_req_ready = 1'bx;
  wire [78:0] m2s_req_hdr;
  wire m2s_rwd_valid;
  reg m2s_rwd_ready = 1'bx;
  wire [79:0] m2s_rwd_hdr;
  wire [511:0] m2s_rwd_data;
  reg s2m_ndr_valid = 1'bx;
  wire s2m_ndr_ready;
  reg [28:0] s2m_ndr_hdr = {29{1'bx}};
  reg s2m_drs_valid = 1'bx;
  wire s2m_drs_ready;
  reg [29:0] s2m_drs_hdr = {30{1'bx}};
  reg [511:0] s2m_drs_data = {512{1'bx}};
  reg apb_psel = 1'bx;
  reg apb_penable = 1'bx;
  reg apb_pwrite = 1'bx;
  reg [11:0] apb_paddr = {12{1'bx}};
  reg [31:0] apb_pwdata = {32{1'bx}};
  reg [3:0] apb_pstrb = {4{1'bx}};
  reg [2:0] apb_pprot = {3{1'bx}};
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  reg scan_clk = 1'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [15:0] scan_in = {16{1'bx}};
  wire [15:0] scan_out;

  turbanshell_ll dut (
    .lclk(lclk), .lrst_n(lrst_n), .pclk(pclk), .prst_n(prst_n), .cfgclk(cfgclk), .cfgrst_n(cfgrst_n),
    .phy_rx_flit(phy_rx_flit), .phy_rx_valid(phy_rx_valid),
    .phy_tx_flit(phy_tx_flit), .phy_tx_valid(phy_tx_valid), .phy_tx_ready(phy_tx_ready),
    .phy_reinit_req(phy_reinit_req), .phy_link_down_req(phy_link_down_req), .phy_link_up(phy_link_up),
    .m2s_req_valid(m2s_req_valid), .m2s_req_ready(m2s_req_ready), .m2s_req_hdr(m2s_req_hdr),
    .m2s_rwd_valid(m2s_rwd_valid), .m2s_rwd_ready(m2s_rwd_ready), .m2s_rwd_hdr(m2s_rwd_hdr),
    .m2s_rwd_data(m2s_rwd_data),
    .s2m_ndr_valid(s2m_ndr_valid), .s2m_ndr_ready(s2m_ndr_ready), .s2m_ndr_hdr(s2m_ndr_hdr),
    .s2m_drs_valid(s2m_drs_valid), .s2m_drs_ready(s2m_drs_ready), .s2m_drs_hdr(s2m_drs_hdr),
    .s2m_drs_data(s2m_drs_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));

  // CLOCKS
  always #(LCLK_PS / 2.0) lclk = ~lclk;
  always #(PCLK_PS / 2.0) pclk = ~pclk;
  always #(CFGCLK_PS / 2.0) cfgclk = ~cfgclk;

  // RESETS
  // Each reset is held for exactly its minimum length, and all three end together.
  initial begin
    #(RELEASE_PS - CFGRST_CYCLES * CFGCLK_PS) cfgrst_n = 1'b0;
  end
  initial begin
    #(RELEASE_PS - PRST_CYCLES * PCLK_PS) prst_n = 1'b0;
  end
  initial begin
    #(RELEASE_PS - LRST_CYCLES * LCLK_PS) lrst_n = 1'b0;
  end

  // CONTROL OUTPUTS
  wire [24:0] controls = {phy_tx_valid, phy_reinit_req, phy_link_down_req, m2s_req_valid, m2s_rwd_valid,
                          s2m_ndr_ready, s2m_drs_ready, apb_pready, apb_pslverr, scan_out};
  integer errors = 0;
  reg [24:0] reported = 25'b0;

  task check(input [8*24-1:0] phase);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 25; bit_index = bit_index + 1) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1 && !reported[bit_index]) begin
          reported[bit_index] = 1'b1;
          errors = errors + 1;
          if (bit_index < 16)
            $display("reset_xcheck: scan_out[%0d] is %b %0s at %0.1f ns", bit_index, controls[bit_index],
                     phase, $realtime / 1000.0);
          else
            $display("reset_xcheck: %0s is %b %0s at %0.1f ns", output_name(bit_index), controls[bit_index],
                     phase, $realtime / 1000.0);
        end
      end
    end
  endtask

  function [8*20-1:0] output_name(input integer bit_index);
    begin
      case (bit_index)
        24: output_name = "phy_tx_valid";
        23: output_name = "phy_reinit_req";
        22: output_name = "phy_link_down_req";
        21: output_name = "m2s_req_valid";
        20: output_name = "m2s_rwd_valid";
        19: output_name = "s2m_ndr_ready";
        18: output_name = "s2m_drs_ready";
        17: output_name = "apb_pready";
        default: output_name = "apb_pslverr";
      endcase
    end
  endfunction

  // SEQUENCE
  // Every input but the clocks, the resets and the mode pins is X until the release. After it
  // the handshake inputs go idle and the data inputs stay X.
  integer cycle;
  initial begin
    #(RELEASE_PS - 1.0);
    check("in reset");
    #1.0;
    lrst_n = 1'b1;
    prst_n = 1'b1;
    cfgrst_n = 1'b1;
    phy_rx_valid = 1'b0;
    phy_tx_ready = 1'b0;
    phy_link_up = 1'b0;
    m2s_req_ready = 1'b0;
    m2s_rwd_ready = 1'b0;
    s2m_ndr_valid = 1'b0;
    s2m_drs_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
      @(negedge lclk);
      check("after the release");
    end
    if (errors == 0)
      $display("reset_xcheck: pass, every control output known in reset and for %0d lclk cycles after", WATCH_CYCLES);
    else
      $display("reset_xcheck: FAIL, %0d control outputs unknown", errors);
    $finish;
  end

endmodule
