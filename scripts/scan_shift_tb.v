`timescale 1ps/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer SCAN_CLK_PS = 5000;
  localparam integer OBSERVED_BITS = 64;  // compared past each chain's length
  localparam integer MAX_BITS = 8192;

  reg scan_clk = 1'b0;
  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

  // Only the clocks, resets and scan pins are driven. Every other input floats, so that
  // nothing but the chains can carry the pattern.
  turbanshell_ll dut (
    .lclk(1'b0), .lrst_n(1'b1), .pclk(1'b0), .prst_n(1'b1), .cfgclk(1'b0), .cfgrst_n(1'b1),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));

  always #(SCAN_CLK_PS / 2) scan_clk = ~scan_clk;

  // CHAIN TABLE
  // One word a chain: bit 24 set when scan_out carries the complement, length in bits 23:0.
  reg [31:0] table_words [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  integer longest;
  reg [8*512-1:0] table_file;
  integer chain;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift: FAIL, no +chains= table given");
      $finish;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = table_words[chain][23:0];
      invert[chain] = table_words[chain][24];
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // The bit driven before edge k is sampled at scan_out before edge k + length.
  reg sent [0:CHAINS*MAX_BITS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer cycle;
  integer errors [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer failed;
  reg expected;

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      errors[chain] = 0;
      compared[chain] = 0;
    end
    if (longest + OBSERVED_BITS > MAX_BITS) begin
      $display("scan_shift: FAIL, a chain of %0d flops is beyond the testbench's %0d bits", longest, MAX_BITS);
      $finish;
    end
    for (cycle = 0; cycle < longest + OBSERVED_BITS; cycle = cycle + 1) begin
      @(negedge scan_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < length[chain] + OBSERVED_BITS) begin
          expected = sent[chain * MAX_BITS + cycle - length[chain]] ^ invert[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("scan_shift: chain %0d bit %0d came out %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain * MAX_BITS + cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] != 0) failed = failed + 1;
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong%0s", chain, length[chain],
               compared[chain], errors[chain], errors[chain] ? " FAIL" : "");
    end
    if (failed == 0)
      $display("scan_shift: pass, %0d chains flushed", CHAINS);
    else
      $display("scan_shift: FAIL, %0d of %0d chains broken", failed, CHAINS);
    $finish;
  end

endmodule
