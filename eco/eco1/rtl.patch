--- a/rtl/link_control.sv
+++ b/rtl/link_control.sv
@@ -46,7 +46,9 @@
   // LINK STATE
   // The down request resets high, so an lclk reset asks the PHY to drop the link,
   // and it is held until the PHY is seen down. DOWN is also held until the first
-  // configuration after an lclk reset has arrived, so the grant uses CREDIT_INIT.
+  // configuration after an lclk reset has arrived, so the grant uses CREDIT_INIT,
+  // and until phy_link_up is seen high after phy_link_down_req has fallen at the port.
+  logic       up_released;
   logic       down_request;
   logic [5:0] init_timer;
   logic       param_sent;
@@ -77,7 +79,7 @@
       end else begin
         case (link_state)
           STATE_DOWN: begin
-            if (!down_request && !config_pending) begin
+            if (!down_request && up_released && !config_pending) begin
               link_state <= STATE_INIT;
               link_down <= 1'b0;
             end
@@ -178,4 +180,21 @@
     end
   end
 
+  // LINK UP AFTER THE RELEASE (ECO 1)
+  // phy_link_up sampled high in a pclk cycle with the port's phy_link_down_req low and the synchronized request
+  // low too, since a pclk reset holds the port low while lclk may still ask for the link to go down. Only DOWN's
+  // exit reads it, so a PHY that raises phy_link_up while the request is high keeps the link in DOWN until the
+  // fall. Like the capture flop it has no reset.
+  logic up_released_phy;
+
+  always_ff @(posedge phy_clk) begin
+    up_released_phy <= phy_link_up & ~phy_link_down_req & ~down_request_phy;
+  end
+
+  sync_cell u_up_released_sync (
+    .clk      (clk),
+    .data_in  (up_released_phy),
+    .data_out (up_released)
+  );
+
 endmodule
