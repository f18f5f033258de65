deliberate test bug: a write or read that meets the clk side in reset is accepted instead of refused with error
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -61,7 +61,7 @@
   assign command  = in_data[RING_CMD_LSB +: 2];
   assign request  = match && ((command == RING_CMD_WRITE) || (command == RING_CMD_READ));
   assign crossing = req || ack_sync;
-  assign accept   = request && clk_ready && !crossing;
+  assign accept   = request && !crossing;
   assign launch   = take_q && (beat_q == BEAT_DATA) && !in_frame && clk_ready;
   assign status   = match && (command == RING_CMD_STATUS);
 
@@ -70,9 +70,7 @@
 
   always_comb begin
     beat = in_data;
-    if (request && !clk_ready) begin
-      beat[RING_ERROR_BIT] = 1'b1;
-    end else if (request && crossing) begin
+    if (request && crossing) begin
       beat[RING_BUSY_BIT] = 1'b1;
     end
     if (match && (command == RING_CMD_COLLECT) && held_valid_q) begin
