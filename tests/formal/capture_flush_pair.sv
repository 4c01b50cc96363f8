// RX capture and crossing FIFO as built, beside a copy whose capture valid has port_enable stuck at 1.
module capture_flush_pair (
  input  logic        lclk,
  input  logic        pclk,
  input  logic        lrst_n,
  input  logic        prst_n,
  input  logic        phy_rx_valid,
  input  logic        phy_rx_bit,
  input  logic        drops_clear_toggle,

  output logic        original_read_valid,
  output logic        original_read_data,
  output logic        original_flush_done,
  output logic        original_flush_remote,
  output logic [15:0] original_drops_gray,
  output logic        mutant_read_valid,
  output logic        mutant_read_data,
  output logic        mutant_flush_done,
  output logic        mutant_flush_remote,
  output logic [15:0] mutant_drops_gray,
  output logic        original_released_frozen,
  output logic        mutant_frozen_write
);

  // DOMAIN RESETS
  // Shared by both copies, in functional mode with the clock muxes passing lclk and pclk.
  logic link_reset_n;
  logic phy_port_enable;
  logic phy_reset_n;

  domain_reset u_link_reset (
    .clk           (lclk),
    .rst_in_n      (lrst_n),
    .scan_mode     (1'b0),
    .rst_sync_n    (),
    .port_enable   (),
    .logic_reset_n (link_reset_n)
  );

  domain_reset u_phy_reset (
    .clk           (pclk),
    .rst_in_n      (prst_n),
    .scan_mode     (1'b0),
    .rst_sync_n    (),
    .port_enable   (phy_port_enable),
    .logic_reset_n (phy_reset_n)
  );

  // AS BUILT
  // One flit bit is enough, because the data only rides along with the pointers.
  logic         original_write_ready;
  logic         original_write_enable;
  logic [527:0] original_write_data;

  rx_phy_capture u_original_capture (
    .clk                (pclk),
    .logic_reset_n      (phy_reset_n),
    .port_enable        (phy_port_enable),
    .phy_rx_flit        ({527'd0, phy_rx_bit}),
    .phy_rx_valid       (phy_rx_valid),
    .fifo_write_ready   (original_write_ready),
    .fifo_write_enable  (original_write_enable),
    .fifo_write_data    (original_write_data),
    .drops_clear_toggle (drops_clear_toggle),
    .drops_gray         (original_drops_gray)
  );

  flit_cdc_fifo #(
    .DATA_WIDTH (1)
  ) u_original_fifo (
    .write_clk           (pclk),
    .write_logic_reset_n (phy_reset_n),
    .write_enable        (original_write_enable),
    .write_data          (original_write_data[0:0]),
    .write_ready         (original_write_ready),
    .write_count         (),
    .write_flushing      (),
    .write_flush_done    (),
    .write_flush_remote  (),
    .read_clk            (lclk),
    .read_logic_reset_n  (link_reset_n),
    .read_enable         (1'b1),
    .read_available      (),
    .read_valid          (original_read_valid),
    .read_data           (original_read_data),
    .read_flushing       (),
    .read_flush_done     (original_flush_done),
    .read_flush_remote   (original_flush_remote)
  );

  // The mutant's extra entry is written on the edge where the write side freezes, so only a read side in
  // RELEASED that sees FROZEN can read it.
  assign original_released_frozen = u_original_fifo.read_phase == 2'b10 && u_original_fifo.write_phase_at_read == 2'b01;

  // WITH THE MUTANT
  logic         mutant_write_ready;
  logic         mutant_write_enable;
  logic [527:0] mutant_write_data;

  rx_phy_capture_mutant u_mutant_capture (
    .clk                (pclk),
    .logic_reset_n      (phy_reset_n),
    .port_enable        (phy_port_enable),
    .phy_rx_flit        ({527'd0, phy_rx_bit}),
    .phy_rx_valid       (phy_rx_valid),
    .fifo_write_ready   (mutant_write_ready),
    .fifo_write_enable  (mutant_write_enable),
    .fifo_write_data    (mutant_write_data),
    .drops_clear_toggle (drops_clear_toggle),
    .drops_gray         (mutant_drops_gray)
  );

  assign mutant_frozen_write = mutant_write_enable & ~phy_reset_n;

  flit_cdc_fifo #(
    .DATA_WIDTH (1)
  ) u_mutant_fifo (
    .write_clk           (pclk),
    .write_logic_reset_n (phy_reset_n),
    .write_enable        (mutant_write_enable),
    .write_data          (mutant_write_data[0:0]),
    .write_ready         (mutant_write_ready),
    .write_count         (),
    .write_flushing      (),
    .write_flush_done    (),
    .write_flush_remote  (),
    .read_clk            (lclk),
    .read_logic_reset_n  (link_reset_n),
    .read_enable         (1'b1),
    .read_available      (),
    .read_valid          (mutant_read_valid),
    .read_data           (mutant_read_data),
    .read_flushing       (),
    .read_flush_done     (mutant_flush_done),
    .read_flush_remote   (mutant_flush_remote)
  );

endmodule
