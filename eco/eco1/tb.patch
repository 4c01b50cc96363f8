--- a/tb/phy_model_pkg.sv
+++ b/tb/phy_model_pkg.sv
@@ -14,6 +14,7 @@
   localparam int KIND_INIT_PARAM = 6;
 
   localparam int LINK_LOW_MIN = 80;             // pclk cycles that phy_link_up must stay low
+  localparam int REQUEST_FALL_MAX = 19;         // pclk cycles from phy_link_up seen low to the request's fall
 
   typedef enum int {PHY_UP, PHY_GOING_DOWN, PHY_DOWN, PHY_COMING_UP} phy_state_t;
 
@@ -81,6 +82,9 @@
     int force_down_pending;
     int downs;
     int ups;
+    int rise_in;                                // pclk cycles to a rise that ignores phy_link_down_req, -1 for none
+    bit early;                                  // risen while the request was high, and it has not fallen yet
+    int early_age;
 
     function new();
       to_block = new();
@@ -96,14 +100,41 @@
       force_down_pending = 0;
       downs = 0;
       ups = 0;
+      rise_in = -1;
+      early = 1'b0;
+      early_age = 0;
     endfunction
 
     // Returns +1 when the link comes up in this cycle, -1 when it goes down. The link rises up_delay cycles after
     // phy_link_down_req falls, but never before it has been low for down_hold cycles.
     function int step(bit link_down_req);
+      // Early rise: the PHY comes up rise_in cycles from now whatever the request shows, once down_hold has
+      // passed. The request seen at the rise is the old one and may still fall. A request that is still high
+      // REQUEST_FALL_MAX cycles after the rise is taken as a new one, and the PHY takes the link down again.
+      if (rise_in >= 0 && (state == PHY_DOWN || state == PHY_COMING_UP)) begin
+        if (rise_in > 0)
+          rise_in--;
+        else if (low_cycles >= down_hold) begin
+          rise_in = -1;
+          state = PHY_UP;
+          link_up = 1'b1;
+          early = link_down_req;
+          early_age = 0;
+          ups++;
+          return 1;
+        end
+        low_cycles++;
+        return 0;
+      end
+      if (early) begin
+        early_age++;
+        if (!link_down_req || early_age > REQUEST_FALL_MAX)
+          early = 1'b0;
+      end
+
       case (state)
         PHY_UP:
-          if (link_down_req || force_down_pending > 0) begin
+          if ((link_down_req && !early) || force_down_pending > 0) begin
             if (force_down_pending > 0)
               force_down_pending--;
             state = PHY_GOING_DOWN;
--- a/tb/turbanshell_ll_tb.sv
+++ b/tb/turbanshell_ll_tb.sv
@@ -14,6 +14,7 @@
   localparam realtime PRST_MIN = 64;
   localparam realtime CFGRST_MIN = 16;
   localparam int LINK_DOWN_GRACE = 16;          // pclk edges after phy_link_up falls before phy_tx_valid must be low
+  localparam int LRST_REQUEST_SETTLE = 6;       // pclk edges of lrst_n in which a request already falling may still fall
 
   // CLOCKS AND RESETS
 
@@ -259,6 +260,21 @@
   int frame_watch_count = 0;
   string frame_watch_what = "";
 
+  // DOWN EXIT CHECKS
+  // From release 1.3 a PHY may raise phy_link_up before phy_link_down_req falls. Edges count from the lrst_n
+  // release, and the qualifying edge is the first that samples phy_link_up high with the request low in the cycle
+  // before it.
+  bit down_watch = 1'b0;
+  bit down_watch_armed = 1'b0;                  // a link-down or lrst_n was seen and no INIT.Param has left since
+  bit link_low_released = 1'b0;                 // phy_link_up sampled low since lrst_n rose
+  bit request_high_seen = 1'b0;
+  int release_edges = -1;
+  int fall_edge = -1;
+  int rise_edge = -1;
+  int qualify_edge = -1;
+  int init_delay = -1;                          // pclk edges from the qualifying edge to the first INIT.Param
+  int init_delay_min = -1;                      // the least of init_delay with a PHY that rose after the fall
+
   // MEASUREMENT WINDOW
 
   bit measuring = 1'b0;
@@ -374,9 +390,12 @@
         bench_fail("phy_link_down_req asserted with no lclk reset or parity error");
     end
     if (phy_link_down_req !== 1'b1 && link_down_req_seen && prst_n) begin
-      if (!lrst_n)
+      if (!lrst_n && down_watch && pclk_edges_in_lclk_reset <= LRST_REQUEST_SETTLE)
+        bench_note($sformatf("phy_link_down_req fell on edge %0d of lrst_n, before the reset could reach pclk",
+                             pclk_edges_in_lclk_reset));
+      else if (!lrst_n)
         bench_fail("phy_link_down_req released while lrst_n is low");
-      else if (phy.link_up)
+      else if (down_watch ? !link_low_released : phy.link_up)
         bench_fail("phy_link_down_req released before phy_link_up went low");
     end
     if (phy_link_down_req === 1'b1 && pclk_edges_down_and_released > 19 && prst_n)
@@ -444,8 +463,62 @@
       bench_fail("phy_tx_valid or phy_tx_flit changed before phy_tx_ready");
     tx_waiting = phy_tx_valid === 1'b1 && !phy_tx_ready;
     tx_held = phy_tx_flit;
+    if (down_watch)
+      watch_down_exit();
   endtask
 
+  // A sample here pairs phy_link_up as the next edge takes it with the request as the port shows it before that
+  // edge, which is the pair the block judges. A flit taken here leaves on that edge.
+  function automatic void watch_down_exit();
+    flit_t flit;
+    flit_t init_image;
+    int delay;
+    if (!lrst_n) begin
+      release_edges = -1;
+      fall_edge = -1;
+      rise_edge = -1;
+      request_high_seen = 1'b0;
+      link_low_released = 1'b0;
+    end else begin
+      release_edges++;
+      if (phy_link_down_req === 1'b1)
+        request_high_seen = 1'b1;
+      else if (request_high_seen && fall_edge < 0)
+        fall_edge = release_edges;
+      if (!phy_link_up)
+        rise_edge = -1;
+      else if (rise_edge < 0 && link_low_released)
+        rise_edge = release_edges + 1;
+    end
+
+    if (!lrst_n || !phy_link_up) begin
+      qualify_edge = -1;
+      down_watch_armed = 1'b1;
+    end else if (phy_link_down_req !== 1'b1 && qualify_edge < 0) begin
+      qualify_edge = release_edges + 1;
+    end
+
+    if (down_watch_armed && lrst_n && phy_link_up && phy_tx_valid === 1'b1 && phy_tx_ready) begin
+      flit = phy_tx_flit;
+      down_watch_armed = 1'b0;
+      init_image = init_param_flit();
+      if (flit[511:0] !== init_image[511:0])
+        bench_fail($sformatf("%s left %0d pclk edges after lrst_n rose, before any INIT.Param", flit_name(flit),
+                             release_edges + 1));
+      else if (qualify_edge < 0)
+        bench_fail($sformatf("INIT.Param left %0d pclk edges after lrst_n rose, before phy_link_down_req fell with phy_link_up high",
+                             release_edges + 1));
+      else begin
+        delay = release_edges + 1 - qualify_edge;
+        init_delay = delay;
+        if (init_delay_min >= 0 && delay < init_delay_min)
+          bench_fail($sformatf("first INIT.Param %0d pclk edges after phy_link_up was first seen high with phy_link_down_req low, %0d with a PHY that rose after the fall: the block left DOWN before the request fell",
+                               delay, init_delay_min));
+      end
+    end
+    link_low_released = link_low_released || (lrst_n && !phy_link_up);
+  endfunction
+
   function automatic void watch_frames(flit_t flit);
     bit frame;
     frame = crc_good(flit) && flit === retry_frame_flit();
@@ -2610,6 +2683,150 @@
     quiet_while_down = 1'b0;
     flushed_credit_case();
     drain(4000.0);
+    down_wait_cases();
+    drain(4000.0);
+  endtask
+
+  // DOWN EXIT AFTER THE REQUEST'S FALL
+  // pclk runs at the lclk period here, so every case meets the same clock phase at the lrst_n release and the
+  // request falls on the same edge each time. An early rise must then not bring the first INIT.Param any sooner
+  // after the qualifying edge than a rise after the fall does.
+
+  localparam realtime DOWN_WAIT_RESET = 120.0;  // ns of lrst_n, so that 80 low cycles have passed by an early rise
+
+  int down_wait_fall = -1;                      // edge of the request's fall after the release, from the first case
+
+  // lrst_n in traffic for DOWN_WAIT_RESET, released just after a pclk edge. The PHY drops the link on the
+  // request, and is first sampled high on edge rise after the release (0: it waits for the fall as usual).
+  task automatic down_wait_release(int rise, string what);
+    int requests;
+    expect_link_down = 1'b1;
+    apb.check_timing = 1'b0;
+    requests = link_down_requests;
+    init_delay = -1;
+    away_from_edges();
+    lrst_n = 1'b0;
+    scoreboard.mark_optional(0, CHANNELS - 1);
+    #(DOWN_WAIT_RESET);
+    @(posedge pclk);
+    #(0.013);
+    away_from_edges();
+    lrst_n = 1'b1;
+    if (rise > 0)
+      phy.rise_in = rise - 1;
+    if (link_down_requests == requests)
+      bench_fail($sformatf("%s: no phy_link_down_req during lrst_n", what));
+  endtask
+
+  // A reset of one domain at its minimum length, asserted in the pclk cycle after edge reset_edge of the wait.
+  task automatic down_wait_reset(string reset_name, int reset_edge, string what);
+    `WAIT_FOR(release_edges >= reset_edge - 1, 200.0, {what, ": the edge for the reset"})
+    #(0.2);
+    away_from_edges();
+    case (reset_name)
+      "lrst_n": begin
+        lrst_n = 1'b0;
+        scoreboard.mark_optional(0, CHANNELS - 1);
+        phy.rise_in = 0;
+        wait_pclk(17);
+        if (phy_link_down_req !== 1'b1)
+          bench_fail($sformatf("%s: phy_link_down_req low 17 pclk edges into lrst_n", what));
+        #(LRST_MIN * lclk_period - 17.0 * pclk_period);
+        away_from_edges();
+        lrst_n = 1'b1;
+      end
+      "prst_n": begin
+        prst_n = 1'b0;
+        #(PRST_MIN * pclk_period);
+        away_from_edges();
+        check_inverted_first = 1'b1;
+        prst_n = 1'b1;
+      end
+      default: begin
+        cfgrst_n = 1'b0;
+        #(CFGRST_MIN * cfgclk_period);
+        away_from_edges();
+        cfgrst_n = 1'b1;
+      end
+    endcase
+  endtask
+
+  // One case: the rise, an optional reset in the wait, the link up again and traffic through it. Without a reset
+  // and with same_fall set, the request must fall on the edge of the first case.
+  task automatic down_wait_case(int rise, bit same_fall, string reset_name, int reset_edge, string what);
+    int delivered_m2s;
+    int delivered_s2m;
+    bit reference;
+    int saved_min;
+
+    // A PHY that rises after the fall sets the least delay that an early rise may show.
+    reference = reset_name == "" && (rise == 0 || rise > down_wait_fall);
+    saved_min = init_delay_min;
+    if (reference)
+      init_delay_min = -1;
+
+    down_wait_release(rise, what);
+    if (reset_name != "")
+      down_wait_reset(reset_name, reset_edge, what);
+    wait_link_ready(3000.0, {what, ": the link to come up"});
+    expect_link_down = 1'b0;
+    apb.check_timing = 1'b1;
+    check_inverted_first = 1'b0;
+
+    if (init_delay < 0)
+      bench_fail($sformatf("%s: no INIT.Param seen after the wait", what));
+    if (same_fall && down_wait_fall >= 0 && fall_edge != down_wait_fall)
+      bench_fail($sformatf("%s: phy_link_down_req fell on edge %0d after the release, on edge %0d in the first case",
+                           what, fall_edge, down_wait_fall));
+    if (down_wait_fall < 0)
+      down_wait_fall = fall_edge;
+    bench_note($sformatf("%s: phy_link_up high from edge %0d, request low from edge %0d, first INIT.Param %0d edges after the qualifying edge",
+                         what, rise_edge, fall_edge, init_delay));
+    if (reference)
+      init_delay_min = (saved_min >= 0 && saved_min < init_delay) ? saved_min : init_delay;
+
+    delivered_m2s = scoreboard.delivered[M2S_REQ] + scoreboard.delivered[M2S_RWD];
+    delivered_s2m = scoreboard.delivered[S2M_NDR] + scoreboard.delivered[S2M_DRS];
+    moderate_traffic();
+    peer.fill_idle = 1'b1;
+    wait_ns(300.0);
+    if (scoreboard.delivered[M2S_REQ] + scoreboard.delivered[M2S_RWD] == delivered_m2s ||
+        scoreboard.delivered[S2M_NDR] + scoreboard.delivered[S2M_DRS] == delivered_s2m)
+      bench_fail($sformatf("%s: no traffic in 300 ns after the link came up", what));
+  endtask
+
+  task automatic down_wait_cases();
+    string reset_names[3] = '{"lrst_n", "prst_n", "cfgrst_n"};
+    pclk_period = lclk_period;
+    peer.pclk_period = pclk_period;
+    moderate_traffic();
+    peer.fill_idle = 1'b1;
+    wait_ns(200.0);
+    down_watch = 1'b1;
+    down_wait_case(0, 1'b1, "", 0, "PHY rising after the fall");
+    down_wait_case(down_wait_fall + 1, 1'b1, "", 0, "rise on the edge after the fall");
+    for (int lead = 3; lead >= 1; lead--)
+      down_wait_case(down_wait_fall - lead, 1'b1, "", 0,
+                     $sformatf("rise %0d %s ahead of the fall", lead, pick(lead == 1, "edge", "edges")));
+    down_wait_case(down_wait_fall, 1'b1, "", 0, "rise on the edge of the fall");
+
+    // A rise this early can come before the block has seen phy_link_up low after lrst_n. The request may then
+    // stay high until the PHY drops the link again.
+    down_wait_case(1, 1'b0, "", 0, "rise on the first edge after the release");
+
+    foreach (reset_names[k]) begin
+      down_wait_case(down_wait_fall - 3, 1'b0, reset_names[k], down_wait_fall - 3,
+                     $sformatf("%s with the request still high", reset_names[k]));
+      down_wait_case(down_wait_fall - 3, 1'b0, reset_names[k], down_wait_fall + 1,
+                     $sformatf("%s just after the fall", reset_names[k]));
+    end
+    down_watch = 1'b0;
+  endtask
+
+  task automatic test_down_wait();
+    power_up();
+    down_wait_cases();
+    drain(4000.0);
   endtask
 
   // MAIN
@@ -2661,6 +2878,7 @@
       "ack_cut_in": test_ack_cut_in();
       "tx_ready": test_tx_ready();
       "replay_restart": test_replay_restart();
+      "down_wait": test_down_wait();
       default: bench_fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
