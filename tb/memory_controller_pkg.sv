`timescale 1ns/1ps

package memory_controller_pkg;

  import flit_pkg::*;
  import bench_report_pkg::*;
  import scoreboard_pkg::*;

  // East neighbour: takes M2S messages and offers S2M messages with valid/ready.
  class MemoryController;
    Scoreboard scoreboard;

    // SETTINGS
    int ndr_rate;                               // per mille of idle cycles that start an NDR
    int drs_rate;
    int req_ready_rate;                         // per mille of cycles with ready high
    int rwd_ready_rate;

    // S2M OFFERS
    bit ndr_valid;
    logic [28:0] ndr_hdr;
    bit drs_valid;
    logic [29:0] drs_hdr;
    data_t drs_data;
    bit req_ready;
    bit rwd_ready;
    int next_tag;

    // M2S CHECKS
    bit req_waiting;
    logic [78:0] req_held;
    bit rwd_waiting;
    logic [591:0] rwd_held;

    int ndr_accepted;
    int drs_accepted;
    int req_delivered;
    int rwd_delivered;

    function new(Scoreboard scoreboard);
      this.scoreboard = scoreboard;
      ndr_rate = 0;
      drs_rate = 0;
      req_ready_rate = 1000;
      rwd_ready_rate = 1000;
      ndr_valid = 1'b0;
      drs_valid = 1'b0;
      ndr_hdr = '0;
      drs_hdr = '0;
      drs_data = '0;
      req_ready = 1'b0;
      rwd_ready = 1'b0;
      next_tag = 32768;
      req_waiting = 1'b0;
      rwd_waiting = 1'b0;
      ndr_accepted = 0;
      drs_accepted = 0;
      req_delivered = 0;
      rwd_delivered = 0;
    endfunction

    function bit chance(int rate);
      return rate >= 1000 || (rate > 0 && $urandom_range(999) < rate);
    endfunction

    // A source keeps valid and its message until the transfer, so only idle channels start a message.
    function void drive();
      if (!ndr_valid && chance(ndr_rate)) begin
        ndr_valid = 1'b1;
        ndr_hdr = s2m_ndr_message($urandom_range(7), $urandom_range(3), $urandom_range(3), next_tag,
                                  $urandom_range(15), $urandom_range(3));
        next_tag = (next_tag + 1) & 65535;
      end
      if (!drs_valid && chance(drs_rate)) begin
        drs_valid = 1'b1;
        drs_hdr = s2m_drs_message($urandom_range(7), $urandom_range(3), $urandom_range(3), next_tag,
                                  1'($urandom_range(1)), $urandom_range(15), $urandom_range(3));
        drs_data = random_data();
        next_tag = (next_tag + 1) & 65535;
      end
      req_ready = chance(req_ready_rate);
      rwd_ready = chance(rwd_ready_rate);
    endfunction

    // Called with the values that the next lclk edge will see. Transfers in the edge after a reset arrives
    // complete, but the reset then clears them, so they are taken as possibly lost.
    function void sample(bit ndr_ready, bit drs_ready, bit req_valid, logic [78:0] req_hdr, bit rwd_valid,
                         logic [79:0] rwd_hdr, data_t rwd_data, bit in_reset, realtime edge_at);
      if (ndr_valid && ndr_ready) begin
        scoreboard.expect_message(S2M_NDR, {563'h0, ndr_hdr}, in_reset, edge_at);
        ndr_valid = 1'b0;
        ndr_accepted++;
      end
      if (drs_valid && drs_ready) begin
        scoreboard.expect_message(S2M_DRS, {drs_data, 50'h0, drs_hdr}, in_reset, edge_at);
        drs_valid = 1'b0;
        drs_accepted++;
      end

      if (req_waiting && !in_reset && (!req_valid || req_hdr != req_held))
        bench_fail("m2s_req_valid or m2s_req_hdr changed before m2s_req_ready");
      if (rwd_waiting && !in_reset && (!rwd_valid || {rwd_data, rwd_hdr} != rwd_held))
        bench_fail("m2s_rwd_valid, m2s_rwd_hdr or m2s_rwd_data changed before m2s_rwd_ready");
      req_waiting = req_valid && !req_ready;
      req_held = req_hdr;
      rwd_waiting = rwd_valid && !rwd_ready;
      rwd_held = {rwd_data, rwd_hdr};

      if (req_valid && req_ready) begin
        scoreboard.observe(M2S_REQ, {513'h0, req_hdr}, edge_at);
        req_delivered++;
      end
      if (rwd_valid && rwd_ready) begin
        scoreboard.observe(M2S_RWD, {rwd_data, rwd_hdr}, edge_at);
        rwd_delivered++;
      end
    endfunction
  endclass

endpackage
