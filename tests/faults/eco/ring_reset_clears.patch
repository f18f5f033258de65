deliberate test bug: ring_rst_n clears the lost flag instead of setting it
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -144,7 +144,7 @@
   // flags. A loss in the cycle of a status header wins over its clear and is reported by the next one.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      lost_q <= 1'b1;
+      lost_q <= 1'b0;
     end else if (lost) begin
       lost_q <= 1'b1;
     end else if (status) begin
