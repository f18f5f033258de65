deliberate test bug: a status frame to any node clears the lost flag
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -147,7 +147,7 @@
       lost_q <= 1'b1;
     end else if (lost) begin
       lost_q <= 1'b1;
-    end else if (status) begin
+    end else if (in_frame && (command == RING_CMD_STATUS)) begin
       lost_q <= 1'b0;
     end
   end
