deliberate test bug: the lost flag is cleared while the node sees its clk side in reset
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -147,7 +147,7 @@
       lost_q <= 1'b1;
     end else if (lost) begin
       lost_q <= 1'b1;
-    end else if (status) begin
+    end else if (status || !clk_ready) begin
       lost_q <= 1'b0;
     end
   end
