deliberate test bug: a request refused with error sets the lost flag
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -66,7 +66,7 @@
   assign status   = match && (command == RING_CMD_STATUS);
 
   // absorbed by the clk side in reset, or dropped before launch
-  assign lost = (req && ack_sync && ack_error) || (take_q && (beat_q == BEAT_DATA) && !in_frame && !clk_ready);
+  assign lost = (request && !clk_ready) || (req && ack_sync && ack_error) || (take_q && (beat_q == BEAT_DATA) && !in_frame && !clk_ready);
 
   always_comb begin
     beat = in_data;
