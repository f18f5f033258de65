deliberate test bug: a status frame that meets a crossing in progress is refused busy
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -78,6 +78,9 @@
     if (match && (command == RING_CMD_COLLECT) && held_valid_q) begin
       beat[RING_VALID_BIT] = 1'b1;
     end
+    if (status && crossing) begin
+      beat[RING_BUSY_BIT] = 1'b1;
+    end
     if (status && lost_q) begin
       beat[RING_ERROR_BIT] = 1'b1;
     end
