diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -139,7 +139,9 @@
 
   // CFGCLK TRANSACTION CONTROL
   // Every transaction carries the whole configuration, so lclk is refreshed after
-  // a reset of either side by a transaction that the APB did not ask for.
+  // a reset of either side by a transaction that the APB did not ask for. A local
+  // answer does not wait for a refresh, which stays open while lclk is stopped or
+  // in reset.
   logic        request;
   logic        responding;
   logic        internal;
@@ -152,6 +154,7 @@
   logic        refresh_request;
   logic        refresh_at_cfg;
   logic [15:0] snapshot;
+  logic        local_start;
   logic        start_access;
   logic        start_refresh;
   logic        config_write;
@@ -168,6 +171,7 @@
     .data_out (refresh_at_cfg)
   );
 
+  assign local_start = !responding && access && local_answer;
   assign start_access = !request && !responding && access && !local_answer && !acknowledge_at_cfg;
   assign start_refresh = !request && !responding && !access && (dirty || refresh_at_cfg) && !acknowledge_at_cfg;
   assign config_write = start_access && apb_pwrite && config_register;
@@ -182,10 +186,6 @@
     end else begin
       responding <= 1'b0;
       apb_pslverr <= 1'b0;
-      if (!request && !responding && access && local_answer) begin
-        responding <= 1'b1;
-        apb_pslverr <= access_error;
-      end
       if (start_access || start_refresh) begin
         request <= 1'b1;
         internal <= start_refresh;
@@ -195,11 +195,15 @@
         request <= 1'b0;
         responding <= !internal;
       end
+      if (local_start) begin
+        responding <= 1'b1;
+        apb_pslverr <= access_error;
+      end
     end
   end
 
   always_ff @(posedge cfgclk) begin
-    if (!request && !responding && access && local_answer) begin
+    if (local_start) begin
       apb_prdata <= access_error ? 32'd0 : local_read;
     end else if (request && acknowledge_at_cfg) begin
       apb_prdata <= transaction_write ? 32'd0 : {16'd0, snapshot};
@@ -249,18 +253,25 @@
     .data_out (request_at_link)
   );
 
-  assign take = request_at_link & ~acknowledge;
+  assign take = request_at_link & ~acknowledge & link_logic_reset_n;
   assign command_write = take & transaction_write;
 
+  // The acknowledge has no lclk reset, so a request taken before an lclk reset is
+  // completed once and not taken again, and the snapshot stays as loaded. It falls
+  // with the request, which the cfgclk reset clears.
   always_ff @(posedge lclk) begin
-    if (!link_logic_reset_n) begin
+    if (take) begin
+      acknowledge <= 1'b1;
+    end else if (!request_at_link) begin
       acknowledge <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge lclk) begin
+    if (!link_logic_reset_n) begin
       refresh_request <= 1'b1;
     end else if (take) begin
-      acknowledge <= 1'b1;
       refresh_request <= 1'b0;
-    end else if (!request_at_link) begin
-      acknowledge <= 1'b0;
     end
   end
 
diff -ruN a/rtl/link_control.sv b/rtl/link_control.sv
--- a/rtl/link_control.sv
+++ b/rtl/link_control.sv
@@ -19,6 +19,7 @@
   // PCLK SIDE
   input  logic       phy_clk,
   input  logic       phy_logic_reset_n,
+  input  logic       link_running_phy,      // low from an lrst_n assertion
   input  logic       phy_link_up,
   output logic       link_up_phy,           // phy_link_up registered
   output logic       phy_link_down_req,
@@ -135,7 +136,8 @@
 
   // REINIT REQUEST
   // A request crosses as a toggle. Toggles are kept 8 lclk cycles apart so that pclk sees
-  // every one, and requests in between are merged.
+  // every one, and requests in between are merged. The lclk reset clears the toggle, so
+  // pclk ignores toggles from the lrst_n assertion until after its release.
   logic       reinit_pending;
   logic       reinit_toggle;
   logic [2:0] reinit_spacing;
@@ -175,7 +177,7 @@
       phy_link_down_req <= 1'b0;
     end else begin
       reinit_toggle_seen <= reinit_toggle_phy;
-      phy_reinit_req <= reinit_toggle_phy ^ reinit_toggle_seen;
+      phy_reinit_req <= (reinit_toggle_phy ^ reinit_toggle_seen) & link_running_phy;
       phy_link_down_req <= down_request_phy;
     end
   end
diff -ruN a/rtl/retry_local.sv b/rtl/retry_local.sv
--- a/rtl/retry_local.sv
+++ b/rtl/retry_local.sv
@@ -25,11 +25,12 @@
   logic        timer_expired;
   logic        count_over;
 
-  // A timeout of 0 is taken as 1.
+  // A timeout of 0 is taken as 1. A timer already past a lowered timeout expires
+  // at once.
   logic [15:0] timeout_limit;
 
   assign timeout_limit = (retry_timeout == 16'd0) ? 16'd1 : retry_timeout;
-  assign timer_expired = (state == WAIT) & (timer == timeout_limit);
+  assign timer_expired = (state == WAIT) & (timer >= timeout_limit);
   assign count_over = ({1'b0, retry_count} + 9'd1) > {1'b0, retry_threshold};
   assign sequence_request = state == SEND;
 
diff -ruN a/rtl/rx_phy_capture.sv b/rtl/rx_phy_capture.sv
--- a/rtl/rx_phy_capture.sv
+++ b/rtl/rx_phy_capture.sv
@@ -9,6 +9,7 @@
   output logic         fifo_write_enable,
   output logic [527:0] fifo_write_data,
   input  logic         drops_clear_toggle,
+  input  logic         link_running,       // low from an lrst_n assertion
   output logic [15:0]  drops_gray
 );
 
@@ -34,6 +35,8 @@
   assign drop = captured_valid & ~fifo_write_ready;
 
   // CLEAR REQUEST
+  // The lclk reset clears the toggle, so a change is ignored from the lrst_n assertion
+  // until after its release.
   logic clear_synced;
   logic clear_seen;
   logic clear;
@@ -44,7 +47,7 @@
     .data_out (clear_synced)
   );
 
-  assign clear = clear_synced ^ clear_seen;
+  assign clear = (clear_synced ^ clear_seen) & link_running;
 
   always_ff @(posedge clk) begin
     clear_seen <= clear_synced;
diff -ruN a/rtl/turbanshell_ll.sv b/rtl/turbanshell_ll.sv
--- a/rtl/turbanshell_ll.sv
+++ b/rtl/turbanshell_ll.sv
@@ -116,6 +116,20 @@
     .logic_reset_n (config_reset_n)
   );
 
+  // LCLK RESET IN PCLK
+  // The pclk ends of the lclk toggles ignore them from the lrst_n assertion, which
+  // reaches them before the lclk reset can clear a toggle, until after the release.
+  logic link_running_phy;
+
+  domain_reset u_link_reset_phy (
+    .clk           (phy_clock),
+    .rst_in_n      (lrst_n),
+    .scan_mode     (scan_mode),
+    .rst_sync_n    (),
+    .port_enable   (link_running_phy),
+    .logic_reset_n ()
+  );
+
   // CONFIGURATION AND STATUS
   logic [15:0] retry_timeout;
   logic [7:0]  retry_threshold;
@@ -157,6 +171,7 @@
     .fifo_write_enable  (rx_fifo_write_enable),
     .fifo_write_data    (rx_fifo_write_data),
     .drops_clear_toggle (rx_drops_clear_toggle),
+    .link_running       (link_running_phy),
     .drops_gray         (rx_drops_gray)
   );
 
@@ -582,6 +597,7 @@
     .credit_grant      (credit_grant),
     .phy_clk           (phy_clock),
     .phy_logic_reset_n (phy_reset_n),
+    .link_running_phy  (link_running_phy),
     .phy_link_up       (phy_link_up),
     .link_up_phy       (link_up_phy),
     .phy_link_down_req (phy_link_down_req),
