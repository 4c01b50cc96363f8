// Sweep of reset timings over the capture pair at fixed clock periods, counting output differences.
`timescale 1ps/1ps
module capture_flush_sweep_tb;

  // CLOCKS
  logic lclk = 1'b0;
  logic pclk = 1'b0;
  int   lclk_half;
  int   pclk_half;
  int   lclk_phase;

  initial begin
    if (!$value$plusargs("lclk_half=%d", lclk_half)) lclk_half = 470;
    if (!$value$plusargs("pclk_half=%d", pclk_half)) pclk_half = 500;
    if (!$value$plusargs("lclk_phase=%d", lclk_phase)) lclk_phase = 0;
  end

  initial begin
    #(lclk_phase);
    forever #(lclk_half) lclk = ~lclk;
  end

  initial begin
    forever #(pclk_half) pclk = ~pclk;
  end

  // PAIR
  logic        lrst_n = 1'b0;
  logic        prst_n = 1'b0;
  logic        phy_rx_valid = 1'b0;
  logic        phy_rx_bit = 1'b0;
  logic        original_read_valid;
  logic        original_read_data;
  logic        original_flush_done;
  logic        original_flush_remote;
  logic [15:0] original_drops_gray;
  logic        mutant_read_valid;
  logic        mutant_read_data;
  logic        mutant_flush_done;
  logic        mutant_flush_remote;
  logic [15:0] mutant_drops_gray;

  capture_flush_pair u_pair (
    .lclk                  (lclk),
    .pclk                  (pclk),
    .lrst_n                (lrst_n),
    .prst_n                (prst_n),
    .phy_rx_valid          (phy_rx_valid),
    .phy_rx_bit            (phy_rx_bit),
    .drops_clear_toggle    (1'b0),
    .original_read_valid   (original_read_valid),
    .original_read_data    (original_read_data),
    .original_flush_done   (original_flush_done),
    .original_flush_remote (original_flush_remote),
    .original_drops_gray   (original_drops_gray),
    .mutant_read_valid     (mutant_read_valid),
    .mutant_read_data      (mutant_read_data),
    .mutant_flush_done     (mutant_flush_done),
    .mutant_flush_remote   (mutant_flush_remote),
    .mutant_drops_gray     (mutant_drops_gray)
  );

  // DIFFERENCES
  // A read side in RELEASED that sees the write side FROZEN is the only state in which the mutant's flit can be
  // read, so it is counted too.
  int differences = 0;
  int released_frozen = 0;

  always @(posedge lclk) begin
    if ({original_read_valid, original_read_data, original_flush_done, original_flush_remote} !=
        {mutant_read_valid, mutant_read_data, mutant_flush_done, mutant_flush_remote}) begin
      differences++;
    end
    if (u_pair.u_original_fifo.read_phase == 2'b10 && u_pair.u_original_fifo.write_phase_at_read == 2'b01) begin
      released_frozen++;
    end
  end

  always @(posedge pclk) begin
    if (original_drops_gray != mutant_drops_gray) begin
      differences++;
    end
  end

  // SWEEP
  // Both resets for 80 pclk cycles, released in either order up to 6 ns apart, then prst_n again 0.25 to 16 ns
  // after the later release. The PHY offers one flit, on the second pclk edge after prst_n, which only the mutant
  // takes.
  initial begin
    int timings = 0;
    int hits = 0;
    int differences_before;
    #1;
    for (int lead = -24; lead <= 24; lead++) begin
      for (int gap = 1; gap <= 64; gap++) begin
        for (int offset = 0; offset < 4; offset++) begin
          differences_before = differences;
          lrst_n = 1'b0;
          prst_n = 1'b0;
          repeat (80) @(posedge pclk);
          #(137 + offset * 250);
          if (lead >= 0) begin
            prst_n = 1'b1;
            #(lead * 250);
            lrst_n = 1'b1;
          end else begin
            lrst_n = 1'b1;
            #(-lead * 250);
            prst_n = 1'b1;
          end
          #(gap * 250);
          prst_n = 1'b0;
          @(posedge pclk);
          #100;
          phy_rx_valid = 1'b1;
          phy_rx_bit = 1'b1;
          @(posedge pclk);
          #100;
          phy_rx_valid = 1'b0;
          repeat (70) @(posedge pclk);
          prst_n = 1'b1;
          repeat (120) @(posedge pclk);
          timings++;
          if (differences != differences_before) begin
            hits++;
            if (hits <= 5) begin
              $display("DIFFERENCE lead %0d gap %0d offset %0d", lead, gap, offset);
            end
          end
        end
      end
    end
    $display("SWEEP lclk_half %0d pclk_half %0d lclk_phase %0d timings %0d differing %0d released_frozen %0d",
             lclk_half, pclk_half, lclk_phase, timings, hits, released_frozen);
    $finish;
  end

endmodule
