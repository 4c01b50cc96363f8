// Sixteen chains of two scan flops on one clock mux. Chain 5 is broken: its second flop's SI is tied low.
module turbanshell_ll (
  input lclk, input lrst_n, input pclk, input prst_n, input cfgclk, input cfgrst_n,
  input scan_clk, input scan_en, input scan_mode, input [15:0] scan_in, output [15:0] scan_out);

  wire clock, scan_mode_n, tie_low;
  wire [15:0] first_qn;
  INVx1_ASAP7_75t_L u_mode_inv (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_L u_clock_mux (.A1(scan_clk), .A2(scan_mode), .B1(lclk), .B2(scan_mode_n), .Y(clock));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));

  genvar chain;
  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : chains
      SDFHx1_ASAP7_75t_L u_first (.CLK(clock), .D(tie_low), .SE(scan_en), .SI(scan_in[chain]), .QN(first_qn[chain]));
      SDFHx1_ASAP7_75t_L u_second (.CLK(clock), .D(tie_low), .SE(scan_en),
                                    .SI(chain == 5 ? tie_low : first_qn[chain]), .QN(scan_out[chain]));
    end
  endgenerate
endmodule
