--- a/rtl/link_control.sv
+++ b/rtl/link_control.sv
@@ -43,10 +43,30 @@
     .data_out (link_up)
   );
 
+  // LINK UP AFTER THE RELEASE (ECO 1)
+  // phy_link_up sampled high in a pclk cycle in which the port's phy_link_down_req is low. It rises no earlier
+  // than the pclk edge after the request has fallen at the port, and only DOWN's exit reads it, so a PHY that
+  // raises phy_link_up while the request is still high keeps the link in DOWN until the request has fallen. Like
+  // the capture flop above it has no reset, and a pclk reset, which holds the request low, lets it follow
+  // phy_link_up.
+  logic up_released_phy;
+  logic up_released;
+
+  always_ff @(posedge phy_clk) begin
+    up_released_phy <= phy_link_up & ~phy_link_down_req;
+  end
+
+  sync_cell u_up_released_sync (
+    .clk      (clk),
+    .data_in  (up_released_phy),
+    .data_out (up_released)
+  );
+
   // LINK STATE
   // The down request resets high, so an lclk reset asks the PHY to drop the link,
   // and it is held until the PHY is seen down. DOWN is also held until the first
-  // configuration after an lclk reset has arrived, so the grant uses CREDIT_INIT.
+  // configuration after an lclk reset has arrived, so the grant uses CREDIT_INIT,
+  // and until phy_link_up is seen high after phy_link_down_req has fallen at the port.
   logic       down_request;
   logic [5:0] init_timer;
   logic       param_sent;
@@ -77,7 +97,7 @@
       end else begin
         case (link_state)
           STATE_DOWN: begin
-            if (!down_request && !config_pending) begin
+            if (!down_request && up_released && !config_pending) begin
               link_state <= STATE_INIT;
               link_down <= 1'b0;
             end
