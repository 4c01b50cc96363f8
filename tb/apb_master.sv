`timescale 1ns/1ps

module apb_master (
  input  logic        cfgclk,
  input  logic        cfgrst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import bench_report_pkg::*;

  localparam realtime SAMPLE_DELAY = 0.02;
  localparam int WAIT_LIMIT = 400;              // cfgclk cycles

  bit start_at_release = 1'b0;                  // begin the next access in the first cycle after cfgrst_n rises
  bit check_timing = 1'b0;                      // lclk runs and is out of reset, so crossings have a bound

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  // Returns 0 when cfgrst_n cut the access short.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                        output bit completed);
    int waited;
    bit after_release;
    after_release = start_at_release;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (start_at_release) begin
      start_at_release = 1'b0;
      wait (cfgrst_n === 1'b0);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      pstrb = write ? strobe : 4'h0;
      pprot = 3'($urandom_range(7));
      wait (cfgrst_n === 1'b1);
    end else begin
      @(negedge cfgclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      pstrb = write ? strobe : 4'h0;
      pprot = 3'($urandom_range(7));
    end
    @(negedge cfgclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      #(SAMPLE_DELAY);
      if (!cfgrst_n) begin
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        bench_fail($sformatf("APB %s of 0x%03h: no pready in %0d cycles", pick(write, "write", "read"), address, WAIT_LIMIT));
        break;
      end
      @(negedge cfgclk);
    end
    if ((write || error) && read_data !== 32'h0)
      bench_fail($sformatf("apb_prdata 0x%08h on a %s of 0x%03h with pslverr %0d, expected 0", read_data,
                           pick(write, "write", "read"), address, error));
    // ID, unmapped addresses and configuration reads are answered in cfgclk. Writes and the other reads cross.
    if (check_timing && !after_release) begin
      if (!write && (address[11:6] != 0 || address[5:2] == 4'hF || address[5:2] == 4'h0 ||
                     (address[5:2] >= 4'h3 && address[5:2] <= 4'h7))) begin
        if (waited > 4)
          bench_fail($sformatf("read of 0x%03h took %0d wait cycles, at most 4 for a register held in cfgclk", address, waited));
      end else if (waited > 16) begin
        bench_fail($sformatf("%s of 0x%03h took %0d wait cycles, at most 16 for a crossing to lclk",
                             pick(write, "write", "read"), address, waited));
      end
    end
    @(posedge cfgclk);
    completed = 1'b1;
    #(SAMPLE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    access(1'b0, address, '0, 4'h0, data, error, completed);
    if (!completed)
      bench_fail($sformatf("APB read of 0x%03h cut short by cfgrst_n", address));
    else if (error)
      bench_fail($sformatf("APB read of 0x%03h answered with pslverr", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    bit completed;
    logic [31:0] unused;
    access(1'b1, address, data, 4'hF, unused, error, completed);
    if (!completed)
      bench_fail($sformatf("APB write of 0x%03h cut short by cfgrst_n", address));
    else if (error)
      bench_fail($sformatf("APB write of 0x%03h answered with pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      bench_fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h (mask 0x%08h)", what, data, address,
                           expected, mask));
  endtask

endmodule
