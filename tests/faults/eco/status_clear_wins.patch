deliberate test bug: the clear of a status frame wins over a loss in the same ring cycle
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -145,10 +145,10 @@
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       lost_q <= 1'b1;
-    end else if (lost) begin
-      lost_q <= 1'b1;
     end else if (status) begin
       lost_q <= 1'b0;
+    end else if (lost) begin
+      lost_q <= 1'b1;
     end
   end
 
