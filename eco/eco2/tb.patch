diff -ruN a/tb/apb_master.sv b/tb/apb_master.sv
--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -22,6 +22,7 @@
 
   bit start_at_release = 1'b0;                  // begin the next access in the first cycle after cfgrst_n rises
   bit check_timing = 1'b0;                      // lclk runs and is out of reset, so crossings have a bound
+  bit busy = 1'b0;                              // an access is on the bus, and a second caller waits for it
 
   initial begin
     psel = 1'b0;
@@ -39,6 +40,10 @@
                         output bit completed);
     int waited;
     bit after_release;
+    bit timed;                                  // lclk ran out of reset from the start of the access
+    while (busy)
+      @(negedge cfgclk);
+    busy = 1'b1;
     after_release = start_at_release;
     read_data = '0;
     error = 1'b0;
@@ -66,12 +71,14 @@
     end
     @(negedge cfgclk);
     penable = 1'b1;
+    timed = check_timing;
     waited = 0;
     forever begin
       #(SAMPLE_DELAY);
       if (!cfgrst_n) begin
         psel = 1'b0;
         penable = 1'b0;
+        busy = 1'b0;
         return;
       end
       if (pready) begin
@@ -89,22 +96,23 @@
     if ((write || error) && read_data !== 32'h0)
       bench_fail($sformatf("apb_prdata 0x%08h on a %s of 0x%03h with pslverr %0d, expected 0", read_data,
                            pick(write, "write", "read"), address, error));
-    // ID, unmapped addresses and configuration reads are answered in cfgclk. Writes and the other reads cross.
-    if (check_timing && !after_release) begin
-      if (!write && (address[11:6] != 0 || address[5:2] == 4'hF || address[5:2] == 4'h0 ||
-                     (address[5:2] >= 4'h3 && address[5:2] <= 4'h7))) begin
-        if (waited > 4)
-          bench_fail($sformatf("read of 0x%03h took %0d wait cycles, at most 4 for a register held in cfgclk", address, waited));
-      end else if (waited > 16) begin
-        bench_fail($sformatf("%s of 0x%03h took %0d wait cycles, at most 16 for a crossing to lclk",
-                             pick(write, "write", "read"), address, waited));
-      end
+    // ID, unmapped addresses and configuration reads are answered in cfgclk, so their bound holds while lclk is
+    // in reset or stopped too. Writes and the other reads cross, and have a bound only when lclk has run out of
+    // reset through the whole access.
+    if (!write && (address[11:6] != 0 || address[5:2] == 4'hF || address[5:2] == 4'h0 ||
+                   (address[5:2] >= 4'h3 && address[5:2] <= 4'h7))) begin
+      if (!after_release && waited > 4)
+        bench_fail($sformatf("read of 0x%03h took %0d wait cycles, at most 4 for a register held in cfgclk", address, waited));
+    end else if (timed && check_timing && !after_release && waited > 16) begin
+      bench_fail($sformatf("%s of 0x%03h took %0d wait cycles, at most 16 for a crossing to lclk",
+                           pick(write, "write", "read"), address, waited));
     end
     @(posedge cfgclk);
     completed = 1'b1;
     #(SAMPLE_DELAY);
     psel = 1'b0;
     penable = 1'b0;
+    busy = 1'b0;
   endtask
 
   task automatic read(input logic [11:0] address, output logic [31:0] data);
diff -ruN a/tb/turbanshell_ll_tb.sv b/tb/turbanshell_ll_tb.sv
--- a/tb/turbanshell_ll_tb.sv
+++ b/tb/turbanshell_ll_tb.sv
@@ -34,6 +34,8 @@
   realtime pclk_rise = 0.0;
   realtime cfgclk_rise = 0.0;
   bit clocks_on = 1'b0;
+  bit lclk_stopped = 1'b0;                      // holds lclk low from its next falling edge
+  realtime lrst_fell_at = 0.0;
 
   // DUT PORTS
 
@@ -153,6 +155,8 @@
     wait (clocks_on);
     #(0.1);
     forever begin
+      if (lclk_stopped)
+        wait (!lclk_stopped);
       high = $floor(lclk_period * 500.0) / 1000.0;
       lclk = 1'b1;
       lclk_rise = $realtime;
@@ -219,6 +223,9 @@
   always @(posedge cfgclk)
     cfgclk_edges_in_reset <= cfgrst_n ? 0 : cfgclk_edges_in_reset + 1;
 
+  always @(negedge lrst_n)
+    lrst_fell_at = $realtime;
+
   // RUN STATE
 
   bit expect_link_down = 1'b1;
@@ -235,6 +242,7 @@
   int rx_offered_in_lclk_reset = 0;
   int rx_offered_after_flush = 0;
   int rx_drops_after_lclk_reset = 0;
+  int rx_drops_before = 0;                      // RX_DROPS as lrst_n asserts
   bit rx_hold = 1'b0;
   bit counting_drops = 1'b0;
   realtime ready_low_at[$];
@@ -245,6 +253,8 @@
   logic [527:0] tx_held;
   int rx_gap_rate = 0;
   int corrupted_seq = -1;
+  bit resend_watch = 1'b0;                      // count the RETRY.Frame and RETRY.Req flits that leave
+  int resend_flits = 0;
 
   // LINK RULE CHECKS
   bit check_new_epoch = 1'b0;                   // after a link rise, only INIT.Param until the peer sends its own
@@ -359,19 +369,25 @@
         rx_window_flits++;
     end
     // A reset that meets an edge too closely is seen one edge later, and from a random start it is seen at the
-    // first edge. port_enable then falls by the second edge and the logic reset acts by the third. A reinit
-    // toggle already in the synchronizer when lrst_n falls can still give its pulse within three more edges.
+    // first edge. port_enable then falls by the second edge and the logic reset acts by the third.
     if (!prst_n && pclk_edges_in_reset >= 2 && phy_tx_valid === 1'b1)
       bench_fail("phy_tx_valid is high while prst_n is low");
     if (!prst_n && pclk_edges_in_reset >= 3 && (phy_link_down_req === 1'b1 || phy_reinit_req === 1'b1))
       bench_fail("a PHY request is high while prst_n is low");
-    if (!lrst_n && pclk_edges_in_lclk_reset >= 6 && phy_reinit_req === 1'b1)
-      bench_fail("phy_reinit_req pulses while lrst_n is low");
+
+    // During lrst_n only the pulse of a request made before the reset may leave, within 2 lclk plus 3 pclk cycles
+    // of the assertion. Whether such a request was made is judged by the count of pulses that the test allows.
+    if (!lrst_n && phy_reinit_req === 1'b1 && pclk_rise - lrst_fell_at > 2.0 * lclk_period + 3.0 * pclk_period + 0.001)
+      bench_fail($sformatf("phy_reinit_req pulses %0.3f ns into lrst_n, later than 2 lclk plus 3 pclk cycles",
+                           pclk_rise - lrst_fell_at));
 
     if (phy_reinit_req === 1'b1 && prst_n) begin
       if (reinit_previous)
         bench_fail("phy_reinit_req is longer than one pclk cycle");
       else begin
+        if (reinit_times.size() > 0 && pclk_next_edge - reinit_times[$] < 8.0 * lclk_period - pclk_period - 0.05)
+          bench_fail($sformatf("phy_reinit_req pulses %0.3f ns apart, less than 8 lclk cycles less one pclk cycle",
+                               pclk_next_edge - reinit_times[$]));
         reinit_pulses++;
         reinit_times.push_back(pclk_next_edge);
         if (reinit_pulses > reinit_allowed)
@@ -432,6 +448,9 @@
         flits_while_quiet++;
       if (frame_watch)
         watch_frames(flit);
+      if (resend_watch && crc_good(flit) && is_control(flit) &&
+          (ctl_of(flit) == CTL_RETRY_FRAME || ctl_of(flit) == CTL_RETRY_REQ))
+        resend_flits++;
       if (!lrst_n && pclk_edges_in_lclk_reset >= 6) begin
         flits_in_lclk_reset++;
         if (flits_in_lclk_reset > 2)
@@ -599,7 +618,7 @@
   // Resets are asserted at least 5 ps away from every rising edge, so that the first edge after them is
   // certain to see them in a zero-delay simulation.
   function automatic bit near_rise(realtime now);
-    return now - lclk_rise < 0.005 || lclk_rise + lclk_period - now < 0.005 ||
+    return (!lclk_stopped && (now - lclk_rise < 0.005 || lclk_rise + lclk_period - now < 0.005)) ||
            now - pclk_rise < 0.005 || pclk_rise + pclk_period - now < 0.005 ||
            now - cfgclk_rise < 0.005 || cfgclk_rise + cfgclk_period - now < 0.005;
   endfunction
@@ -1473,6 +1492,123 @@
     apb.read(REG_STATUS, status);
     if (status[2])
       bench_fail($sformatf("STATUS 0x%08h still shows discard after the replay", status));
+    lowered_timeout_case();
+    timeout_reset_cases();
+    drain(3000.0);
+  endtask
+
+  // RETRY_TIMEOUT lowered from 65535 to 100 about 3,000 lclk cycles after a RETRY.Req that the peer ignores. The
+  // timer is past the new value, and a write takes effect in lclk before apb_pready rises, so the resend is due
+  // at once. The bound covers the timer compare, the five frames ahead of the RETRY.Req and the TX crossing, and
+  // the wait ends there instead of running on to a wrap of the count.
+  localparam int RESEND_BOUND = 40;             // lclk cycles from the write's completion to the resent RETRY.Req
+
+  task automatic lowered_timeout_case();
+    int first;
+    int replays;
+    realtime issued;
+    realtime written;
+    realtime resent;
+    stop_traffic();
+    peer.fill_idle = 1'b1;
+    apb.write(REG_RETRY_TIMEOUT, 65535);
+    wait_ns(100.0);
+    peer.ignore_retry_req = 1'b1;
+    peer.log_enable = 1'b1;
+    peer.rx_log.delete();
+    first = peer.retry_req_seen;
+    phy.to_block.request(KIND_PROTOCOL, 0, 1);
+    `WAIT_FOR(peer.retry_req_seen > first, 2000.0, "the RETRY.Req before RETRY_TIMEOUT is lowered")
+    wait_ns(3000.0 * lclk_period);
+    if (peer.retry_req_seen != first + 1)
+      bench_fail($sformatf("%0d RETRY.Req resent within 3000 lclk cycles with RETRY_TIMEOUT 65535",
+                           peer.retry_req_seen - first - 1));
+
+    issued = $realtime;
+    apb.write(REG_RETRY_TIMEOUT, 100);
+    written = $realtime;
+    `WAIT_FOR(peer.retry_req_seen > first + 1, RESEND_BOUND * lclk_period + 10.0,
+              "the RETRY.Req resent once RETRY_TIMEOUT is lowered to 100")
+    resent = 0.0;
+    foreach (peer.rx_log[k])
+      if (peer.rx_log[k].good && is_control(peer.rx_log[k].flit) && ctl_of(peer.rx_log[k].flit) == CTL_RETRY_REQ)
+        resent = peer.rx_log[k].at;
+    if (peer.retry_req_seen > first + 1 && resent - written > RESEND_BOUND * lclk_period)
+      bench_fail($sformatf("RETRY.Req resent %0.3f ns after the write of RETRY_TIMEOUT 100 completed, bound %0.3f ns",
+                           resent - written, RESEND_BOUND * lclk_period));
+    else if (peer.retry_req_seen > first + 1)
+      bench_note($sformatf("RETRY.Req resent %0.3f ns after the write of RETRY_TIMEOUT 100 began, %0.3f ns after it ended",
+                           resent - issued, resent - written));
+    replays = peer.replays_started;
+    peer.ignore_retry_req = 1'b0;
+    peer.log_enable = 1'b0;
+    `WAIT_FOR(peer.replays_started > replays && peer.idle() && peer.remote_state == REMOTE_IDLE, 3000.0,
+              "the replay once the peer answers the RETRY.Req")
+    apb.write(REG_RETRY_TIMEOUT, 256);
+  endtask
+
+  // LOWERED TIMEOUT AHEAD OF LRST_N
+  // The write of a lowered timeout again, with lrst_n asserted lead ns after its access edge. A RETRY.Frame or
+  // RETRY.Req that leaves before the release shows that lclk applied the write, so lclk took it before its reset,
+  // and the access must then complete while lrst_n is still low. The leads step by about half an lclk period
+  // through the first cfgclk cycle of the access, where lclk can take the write and enter its reset before cfgclk
+  // has seen the answer.
+  localparam realtime TIMEOUT_RESET_LEAD_FIRST = 3.0;
+  localparam realtime TIMEOUT_RESET_LEAD_STEP = 0.5;
+  localparam int TIMEOUT_RESET_LEADS = 13;
+  localparam realtime TIMEOUT_RESET_CYCLES = 200;  // lclk cycles of lrst_n, above the 16 cfgclk cycles of a crossing
+
+  task automatic timeout_reset_case(realtime lead);
+    int first;
+    int resent;
+    bit in_reset;
+    string what;
+    what = $sformatf("RETRY_TIMEOUT lowered %0.1f ns ahead of lrst_n", lead);
+    stop_traffic();
+    peer.fill_idle = 1'b1;
+    apb.write(REG_RETRY_TIMEOUT, 65535);
+    read_counter(REG_RX_DROPS, rx_drops_before);
+    peer.ignore_retry_req = 1'b1;
+    first = peer.retry_req_seen;
+    phy.to_block.request(KIND_PROTOCOL, 0, 1);
+    `WAIT_FOR(peer.retry_req_seen > first, 2000.0, {what, ": the RETRY.Req before the write"})
+    wait_ns(150.0 * lclk_period);
+
+    resend_flits = 0;
+    resend_watch = 1'b1;
+    fork
+      begin
+        apb.write(REG_RETRY_TIMEOUT, 50);
+        in_reset = lrst_n === 1'b0;
+      end
+      begin
+        @(posedge apb_penable);
+        @(posedge cfgclk);
+        #(lead);
+        lclk_reset(0, what, TIMEOUT_RESET_CYCLES);
+      end
+      begin
+        wait (lrst_n === 1'b0);
+        wait (lrst_n === 1'b1);
+        resend_watch = 1'b0;
+        resent = resend_flits;
+      end
+    join
+    rx_drops_before = 0;
+    peer.ignore_retry_req = 1'b0;
+
+    if (resent > 0 && !in_reset)
+      bench_fail($sformatf("%s: %0d RETRY.Frame or RETRY.Req flits left before the release, so lclk had taken the write, which completed only after lrst_n rose",
+                           what, resent));
+    else
+      bench_note($sformatf("%s: %0d RETRY.Frame or RETRY.Req flits before the release, write completed %s lrst_n", what,
+                           resent, pick(in_reset, "during", "after")));
+  endtask
+
+  task automatic timeout_reset_cases();
+    for (int k = 0; k < TIMEOUT_RESET_LEADS; k++)
+      timeout_reset_case(TIMEOUT_RESET_LEAD_FIRST + k * TIMEOUT_RESET_LEAD_STEP);
+    apb.write(REG_RETRY_TIMEOUT, 256);
   endtask
 
   // PARITY ERROR ON REPLAY
@@ -1623,6 +1759,8 @@
   // RESETS OF ONE DOMAIN
 
   localparam int PHASES = 4;
+  // ns from the access edge of an RX_DROPS read to lrst_n, by phase (phase 1 has a write in flight instead)
+  localparam realtime READ_LEADS[PHASES] = '{11.0, 0.0, 10.0, 0.5};
 
   task automatic cfg_reset_alone(int phase);
     logic [31:0] data;
@@ -1702,8 +1840,9 @@
   endtask
 
   // The lclk reset starts a link-down: phy_link_down_req rises within 16 pclk cycles, the PHY takes the link
-  // down and up, and INIT runs again. Counters other than RX_DROPS clear.
-  task automatic lclk_reset(int phase, string what);
+  // down and up, and INIT runs again. Counters other than RX_DROPS clear, and RX_DROPS counts on from
+  // rx_drops_before.
+  task automatic lclk_reset(int phase, string what, realtime cycles = LRST_MIN);
     int link_downs;
     int downs;
     realtime asserted;
@@ -1719,7 +1858,7 @@
     lrst_n = 1'b0;
     asserted = $realtime;
     scoreboard.mark_optional(0, CHANNELS - 1);
-    #(LRST_MIN * lclk_period);
+    #(cycles * lclk_period);
     @(posedge pclk);
     #(phase * pclk_period / PHASES + 0.013);
     lrst_n = 1'b1;
@@ -1741,12 +1880,12 @@
     expect_link_down = 1'b0;
     apb.check_timing = 1'b1;
     read_counter(REG_RX_DROPS, drops);
-    if (drops > rx_offered_in_lclk_reset)
-      bench_fail($sformatf("%s: RX_DROPS reads %0d, only %0d flits were offered during lrst_n", what, drops,
-                           rx_offered_in_lclk_reset));
-    if (drops < rx_offered_after_flush)
-      bench_fail($sformatf("%s: RX_DROPS reads %0d, %0d flits were offered during the flush", what, drops,
-                           rx_offered_after_flush));
+    if (drops > rx_drops_before + rx_offered_in_lclk_reset)
+      bench_fail($sformatf("%s: RX_DROPS reads %0d, %0d before lrst_n and only %0d flits were offered during it", what,
+                           drops, rx_drops_before, rx_offered_in_lclk_reset));
+    if (drops < rx_drops_before + rx_offered_after_flush)
+      bench_fail($sformatf("%s: RX_DROPS reads %0d, %0d before lrst_n and %0d flits were offered during the flush",
+                           what, drops, rx_drops_before, rx_offered_after_flush));
     rx_drops_after_lclk_reset = drops;
   endtask
 
@@ -1764,12 +1903,72 @@
     apb.expect_read(REG_RETRY_TIMEOUT, value, 32'hFFFF_FFFF, "RETRY_TIMEOUT written across lrst_n");
   endtask
 
+  // COUNTER READ ACROSS LRST_N
+  // A counter read crosses to lclk, and a crossing waits while lrst_n is low. A read that completes during
+  // lrst_n was therefore answered before the logic reset acted, by the third lclk edge of the reset, and its
+  // snapshot can hold no drop of a flit offered after that. The reset is placed lead ns after the access edge of
+  // the read, so that it lands around the answer. A zero-delay simulation cannot show a value sampled while it
+  // changes, so this bounds the value that the read returns, not the moment at which cfgclk samples it.
+  task automatic lclk_reset_with_read(int phase, realtime lead, string what);
+    logic [31:0] data;
+    int drops_at_reset;
+    int offered_by_answer;
+    int offered;
+    bit in_reset;
+    read_counter(REG_RX_DROPS, drops_at_reset);
+    rx_drops_before = drops_at_reset;
+    offered_by_answer = -1;
+    fork
+      begin
+        apb.read(REG_RX_DROPS, data);
+        in_reset = lrst_n === 1'b0;
+      end
+      begin
+        @(posedge apb_penable);
+        @(posedge cfgclk);
+        #(lead);
+        fork
+          begin
+            wait (lrst_n === 1'b0);
+            #(3.0 * lclk_period);
+            offered_by_answer = rx_offered_in_lclk_reset;
+          end
+        join_none
+        lclk_reset(phase, what);
+      end
+    join
+    rx_drops_before = 0;
+    offered = in_reset ? offered_by_answer : rx_offered_in_lclk_reset;
+    if (int'(data[15:0]) < drops_at_reset || int'(data[15:0]) > drops_at_reset + offered)
+      bench_fail($sformatf("%s: RX_DROPS read answered %s lrst_n returned %0d, %0d before the reset and %0d flits offered %s",
+                           what, pick(in_reset, "during", "after"), data[15:0], drops_at_reset, offered,
+                           pick(in_reset, "by its third lclk edge", "during it")));
+    else
+      bench_note($sformatf("%s: RX_DROPS read %0d, answered %s lrst_n", what, data[15:0],
+                           pick(in_reset, "during", "after")));
+  endtask
+
   task automatic lclk_reset_alone(int phase);
+    int pulses;
     phy.to_block.request(KIND_PROTOCOL, 0, 1);
     `WAIT_FOR(phy.to_block.pending == 0 && peer.idle() && peer.remote_state == REMOTE_IDLE, 3000.0,
               "a replay before lrst_n")
     expect_counter_at_least(REG_CRC_ERRORS, 1, "CRC_ERRORS before lrst_n");
 
+    // One out-of-window RETRY.Req 100 to 300 ns ahead of the reset, so that lrst_n meets an odd number of reinit
+    // requests. Its pulse is the only one that the test allows, and the counters read 1 because power-up or the
+    // last lrst_n cleared them.
+    if (phase % 2 == 0) begin
+      pulses = reinit_pulses;
+      reinit_allowed++;
+      peer.inject_req_eseq = outside_window();
+      peer.inject_req_pending = 1;
+      `WAIT_FOR(reinit_pulses > pulses, 1000.0, "the phy_reinit_req pulse of an out-of-window RETRY.Req before lrst_n")
+      expect_counter(REG_WINDOW_ERRORS, 1, "WINDOW_ERRORS before lrst_n");
+      expect_counter(REG_REINITS, 1, "REINITS before lrst_n");
+      wait_ns(100.0 + $urandom_range(200));
+    end
+
     // An NDR is offered through the reset, so it is valid in the first cycle after lrst_n rises.
     east.ndr_rate = 1000;
     wait_ns(0.001 * $urandom_range(30000));
@@ -1781,10 +1980,10 @@
       peer.next_credit_init_req = 1;
       peer.next_credit_init_rwd = 2;
       phy.up_delay = 2;
-      lclk_reset(phase, "lclk reset with CREDIT_INIT 0x21 and a fast PHY");
+      lclk_reset_with_read(phase, READ_LEADS[phase], "lclk reset with CREDIT_INIT 0x21 and a fast PHY");
       phy.up_delay = 24;
     end else begin
-      lclk_reset(phase, $sformatf("lclk reset alone, phase %0d", phase));
+      lclk_reset_with_read(phase, READ_LEADS[phase], $sformatf("lclk reset alone, phase %0d", phase));
     end
     moderate_traffic();
     peer.fill_idle = 1'b1;
@@ -1805,6 +2004,93 @@
     wait_ns(200.0);
   endtask
 
+  // RX_DROPS IN AN LRST_N WITH NO FLIT
+  // Drops counted after a pclk reset must survive an lrst_n in which no flit arrives, since only prst_n clears
+  // RX_DROPS. The case follows writes to RX_DROPS since the last lrst_n, odd or even in number.
+  task automatic rx_drops_kept_case(int writes, bit with_reads, string what);
+    logic [31:0] timeout;
+    int kept;
+    int requests;
+    int acks;
+    int downs;
+    for (int k = 0; k < writes; k++)
+      apb.write(REG_RX_DROPS, 32'h0);
+
+    // A flit in every cycle through prst_n, so flits arrive between the opening of the ports and the restart of
+    // the RX FIFO and are counted
+    requests = peer.retry_req_seen;
+    acks = peer.retry_ack_seen;
+    rx_gap_rate = 0;
+    peer.fill_idle = 1'b1;
+    wait_ns(50.0);
+    away_from_edges();
+    prst_n = 1'b0;
+    #(PRST_MIN * pclk_period);
+    away_from_edges();
+    check_inverted_first = 1'b1;
+    prst_n = 1'b1;
+    `WAIT_FOR(peer.retry_req_seen > requests && peer.retry_ack_seen > acks && peer.idle() &&
+              peer.remote_state == REMOTE_IDLE, 4000.0, {what, ": both replays after prst_n"})
+    wait_ns(100.0);
+    read_counter(REG_RX_DROPS, kept);
+    if (kept == 0)
+      bench_fail({what, ": RX_DROPS reads 0 after prst_n with a flit in every cycle, so lrst_n has no count to keep"});
+
+    // The line stays quiet until the PHY has taken the link down, and no flit comes before the link is up again.
+    apb.read(REG_RETRY_TIMEOUT, timeout);
+    rx_hold = 1'b1;
+    wait_pclk(2);
+    downs = phy.downs;
+    rx_drops_before = kept;
+    fork
+      lclk_reset(0, {what, ", lrst_n with no flit at phy_rx"}, with_reads ? 400.0 : LRST_MIN);
+      begin
+        `WAIT_FOR(phy.downs > downs, 1000.0, {what, ": the PHY to take the link down"})
+        rx_hold = 1'b0;
+      end
+      if (with_reads)
+        reads_in_lclk_reset(timeout, kept, what);
+    join
+    rx_drops_before = 0;
+    if (rx_offered_in_lclk_reset != 0)
+      bench_fail($sformatf("%s: %0d flits offered during lrst_n, where the line was to be quiet", what,
+                           rx_offered_in_lclk_reset));
+    moderate_traffic();
+    peer.fill_idle = 1'b1;
+    wait_ns(200.0);
+  endtask
+
+  // ID, unmapped and configuration reads from 40 ns into lrst_n, when lclk has begun its configuration refresh.
+  // The APB master times each one against its bound of 4 cfgclk cycles, and all six must complete inside the
+  // reset. A read of RX_DROPS follows, which crosses to lclk and must wait for the release.
+  task automatic reads_in_lclk_reset(logic [31:0] timeout, int kept, string what);
+    logic [31:0] data;
+    int completed_in_reset;
+    wait (lrst_n === 1'b0);
+    wait_ns(40.0);
+    completed_in_reset = 0;
+    for (int k = 0; k < 6 && lrst_n === 1'b0; k++) begin
+      case (k % 3)
+        0: apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID during lrst_n"});
+        1: apb.expect_read(REG_RETRY_TIMEOUT, timeout, 32'hFFFF_FFFF, {what, ": RETRY_TIMEOUT during lrst_n"});
+        default: read_error(12'h040, 1'b1, {what, ": unmapped read during lrst_n"});
+      endcase
+      if (lrst_n === 1'b0)
+        completed_in_reset++;
+    end
+    if (completed_in_reset != 6)
+      bench_fail($sformatf("%s: %0d of 6 ID, configuration and unmapped reads completed during lrst_n", what,
+                           completed_in_reset));
+    if (lrst_n === 1'b0) begin
+      apb.read(REG_RX_DROPS, data);
+      if (lrst_n === 1'b0)
+        bench_fail({what, ": RX_DROPS read completed during lrst_n, where an access that crosses to lclk waits"});
+      else if (int'(data[15:0]) != kept)
+        bench_fail($sformatf("%s: RX_DROPS read across the release returned %0d, %0d before lrst_n with no flit since",
+                             what, data[15:0], kept));
+    end
+  endtask
+
   task automatic test_reset_alone();
     power_up();
     moderate_traffic();
@@ -1815,6 +2101,10 @@
       pclk_reset_alone(phase);
       lclk_reset_alone(phase);
     end
+    // The last phase wrote RX_DROPS once after its lrst_n, so the first case meets an odd number of writes. The
+    // second writes twice after the first one's lrst_n.
+    rx_drops_kept_case(0, 1'b1, "RX_DROPS after one write since lrst_n");
+    rx_drops_kept_case(2, 1'b0, "RX_DROPS after two writes since lrst_n");
     cfg_reset_alone(0);
     check_default_timeout();
     drain(4000.0);
@@ -1894,7 +2184,6 @@
       random_state(800.0);
       expect_link_down = 1'b1;
       apb.check_timing = 1'b0;
-      reinit_allowed = reinit_pulses + 4;
       away_from_edges();
       lrst_n = 1'b0;
       prst_n = 1'b0;
@@ -2144,6 +2433,51 @@
     credit_init_case(8'h70);
     credit_init_case(8'h44);
     drain(3000.0);
+    lclk_stopped_case();
+    drain(3000.0);
+  endtask
+
+  // LOCAL READS WITH LCLK STOPPED
+  // lclk stops with the link idle and no access pending, and cfgclk is reset. Once the ports have opened, ID,
+  // unmapped and configuration reads complete within their 4 cfgclk cycles with the reset values, although the
+  // configuration refresh cannot reach lclk. lclk starts again 1 us after it stopped, whatever the reads do,
+  // and its retry timer must then run on the default that the refresh brings.
+  task automatic lclk_stopped_case();
+    apb.write(REG_RETRY_TIMEOUT, 700);
+    apb.write(REG_ACK_TIMEOUT, 48);
+    stop_traffic();
+    drain(3000.0);
+    wait_ns(100.0);
+    apb.check_timing = 1'b0;
+    @(negedge lclk);
+    lclk_stopped = 1'b1;
+    fork
+      begin
+        wait_ns(1000.0);
+        lclk_stopped = 1'b0;
+      end
+      begin
+        wait_ns(20.0);
+        away_from_edges();
+        cfgrst_n = 1'b0;
+        #(CFGRST_MIN * cfgclk_period);
+        away_from_edges();
+        cfgrst_n = 1'b1;
+        // The ports open on the third cfgclk edge after the release, or the fourth.
+        repeat (4) @(posedge cfgclk);
+        apb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after cfgrst_n with lclk stopped");
+        apb.expect_read(REG_RETRY_TIMEOUT, 256, 32'hFFFF_FFFF, "RETRY_TIMEOUT after cfgrst_n with lclk stopped");
+        apb.expect_read(REG_ACK_TIMEOUT, 32, 32'hFFFF_FFFF, "ACK_TIMEOUT after cfgrst_n with lclk stopped");
+        read_error(12'h040, 1'b1, "unmapped read after cfgrst_n with lclk stopped");
+        if (!lclk_stopped)
+          bench_fail("ID, configuration and unmapped reads after cfgrst_n completed only once lclk ran again");
+      end
+    join
+    apb.check_timing = 1'b1;
+    moderate_traffic();
+    peer.fill_idle = 1'b1;
+    wait_ns(200.0);
+    check_timeout_in_use(256, "RETRY_TIMEOUT after cfgrst_n with lclk stopped");
   endtask
 
   // A counter clear among CRC errors in nearly every lclk cycle. Bad flits offered after the access completes
