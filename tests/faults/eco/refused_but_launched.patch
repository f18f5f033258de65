deliberate test bug: a write or read refused with error for a clk side in reset is still launched
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -61,8 +61,8 @@
   assign command  = in_data[RING_CMD_LSB +: 2];
   assign request  = match && ((command == RING_CMD_WRITE) || (command == RING_CMD_READ));
   assign crossing = req || ack_sync;
-  assign accept   = request && clk_ready && !crossing;
-  assign launch   = take_q && (beat_q == BEAT_DATA) && !in_frame && clk_ready;
+  assign accept   = request && !crossing;
+  assign launch   = take_q && (beat_q == BEAT_DATA) && !in_frame;
   assign status   = match && (command == RING_CMD_STATUS);
 
   // absorbed by the clk side in reset, or dropped before launch
