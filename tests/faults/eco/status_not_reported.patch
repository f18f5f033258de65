deliberate test bug: a status frame never returns the lost flag
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -78,7 +78,7 @@
     if (match && (command == RING_CMD_COLLECT) && held_valid_q) begin
       beat[RING_VALID_BIT] = 1'b1;
     end
-    if (status && lost_q) begin
+    if (status && lost_q && 1'b0) begin
       beat[RING_ERROR_BIT] = 1'b1;
     end
     if (collect_q && (beat_q == BEAT_DATA) && !in_frame) begin
