deliberate test bug: the output beat is not idled by a ring reset
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -154,13 +154,8 @@
 
   // output beat
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n) begin
-      out_data  <= '0;
-      out_frame <= 1'b0;
-    end else begin
-      out_data  <= beat;
-      out_frame <= in_frame;
-    end
+    out_data  <= beat;
+    out_frame <= in_frame;
   end
 
 endmodule
