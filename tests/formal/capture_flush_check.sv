// Both copies of the RX capture and FIFO on lclk and pclk, with the reset lengths of the specification.
module capture_flush_check #(
  parameter CLOCKS = 0,
  parameter GOAL = 0
) (
  input lclk,
  input pclk,
  input lrst_n,
  input prst_n,
  input phy_rx_valid,
  input phy_rx_bit,
  input drops_clear_toggle
);

  // MODEL STEPS
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // CLOCKS
  // A clock is high for single steps in CLOCKS 0 and 1, so every step with it high is one rising edge.
  // CLOCKS 0: at most two rising edges of one clock come between two of the other, so the periods may
  //   wander anywhere within a ratio of two.
  // CLOCKS 1: equal periods of two steps at a fixed phase, as with pclk at the lclk period.
  // CLOCKS 2: as CLOCKS 0, and an lclk edge comes between every two pclk edges or together with one of them, so
  //   lclk runs from about as fast as pclk to twice as fast. The clocks of the specification meet it at any phase.
  reg       lclk_last = 1'b0;
  reg       pclk_last = 1'b0;
  reg [1:0] lclk_alone = 2'd0;              // lclk edges since the last pclk edge
  reg [1:0] pclk_alone = 2'd0;              // pclk edges since the last lclk edge
  reg [4:0] lclk_steps = 5'd0;              // steps since lclk last changed
  reg [4:0] pclk_steps = 5'd0;
  reg       lclk_running = 1'b0;              // first change seen
  reg       pclk_running = 1'b0;

  always @($global_clock) begin
    lclk_last <= lclk;
    pclk_last <= pclk;
    if (pclk) begin
      lclk_alone <= 2'd0;
    end else if (lclk) begin
      lclk_alone <= lclk_alone + 2'd1;
    end
    if (lclk) begin
      pclk_alone <= 2'd0;
    end else if (pclk) begin
      pclk_alone <= pclk_alone + 2'd1;
    end
    lclk_steps <= lclk != lclk_last ? 5'd1 : lclk_steps + 5'd1;
    pclk_steps <= pclk != pclk_last ? 5'd1 : pclk_steps + 5'd1;
    if (lclk != lclk_last) begin
      lclk_running <= 1'b1;
    end
    if (pclk != pclk_last) begin
      pclk_running <= 1'b1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!lclk && !pclk);
    end
    if (CLOCKS == 0 || CLOCKS == 2) begin
      if (lclk_last) begin
        assume (!lclk);
      end
      if (pclk_last) begin
        assume (!pclk);
      end
      if (lclk && !pclk) begin
        assume (lclk_alone < 2'd2);
      end
      if (pclk && !lclk) begin
        assume (pclk_alone < (CLOCKS == 2 ? 2'd1 : 2'd2));
      end
    end
    if (CLOCKS == 1 && started) begin
      assume (lclk != lclk_last || (!lclk_running && lclk_steps < 5'd2));
      assume (pclk != pclk_last || (!pclk_running && pclk_steps < 5'd2));
    end
  end

  // RESET LENGTHS
  // Both resets are low from the start, and each stays low for at least 64 rising edges of its
  // own clock, the minimum lengths of the specification.
  reg [6:0] lrst_edges = 7'd0;
  reg [6:0] prst_edges = 7'd0;
  reg       lrst_last = 1'b0;
  reg       prst_last = 1'b0;

  always @($global_clock) begin
    lrst_last <= lrst_n;
    prst_last <= prst_n;
    if (lrst_n) begin
      lrst_edges <= 7'd0;
    end else if (lclk && !lclk_last && lrst_edges != 7'd64) begin
      lrst_edges <= lrst_edges + 7'd1;
    end
    if (prst_n) begin
      prst_edges <= 7'd0;
    end else if (pclk && !pclk_last && prst_edges != 7'd64) begin
      prst_edges <= prst_edges + 7'd1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!lrst_n && !prst_n);
    end
    if (lrst_n && !lrst_last) begin
      assume (lrst_edges == 7'd64);
    end
    if (prst_n && !prst_last) begin
      assume (prst_edges == 7'd64);
    end
  end

  // BOTH COPIES
  wire        original_read_valid;
  wire        original_read_data;
  wire        original_flush_done;
  wire        original_flush_remote;
  wire [15:0] original_drops_gray;
  wire        mutant_read_valid;
  wire        mutant_read_data;
  wire        mutant_flush_done;
  wire        mutant_flush_remote;
  wire [15:0] mutant_drops_gray;
  wire        original_released_frozen;
  wire        mutant_frozen_write;

  capture_flush_pair u_pair (
    .lclk                  (lclk),
    .pclk                  (pclk),
    .lrst_n                (lrst_n),
    .prst_n                (prst_n),
    .phy_rx_valid          (phy_rx_valid),
    .phy_rx_bit            (phy_rx_bit),
    .drops_clear_toggle    (drops_clear_toggle),
    .original_read_valid   (original_read_valid),
    .original_read_data    (original_read_data),
    .original_flush_done   (original_flush_done),
    .original_flush_remote (original_flush_remote),
    .original_drops_gray   (original_drops_gray),
    .mutant_read_valid     (mutant_read_valid),
    .mutant_read_data      (mutant_read_data),
    .mutant_flush_done     (mutant_flush_done),
    .mutant_flush_remote   (mutant_flush_remote),
    .mutant_drops_gray     (mutant_drops_gray),
    .original_released_frozen (original_released_frozen),
    .mutant_frozen_write   (mutant_frozen_write)
  );

  // SAME OUTPUTS
  // These are the nets that leave the capture and the RX FIFO in the block.
  // They are asserted as one property, so that the solver works on a single goal.
  wire same_outputs;

  assign same_outputs = original_read_valid == mutant_read_valid && original_read_data == mutant_read_data &&
                        original_flush_done == mutant_flush_done && original_flush_remote == mutant_flush_remote &&
                        original_drops_gray == mutant_drops_gray;

  // GOAL 0 compares the copies. GOAL 1 asks only that the unchanged copy never has a read side in RELEASED that
  // sees FROZEN, which leaves the mutant and the storage out of the cone of the property. GOAL 2 compares the
  // copies with the GOAL 1 property assumed, which is sound only where GOAL 1 is proved under the same clocks, and
  // GOAL 3 does the same without the read data, so that the storage drops out of the cone. GOAL 4 must fail, and
  // its trace shows that the clock band still lets the mutant write its extra entry.
  wire same_control;

  assign same_control = original_read_valid == mutant_read_valid && original_flush_done == mutant_flush_done &&
                        original_flush_remote == mutant_flush_remote && original_drops_gray == mutant_drops_gray;

  always @* begin
    if (GOAL == 1) begin
      assert (!original_released_frozen);
    end else if (GOAL == 2) begin
      assume (!original_released_frozen);
      assert (same_outputs);
    end else if (GOAL == 3) begin
      assume (!original_released_frozen);
      assert (same_control);
    end else if (GOAL == 4) begin
      assert (!mutant_frozen_write);
    end else begin
      assert (same_outputs);
    end
  end

endmodule
