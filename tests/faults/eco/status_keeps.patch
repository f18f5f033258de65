deliberate test bug: a status frame reads the lost flag but does not clear it
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -148,7 +148,7 @@
     end else if (lost) begin
       lost_q <= 1'b1;
     end else if (status) begin
-      lost_q <= 1'b0;
+      lost_q <= lost_q;
     end
   end
 
