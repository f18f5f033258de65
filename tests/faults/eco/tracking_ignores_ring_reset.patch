deliberate test bug: frame tracking runs on through a ring reset, so a request met by it may still be launched
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -88,11 +88,7 @@
 
   // frame tracking
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n) begin
-      beat_q    <= BEAT_IDLE;
-      take_q    <= 1'b0;
-      collect_q <= 1'b0;
-    end else if (in_frame) begin
+    if (in_frame) begin
       beat_q    <= BEAT_ADDR;
       take_q    <= accept;
       collect_q <= match && (command == RING_CMD_COLLECT) && held_valid_q;
