--- a/rtl/fcb_pkg.sv
+++ b/rtl/fcb_pkg.sv
@@ -52,7 +52,7 @@
   parameter int RING_VALID_BIT = 7;
   parameter logic [3:0] RING_NODE_MASTER = 4'd8;
 
-  parameter logic [1:0] RING_CMD_NONE = 2'd0;
+  parameter logic [1:0] RING_CMD_STATUS = 2'd0;
   parameter logic [1:0] RING_CMD_WRITE = 2'd1;
   parameter logic [1:0] RING_CMD_READ = 2'd2;
   parameter logic [1:0] RING_CMD_COLLECT = 2'd3;
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -44,6 +44,7 @@
   logic        collect_q;
   logic        held_valid_q;
   logic [15:0] held_data_q;
+  logic        lost_q;
 
   logic        match;
   logic [1:0]  command;
@@ -51,6 +52,8 @@
   logic        crossing;
   logic        accept;
   logic        launch;
+  logic        status;
+  logic        lost;
   logic [15:0] beat;
 
   // header decode
@@ -60,6 +63,10 @@
   assign crossing = req || ack_sync;
   assign accept   = request && clk_ready && !crossing;
   assign launch   = take_q && (beat_q == BEAT_DATA) && !in_frame && clk_ready;
+  assign status   = match && (command == RING_CMD_STATUS);
+
+  // absorbed by the clk side in reset, or dropped before launch
+  assign lost = (req && ack_sync && ack_error) || (take_q && (beat_q == BEAT_DATA) && !in_frame && !clk_ready);
 
   always_comb begin
     beat = in_data;
@@ -71,6 +78,9 @@
     if (match && (command == RING_CMD_COLLECT) && held_valid_q) begin
       beat[RING_VALID_BIT] = 1'b1;
     end
+    if (status && lost_q) begin
+      beat[RING_ERROR_BIT] = 1'b1;
+    end
     if (collect_q && (beat_q == BEAT_DATA) && !in_frame) begin
       beat = held_data_q;
     end
@@ -129,6 +139,19 @@
     end
   end
 
+  // lost request flag
+  // A ring reset sets the flag, because it can drop a request whose frame has already left with clean
+  // flags. A loss in the cycle of a status header wins over its clear and is reported by the next one.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      lost_q <= 1'b1;
+    end else if (lost) begin
+      lost_q <= 1'b1;
+    end else if (status) begin
+      lost_q <= 1'b0;
+    end
+  end
+
   // output beat
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
