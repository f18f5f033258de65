--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -8,6 +8,7 @@
     failures++;
     if (failures <= 20) begin
       $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
+      $error("%s", message);
     end
   endfunction
 
@@ -57,4 +58,163 @@
     return word;
   endfunction
 
+  // Clock edges in ps. Rising edge k (from 1) lies at first_ps + (k - 1) * period_ps, and ring cycle c
+  // runs from the rising edge k = c up to the next one.
+  typedef struct {
+    longint first_ps;
+    longint period_ps;
+  } clock_edges_t;
+
+  function automatic longint edges_by(input clock_edges_t clock, input longint at_ps);
+    return at_ps < clock.first_ps ? 0 : (at_ps - clock.first_ps) / clock.period_ps + 1;
+  endfunction
+
+  function automatic longint edge_ps(input clock_edges_t clock, input longint number);
+    return clock.first_ps + clock.period_ps * (number - 1);
+  endfunction
+
+  // the n-th rising edge after at_ps
+  function automatic longint edge_after(input clock_edges_t clock, input longint at_ps, input int n);
+    return edge_ps(clock, edges_by(clock, at_ps) + n);
+  endfunction
+
+  // Ring cycles f and g in which a node's clk reset register falls and rises, and the clk edge of
+  // cycle f on which it falls. The register follows rst_n on the delay-th clk edge.
+  typedef struct {
+    longint f;
+    longint g;
+    int     edge_in_f;
+  } clk_window_t;
+
+  function automatic clk_window_t clk_window(input clock_edges_t clk_edges, input clock_edges_t ring_edges,
+                                             input longint fall_ps, input longint rise_ps, input int delay);
+    clk_window_t window;
+    longint low_ps;
+    low_ps = edge_after(clk_edges, fall_ps, delay);
+    window.f = edges_by(ring_edges, low_ps);
+    window.g = edges_by(ring_edges, edge_after(clk_edges, rise_ps, delay));
+    window.edge_in_f = int'(edges_by(clk_edges, low_ps) - edges_by(clk_edges, edge_ps(ring_edges, window.f)));
+    return window;
+  endfunction
+
+  function automatic string request_name(input bit read);
+    if (read) begin
+      return "read";
+    end
+    return "write";
+  endfunction
+
+  function automatic string cycle_name(input string base, input int offset);
+    return offset < 0 ? $sformatf("%s-%0d", base, -offset) : $sformatf("%s+%0d", base, offset);
+  endfunction
+
+  // what became of a write or read that met a clk reset
+  typedef enum int {
+    PERFORMED,
+    ABSORBED,
+    DROPPED,
+    REFUSED
+  } outcome_t;
+
+  function automatic string outcome_name(input outcome_t outcome);
+    case (outcome)
+      PERFORMED: return "performed";
+      ABSORBED: return "absorbed";
+      DROPPED: return "dropped";
+      default: return "refused";
+    endcase
+  endfunction
+
+  function automatic string outcome_names(input logic [3:0] outcomes);
+    string names;
+    names = "";
+    for (int i = 0; i < 4; i++) begin
+      if (outcomes[i]) begin
+        if (names != "") begin
+          names = {names, " or "};
+        end
+        names = {names, outcome_name(outcome_t'(i))};
+      end
+    end
+    return names;
+  endfunction
+
+  // Outcomes allowed for a header at the node in ring cycle h, one bit per outcome. A synchronizer
+  // flop that resolves late adds the second outcome in f-3 (register falling on clk edge 3 of f), f,
+  // f+2 and g+2.
+  function automatic logic [3:0] allowed_outcomes(input clk_window_t window, input longint h);
+    logic [3:0] outcomes;
+    outcomes = '0;
+    if (h <= window.f - 4 || h >= window.g + 3) begin
+      outcomes[PERFORMED] = 1'b1;
+    end else if (h == window.f - 3) begin
+      outcomes[ABSORBED] = window.edge_in_f <= 3;
+      outcomes[PERFORMED] = window.edge_in_f >= 3;
+    end else if (h < window.f) begin
+      outcomes[ABSORBED] = 1'b1;
+    end else if (h == window.f) begin
+      outcomes[DROPPED] = 1'b1;
+      outcomes[ABSORBED] = 1'b1;
+    end else if (h == window.f + 1) begin
+      outcomes[DROPPED] = 1'b1;
+    end else if (h == window.f + 2) begin
+      outcomes[REFUSED] = 1'b1;
+      outcomes[DROPPED] = 1'b1;
+    end else if (h <= window.g + 1) begin
+      outcomes[REFUSED] = 1'b1;
+    end else begin
+      outcomes[PERFORMED] = 1'b1;
+      outcomes[REFUSED] = 1'b1;
+    end
+    return outcomes;
+  endfunction
+
+  // Tells the outcome of a write or read from its returned header, a status frame 5 ring cycles after
+  // the header (early) and one after the reset (late), and what a collect (read) or a read of the
+  // register (write) gave afterwards. The request carried value, and a read found held before it. A
+  // write performed before the reset is undone by it, so only the status frames tell it from a lost one.
+  function automatic void judge_outcome(input string what, input clk_window_t window, input longint h,
+                                        input bit read, input logic [15:0] header, input bit early,
+                                        input bit late, input bit valid, input logic [15:0] data,
+                                        input logic [15:0] value, input logic [15:0] held);
+    logic [3:0] allowed;
+    outcome_t outcome;
+    string seen;
+    allowed = allowed_outcomes(window, h);
+    seen = $sformatf("header %h, status %0d then %0d, afterwards valid %0d data %h", header, early, late,
+                     valid, data);
+    if (header[RING_BUSY_BIT]) begin
+      fail($sformatf("%s: refused busy (%s)", what, seen));
+      return;
+    end
+    if (header[RING_ERROR_BIT]) begin
+      outcome = REFUSED;
+      if (early || late) begin
+        fail($sformatf("%s: refused with error, and the lost flag set (%s)", what, seen));
+      end
+      if (read ? !valid || data !== held : !valid || data !== 16'h0000) begin
+        fail($sformatf("%s: refused with error, but performed (%s)", what, seen));
+      end
+    end else if (early && late) begin
+      fail($sformatf("%s: one request set the lost flag twice (%s)", what, seen));
+      return;
+    end else if (early || late) begin
+      outcome = early ? DROPPED : ABSORBED;
+      if (read ? valid : !valid || data !== 16'h0000) begin
+        fail($sformatf("%s: performed, and the lost flag set (%s)", what, seen));
+      end
+    end else begin
+      outcome = PERFORMED;
+      if (!valid) begin
+        fail($sformatf("%s: not performed, and the lost flag left clear (%s)", what, seen));
+      end else if (h < window.f ? data !== (read ? value : 16'h0000) : data !== (read ? 16'h0000 : value)) begin
+        fail($sformatf("%s: not performed where it was due, and the lost flag left clear (%s)", what, seen));
+      end
+    end
+    if (!allowed[outcome]) begin
+      fail($sformatf("%s: %s, expected %s, with f %0d, g %0d and the header in %0d (%s)", what,
+                     outcome_name(outcome), outcome_names(allowed), window.f, window.g, h, seen));
+    end
+  endfunction
+
 endpackage
--- a/tb/ring_host.sv
+++ b/tb/ring_host.sv
@@ -167,6 +167,14 @@
     wait_frame(id);
   endtask
 
+  // reads and clears the lost flag of a node
+  task automatic status(input logic [3:0] node, output bit lost);
+    int id;
+    id = post(node, RING_CMD_STATUS, 16'h0, 16'h0);
+    wait_frame(id);
+    lost = error_flag(id);
+  endtask
+
   // read, then collect until the value is there
   task automatic read(input logic [3:0] node, input logic [7:0] address, output logic [15:0] value,
                       output bit ok);
@@ -252,6 +260,9 @@
         if (value[RING_BUSY_BIT] && f.header[RING_CMD_LSB +: 2] == RING_CMD_COLLECT) begin
           fail($sformatf("ring header %h: a collect was refused busy", value));
         end
+        if (value[RING_BUSY_BIT] && f.header[RING_CMD_LSB +: 2] == RING_CMD_STATUS) begin
+          fail($sformatf("ring header %h: a status frame was refused busy", value));
+        end
       end
       1: begin
         f.address_out = value;
--- a/tb/fcb_part_tb.sv
+++ b/tb/fcb_part_tb.sv
@@ -329,6 +329,10 @@
 
   task automatic clk_reset_pulse();
     @(negedge clk);
+    clk_reset_now();
+  endtask
+
+  task automatic clk_reset_now();
     rst_n = 1'b0;
     clk_assert = cycle;
     halt_streams(clk_assert + 2);
@@ -489,8 +493,8 @@
     ring_expect(REG_SCRATCH, 16'hffff, value);
   endtask
 
-  // frames for other nodes, and commands that change nothing
-  task automatic passing_frames();
+  // frames for other nodes, and a status frame, which returns the lost flag
+  task automatic passing_frames(input bit lost);
     int ids[$];
     longint h;
     h = ring_slot();
@@ -499,10 +503,10 @@
         ids.push_back(host.post_at(h + 3 * ids.size(), 4'(other), 2'(other), 16'h0001, fresh_value()));
       end
     end
-    ids.push_back(host.post_at(h + 3 * ids.size(), node(), RING_CMD_NONE, 16'h0001, fresh_value()));
+    ids.push_back(host.post_at(h + 3 * ids.size(), node(), RING_CMD_STATUS, 16'h0001, fresh_value()));
     wait_frames(ids);
     foreach (ids[i]) begin
-      expect_flags(ids[i], 1'b0, 1'b0, $sformatf("frame %0d that the node passes", i));
+      expect_flags(ids[i], 1'b0, i == ids.size() - 1 ? lost : 1'b0, $sformatf("frame %0d that the node passes", i));
       if (host.valid_flag(ids[i])) begin
         fail("a frame for another node returned valid");
       end
@@ -561,6 +565,7 @@
       end
     end
     ring_expect(REG_SCRATCH, 16'hffff, expected);
+    expect_status_after(stream_ids, last_window(), "status frame after writes around rst_n");
   endtask
 
   // First accesses after rst_n. The epoch comes in the first cycle after the pin (variant 0), in the
@@ -599,8 +604,10 @@
     epoch_odd();
     compare_after_restart("workload");
     to_cycle(restart_q + 2);
+    expect_status(1'b1, "first status frame after power-up");
     ring_expect(REG_ID, 16'hffff, {13'd0, part_id});
     ring_expect(REG_STATUS, 16'h001f, 16'h0018);
+    expect_status(1'b0, "status frame after register reads");
     wait_compared(l1_check.expected_count, l2_check.expected_count);
     print_figure("l1_cycles_per_sample", l1_check.first_valid, l1_check.last_valid, l1_check.valids,
                  l1_check.shortest, l1_check.longest, L1_SAMPLE_CYCLES);
@@ -639,6 +646,7 @@
     power_up();
     configure("channels");
     epoch_odd();
+    expect_status(1'b1, "first status frame after power-up");
     errors_seen = 0;
     for (int step = 0; step < 4; step++) begin
       frames_around_clk_reset(step);
@@ -661,16 +669,25 @@
     wait_compared(180, 140);
   endtask
 
-  // ring_rst_n at an offset from a write header
+  // ring_out as sampled, also while the host does not check it
+  logic [16:0] out_beats[64];
+
+  always @(posedge ring_clk) begin
+    out_beats[host.cycle % 64] <= {ring_out_frame, ring_out_data};
+  end
+
+  // ring_rst_n for one ring cycle, so that the node's ring reset register is low in h + offset + 1 only
   task automatic ring_reset_during_write(input int offset, inout logic [15:0] scratch);
     logic [15:0] value;
     logic [15:0] first_value;
+    logic [16:0] left;
     longint h;
     longint first;
+    int low;
     int write_id;
     int first_id;
-    int collect_id;
     int read_id;
+    int ids[$];
     value = fresh_value();
     h = ring_slot() + 12;
     read_id = host.post_at(h - 12, node(), RING_CMD_READ, {8'h00, REG_ID}, 16'h0);
@@ -682,19 +699,46 @@
     ring_rst_n = 1'b1;
     ring_release = host.cycle;
     host.resume(ring_release + 1);
-    first_value = fresh_value();
+    low = offset + 1;
     first = ring_release + 1;
     if (host.queue_end() > first) begin
       first = host.queue_end();
     end
-    first_id = host.post_at(first, node(), RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0);
-    collect_id = host.post_at(first + NODE_SPACING, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH},
-                              first_value);
+
+    // nothing was launched if the register fell by h+2, so a read may come in the first cycle
+    if (low <= 2) begin
+      first_id = host.post_at(first, node(), RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0);
+      ids.push_back(host.post_at(first + COLLECT_READY, node(), RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0));
+    end else begin
+      first_id = host.post_at(first, node(), RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0);
+      ids.push_back(host.post_at(first + 3, node(), RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0));
+    end
+    ids.push_back(host.post_at(first + 9, node(), RING_CMD_STATUS, 16'h0000, 16'h0000));
+    ids.push_back(host.post_at(first + 12, node(), RING_CMD_STATUS, 16'h0000, 16'h0000));
     host.wait_frame(first_id);
-    host.wait_frame(collect_id);
-    expect_collect(first_id, 1'b0, 16'h0, "collect in the first ring cycle after a ring reset");
-    expect_flags(collect_id, 1'b0, 1'b0, "write after a ring reset");
+    wait_frames(ids);
+    if (low <= 2) begin
+      expect_flags(first_id, 1'b0, 1'b0, "read in the first ring cycle after a ring reset");
+      expect_collect(ids[0], 1'b1, scratch, $sformatf("collect after a ring reset in h+%0d", low));
+    end else begin
+      expect_collect(first_id, 1'b0, 16'h0, "collect in the first ring cycle after a ring reset");
+      expect_collect(ids[0], 1'b0, 16'h0, "second collect after a ring reset");
+    end
+    expect_flags(ids[1], 1'b0, 1'b1, $sformatf("status frame after a ring reset in h+%0d", low));
+    expect_flags(ids[2], 1'b0, 1'b0, "second status frame after a ring reset");
+
+    // the write header as it left the node in h+1
+    left = out_beats[(h + 1) % 64];
+    if (low <= 0 && left[16]) begin
+      fail($sformatf("write header met by a ring reset left the node as %h", left[15:0]));
+    end else if (low > 0 && left !== {1'b1, host.frames[write_id].header}) begin
+      fail($sformatf("write header before a ring reset in h+%0d left as %b %h", low, left[16], left[15:0]));
+    end
     host.gap(NODE_SPACING);
+    ring_expect(REG_SCRATCH, 16'hffff, low >= 3 ? value : scratch);
+
+    first_value = fresh_value();
+    ring_write(REG_SCRATCH, first_value);
     ring_expect(REG_SCRATCH, 16'hffff, first_value);
     scratch = first_value;
   endtask
@@ -706,7 +750,7 @@
     epoch_odd();
     compare_after_restart("channels");
     scratch = 16'h0000;
-    for (int offset = 0; offset <= NODE_SPACING; offset++) begin
+    for (int offset = -1; offset <= NODE_SPACING; offset++) begin
       ring_reset_during_write(offset, scratch);
     end
     wait_compared(180, 140);
@@ -725,7 +769,8 @@
     write_read(3);
     write_read(NODE_SPACING - 1);
     write_read(NODE_SPACING);
-    passing_frames();
+    passing_frames(1'b1);
+    expect_status(1'b0, "second status frame of the ring run");
     errors_seen = 0;
     for (int step = 0; step < 3; step++) begin
       frames_around_clk_reset(step);
@@ -860,6 +905,7 @@
     longint target;
     logic [31:0] epochs[1];
     power_up();
+    expect_status(1'b1, "first status frame after power-up");
     configure("oddepoch");
     $readmemh("tests/cases/oddepoch/epochs.hex", epochs);
     pulse_epoch(cycle + 2);
@@ -892,6 +938,7 @@
     pulse_epoch(restart_q - 1);
     expect_restart(restart_q + EPOCH_RESTART);
     to_cycle(restart_q + L1_FIRST + L2_SAMPLE_CYCLES + 1);
+    expect_status(1'b0, "status frame at the end");
   endtask
 
   // State updates in every cycle around visits, kept invisible so that the model still holds. Enabled
@@ -950,6 +997,257 @@
     wait_compared(180, 145);
   endtask
 
+  // clock edges, measured once, for placing a clk reset against the ring cycles
+  clock_edges_t clk_edges;
+  clock_edges_t ring_edges;
+  longint rst_fall_ps;
+  longint rst_rise_ps;
+
+  // through a real, since Verilator rounds $realtime to the time unit inside a cast
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  initial begin
+    @(posedge clk);
+    clk_edges.first_ps = now_ps();
+    @(posedge clk);
+    clk_edges.period_ps = now_ps() - clk_edges.first_ps;
+  end
+
+  initial begin
+    @(posedge ring_clk);
+    ring_edges.first_ps = now_ps();
+    @(posedge ring_clk);
+    ring_edges.period_ps = now_ps() - ring_edges.first_ps;
+  end
+
+  always @(negedge rst_n) begin
+    rst_fall_ps = now_ps();
+  end
+
+  always @(posedge rst_n) begin
+    rst_rise_ps = now_ps();
+  end
+
+  // the node's clk reset register is the partition's input register
+  localparam int RESET_EDGE = 1;
+
+  function automatic clk_window_t last_window();
+    return clk_window(clk_edges, ring_edges, rst_fall_ps, rst_rise_ps, RESET_EDGE);
+  endfunction
+
+  function automatic bit clear_of_ring_edges(input longint at_ps);
+    longint previous;
+    previous = edge_ps(ring_edges, edges_by(ring_edges, at_ps));
+    return at_ps - previous >= 50 && previous + ring_edges.period_ps - at_ps >= 50;
+  endfunction
+
+  // rst_n assertion for a register falling on clk edge edge_in_f of a ring cycle f from the given one on.
+  // A register edge within 50 ps of a ring edge is avoided, since there the outcome rests on event order.
+  function automatic longint plan_clk_reset(input longint from, input int edge_in_f, output clk_window_t window);
+    longint f;
+    longint low_ps;
+    longint assert_ps;
+    longint release_ps;
+    f = from;
+    while (1) begin
+      low_ps = edge_after(clk_edges, edge_ps(ring_edges, f), edge_in_f);
+      assert_ps = low_ps - (RESET_EDGE - 1) * clk_edges.period_ps - clk_edges.period_ps / 2;
+      release_ps = assert_ps + RESET_CYCLES * clk_edges.period_ps;
+      window = clk_window(clk_edges, ring_edges, assert_ps, release_ps, RESET_EDGE);
+      if (assert_ps > now_ps() + clk_edges.period_ps && window.f == f && window.edge_in_f == edge_in_f
+          && clear_of_ring_edges(low_ps) && clear_of_ring_edges(edge_after(clk_edges, release_ps, RESET_EDGE))) begin
+        return assert_ps;
+      end
+      f++;
+    end
+  endfunction
+
+  task automatic to_falling_clk_edge(input longint at_ps);
+    #(real'(at_ps - now_ps() - clk_edges.period_ps / 4) / 1000.0);
+    @(negedge clk);
+    if (now_ps() != at_ps) begin
+      fail($sformatf("bench schedule: clk falls at %0d ps, planned for %0d ps", now_ps(), at_ps));
+    end
+  endtask
+
+  task automatic expect_status(input bit lost, input string what);
+    int id;
+    id = host.post(node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
+    host.wait_frame(id);
+    expect_flags(id, 1'b0, lost, what);
+  endtask
+
+  // flag after writes around rst_n
+  task automatic expect_status_after(input int ids[$], input clk_window_t window, input string what);
+    logic [3:0] outcomes;
+    string reason;
+    int id;
+    bit lost;
+    bit must;
+    bit may;
+    must = 1'b0;
+    may = 1'b0;
+    foreach (ids[i]) begin
+      outcomes = allowed_outcomes(window, host.frames[ids[i]].sent_cycle);
+      if (outcomes[ABSORBED] || outcomes[DROPPED]) begin
+        may = 1'b1;
+        if (!outcomes[PERFORMED] && !outcomes[REFUSED]) begin
+          must = 1'b1;
+        end
+      end
+    end
+    id = host.post(node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
+    host.wait_frame(id);
+    lost = host.error_flag(id);
+    note($sformatf("%s: f %0d, g %0d, clk edge %0d, status %0d", what, window.f, window.g, window.edge_in_f, lost));
+    if (lost && !may || !lost && must) begin
+      reason = "no write was lost";
+      if (must) begin
+        reason = "a write was lost";
+      end
+      fail($sformatf("%s: status returned %h, though %s", what, host.frames[id].header_out, reason));
+    end
+    host.gap(NODE_SPACING - 3);
+  endtask
+
+  // One write or read with its header in f + offset, a status frame 5 cycles after the header and
+  // another after the reset. An absorbed request is recorded in h+5, so only the second reports it.
+  task automatic lost_point(input int edge_in_f, input int offset, input bit read);
+    logic [15:0] value;
+    logic [15:0] data;
+    logic [15:0] header;
+    clk_window_t window;
+    longint assert_ps;
+    longint h;
+    int request_id;
+    int early_id;
+    int collect_id;
+    bit valid;
+    bit late;
+    value = fresh_value();
+    ring_write(REG_SCRATCH, value);
+    if (read) begin
+      ring_expect(REG_ID, 16'hffff, {13'd0, part_id});
+    end
+    assert_ps = plan_clk_reset(ring_slot() - offset, edge_in_f, window);
+    h = window.f + offset;
+    request_id = host.post_at(h, node(), read ? RING_CMD_READ : RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
+    early_id = host.post_at(h + 5, node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
+    to_falling_clk_edge(assert_ps);
+    clk_reset_now();
+    host.wait_frame(request_id);
+    host.wait_frame(early_id);
+    if (host.cycle < window.g + 3) begin
+      to_ring_cycle(window.g + 3);
+    end
+    if (read) begin
+      collect_id = host.post(node(), RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0000);
+      host.wait_frame(collect_id);
+      valid = host.valid_flag(collect_id);
+      data = host.frames[collect_id].data_out;
+    end else begin
+      host.read(node(), REG_SCRATCH, data, valid);
+    end
+    host.status(node(), late);
+    header = host.frames[request_id].header_out;
+    note($sformatf("lost sweep: %s in %s, clk edge %0d, f %0d, g %0d: header %h, status %0d %0d, valid %0d data %h",
+                   request_name(read), cycle_name("f", offset), edge_in_f, window.f, window.g, header,
+                   host.error_flag(early_id), late, valid, data));
+    judge_outcome($sformatf("%s in %s, reset register on clk edge %0d of f", request_name(read),
+                            cycle_name("f", offset), edge_in_f),
+                  window, h, read, header, host.error_flag(early_id), late, valid, data, value, {13'd0, part_id});
+    host.gap(NODE_SPACING);
+  endtask
+
+  // rst_n with traffic around it and a write refused in f+3, before any status frame
+  task automatic clk_reset_with_traffic();
+    clk_window_t window;
+    longint assert_ps;
+    longint first;
+    int ids[$];
+    int refused_id;
+    assert_ps = plan_clk_reset(ring_slot() + 12, 5, window);
+    first = window.f - 12;
+    for (int i = 0; i < 5; i++) begin
+      ids.push_back(host.post_at(first + 3 * i, i % 2 == 0 ? 4'(part_id + 1) : node(), i % 2 == 0 ? RING_CMD_WRITE
+                                 : RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, fresh_value()));
+    end
+    refused_id = host.post_at(window.f + 3, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, fresh_value());
+    for (int i = 0; i < 3; i++) begin
+      ids.push_back(host.post_at(window.f + 6 + 3 * i, i % 2 == 0 ? node() : 4'(part_id + 2), RING_CMD_COLLECT,
+                                 {8'h00, REG_SCRATCH}, fresh_value()));
+    end
+    to_falling_clk_edge(assert_ps);
+    clk_reset_now();
+    wait_frames(ids);
+    host.wait_frame(refused_id);
+    expect_flags(refused_id, 1'b0, 1'b1, "write in f+3 of a clk reset");
+    host.gap(NODE_SPACING);
+  endtask
+
+  // both resets at the partition's minimum lengths, then a status frame and a write in g+2
+  task automatic both_resets();
+    clk_window_t window;
+    logic [15:0] value;
+    logic [15:0] data;
+    longint h;
+    int status_id;
+    int write_id;
+    bit valid;
+    bit late;
+    to_ring_cycle(host.queue_end() + 1);
+    @(negedge clk);
+    ring_rst_n = 1'b0;
+    host.suspend();
+    fork
+      clk_reset_now();
+      begin
+        @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+        ring_release = host.cycle;
+        host.resume(ring_release + 1);
+        status_id = host.post_at(ring_release + 1, node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
+      end
+    join
+    window = last_window();
+    value = fresh_value();
+    h = window.g + 2 > ring_slot() ? window.g + 2 : ring_slot();
+    write_id = host.post_at(h, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
+    host.wait_frame(status_id);
+    host.wait_frame(write_id);
+    expect_flags(status_id, 1'b0, 1'b1, "status frame in the first ring cycle after both resets");
+    to_ring_cycle(h + NODE_SPACING);
+    host.status(node(), late);
+    host.read(node(), REG_SCRATCH, data, valid);
+    judge_outcome($sformatf("write in g+%0d after both resets", h - window.g), window, h, 1'b0,
+                  host.frames[write_id].header_out, 1'b0, late, valid, data, value, 16'h0000);
+    host.gap(NODE_SPACING);
+  endtask
+
+  localparam int LOST_EDGES[5] = '{1, 2, 3, 4, 9};
+  localparam int LOST_FIRST = -5;
+  localparam int LOST_LAST = 7;
+
+  task automatic run_lost();
+    power_up();
+    to_ring_cycle(host.cycle + 4);
+    clk_reset_with_traffic();
+    expect_status(1'b1, "first status frame, after power-up and rst_n");
+    expect_status(1'b0, "second status frame");
+    foreach (LOST_EDGES[e]) begin
+      for (int offset = LOST_FIRST; offset <= LOST_LAST; offset++) begin
+        lost_point(LOST_EDGES[e], offset, 1'b0);
+        lost_point(LOST_EDGES[e], offset, 1'b1);
+      end
+    end
+    both_resets();
+    expect_status(1'b0, "status frame at the end");
+  endtask
+
   // dispatch and watchdog
   initial begin
     rst_n = 1'b0;
@@ -985,6 +1283,7 @@
       "mbist_fault": run_mbist(1'b1);
       "epochs": run_epochs();
       "updates": run_updates();
+      "lost": run_lost();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
--- a/tb/fcb_top_tb.sv
+++ b/tb/fcb_top_tb.sv
@@ -22,6 +22,7 @@
   // ring
   localparam int RING_LATENCY = 10;
   localparam int RING_RESET_CYCLES = 3;
+  localparam int RING_FIRST_FRAME = 5;
   localparam int NODE_SPACING = 8;
   localparam int COLLECT_READY = 6;
   localparam logic [3:0] MASTER = RING_NODE_MASTER;
@@ -582,6 +583,7 @@
     epoch_odd(epoch_cycle);
     compare_after_restart("workload");
     to_cycle(restart_q + L1_FIRST);
+    expect_status_all(1'b1, "first status frames after power-up");
     check_running_status();
     check_time_base();
     check_scan_select();
@@ -590,6 +592,7 @@
     print_figures();
     ring_write(MASTER, REG_ALIGN_ERR, 16'hffff);
     ring_expect(MASTER, REG_ALIGN_ERR, 16'hffff, 16'h0000);
+    expect_status_all(1'b0, "status frames at the end");
   endtask
 
   // ring frames to one node
@@ -775,15 +778,16 @@
     host.gap(NODE_SPACING);
   endtask
 
-  // frames no node changes
+  // Frames no node changes. Node 3's lost flag is clear here, so its status frame passes unchanged.
   task automatic passing_frames();
     int ids[$];
     longint h;
     h = ring_slot();
-    ids.push_back(host.post_at(h, 4'd3, RING_CMD_NONE, 16'h0001, 16'h1234));
+    ids.push_back(host.post_at(h, 4'd3, RING_CMD_STATUS, 16'h0001, 16'h1234));
     ids.push_back(host.post_at(h + 3, 4'd12, RING_CMD_WRITE, 16'h0001, 16'h4321));
     ids.push_back(host.post_at(h + 6, 4'd15, RING_CMD_READ, 16'h0000, 16'h9999));
     ids.push_back(host.post_at(h + 9, 4'd9, RING_CMD_COLLECT, 16'h0000, 16'h7777));
+    ids.push_back(host.post_at(h + 12, 4'd11, RING_CMD_STATUS, 16'h0000, 16'h5555));
     wait_frames(ids);
     foreach (ids[i]) begin
       expect_flags(ids[i], 1'b0, 1'b0, $sformatf("frame %0d to no node", i));
@@ -989,6 +993,11 @@
     clk_reset_pulse();
     after_clk_reset(step % 4, enable_word());
     judge_stream(node_a, node_b, node_c);
+    if (step == 0) begin
+      expect_status_all(1'b1, "first status frames, after power-up and a clk reset with a stream");
+    end else begin
+      expect_status_after_stream($sformatf("status frames after stream %0d", step));
+    end
   endtask
 
   // Send a state lane first after the last reset, so that losing it would show.
@@ -1054,10 +1063,10 @@
     wait_compared(150, 117);
   endtask
 
-  // ring_rst_n at an offset from a write header
+  // ring_rst_n with the ring reset registers falling in h + low, h being the write header's cycle at the node
   logic [15:0] scratch_value[NUM_PARTS + 1];
 
-  task automatic ring_reset_during_write(input int offset, input logic [3:0] node, input logic [3:0] other);
+  task automatic ring_reset_during_write(input int low, input logic [3:0] node, input logic [3:0] other);
     logic [15:0] value;
     logic [15:0] first_value;
     logic [15:0] readback;
@@ -1074,7 +1083,7 @@
     write_id = host.post_at(h, node, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
     scen_valid = 1'b1;
     scen_data = enable_word();
-    to_ring_cycle(h + offset);
+    to_ring_cycle(h + ring_distance(node) + low - RING_RESET_CYCLES);
     ring_rst_n = 1'b0;
     host.suspend();
     low_cycle = cycle;
@@ -1089,11 +1098,11 @@
     ready_due = cycle + longint'((RING_RESET_CYCLES + 1) * ring_period / clk_period) + 6;
     host.resume(ring_release + RING_RESET_CYCLES);
 
-    // first ring cycle after the reset
+    // first ring cycle in which the host may send after the reset
     first_value = fresh_value();
-    first_id = host.post_at(ring_release + RING_RESET_CYCLES, other, RING_CMD_WRITE, {8'h00, REG_SCRATCH},
+    first_id = host.post_at(ring_release + RING_FIRST_FRAME, other, RING_CMD_WRITE, {8'h00, REG_SCRATCH},
                             first_value);
-    collect_id = host.post_at(ring_release + RING_RESET_CYCLES + 3, node, RING_CMD_COLLECT,
+    collect_id = host.post_at(ring_release + RING_FIRST_FRAME + 3, node, RING_CMD_COLLECT,
                               {8'h00, REG_ID}, 16'h0);
     host.wait_frame(first_id);
     host.wait_frame(collect_id);
@@ -1104,19 +1113,20 @@
     @(negedge clk);
     scen_valid = 1'b0;
     host.gap(NODE_SPACING);
+    expect_status_all(1'b1, "status frames after a ring reset");
     nodes = '{node, other};
     read_train(nodes, REG_SCRATCH, values);
     readback = values[0];
     if (values[1] !== first_value) begin
       fail($sformatf("write in the first ring cycle after a ring reset left %h", values[1]));
     end
-    if (offset <= 0 && readback !== scratch_value[node]) begin
-      fail($sformatf("write cut by a ring reset at its header was performed: %h", readback));
-    end else if (offset >= 3 && readback !== value) begin
-      fail($sformatf("write launched before a ring reset was lost: %h, expected %h", readback, value));
-    end else if (readback !== value && readback !== scratch_value[node]) begin
-      fail($sformatf("write across a ring reset left %h", readback));
+    if (low >= 3 && readback !== value) begin
+      fail($sformatf("write launched before a ring reset in h+%0d was lost: %h, expected %h", low, readback,
+                     value));
+    end else if (low < 3 && readback !== scratch_value[node]) begin
+      fail($sformatf("write met by a ring reset in h+%0d was performed: %h", low, readback));
     end
+    expect_status_all(1'b0, "second status frames after a ring reset");
     scratch_value[node] = readback;
     scratch_value[other] = first_value;
   endtask
@@ -1130,8 +1140,8 @@
     for (int node = 0; node <= NUM_PARTS; node++) begin
       scratch_value[node] = 16'h0000;
     end
-    for (int offset = 0; offset <= NODE_SPACING; offset++) begin
-      ring_reset_during_write(offset, 4'(offset % 3), offset % 2 == 0 ? MASTER : 4'd7);
+    for (int low = -1; low <= 7; low++) begin
+      ring_reset_during_write(low, 4'((low + 3) % 3), low % 2 == 0 ? MASTER : 4'd7);
     end
     wait_compared(150, 117);
 
@@ -1173,16 +1183,16 @@
     ring_release = host.cycle;
     host.resume(ring_release + RING_RESET_CYCLES);
     value = fresh_value();
-    write_id = host.post_at(ring_release + RING_RESET_CYCLES, MASTER, RING_CMD_WRITE, {8'h00, REG_SCRATCH},
+    write_id = host.post_at(ring_release + RING_FIRST_FRAME, MASTER, RING_CMD_WRITE, {8'h00, REG_SCRATCH},
                             value);
     after_clk_reset(step % 4, enable_word());
     host.wait_frame(write_id);
-    if (host.busy_flag(write_id)) begin
-      fail("write after both resets refused busy");
-    end
+    expect_flags(write_id, 1'b0, 1'b0, "write in the first ring cycle after both resets");
     nodes = '{4'd0, 4'd1, 4'd2, MASTER};
-    expected = '{16'h0000, 16'h0000, 16'h0000, host.error_flag(write_id) ? 16'h0000 : value};
+    expected = '{16'h0000, 16'h0000, 16'h0000, value};
     expect_train(nodes, REG_SCRATCH, 16'hffff, expected);
+    expect_status_all(1'b1, "status frames after both resets");
+    expect_status_all(1'b0, "second status frames after both resets");
   endtask
 
 
@@ -1623,6 +1633,7 @@
     longint epoch_cycle;
     logic [31:0] epochs[1];
     power_up();
+    expect_status_all(1'b1, "first status frames after power-up");
     configure("oddepoch");
     $readmemh("tests/cases/oddepoch/epochs.hex", epochs);
     pulse_epoch(cycle + 2);
@@ -1662,6 +1673,422 @@
     expect_restart(restart_q + EPOCH_RESTART);
     to_cycle(restart_q + L1_FIRST + L2_SAMPLE_CYCLES + 1);
     ring_expect(MASTER, REG_ALIGN_ERR, 16'hffff, 16'h0000);
+    expect_status_all(1'b0, "status frames at the end");
+  endtask
+
+  // clock edges, measured once, for placing a clk reset against the ring cycles
+  clock_edges_t clk_edges;
+  clock_edges_t ring_edges;
+  longint rst_fall_ps;
+  longint rst_rise_ps;
+
+  // through a real, since Verilator rounds $realtime to the time unit inside a cast
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  initial begin
+    @(posedge clk);
+    clk_edges.first_ps = now_ps();
+    @(posedge clk);
+    clk_edges.period_ps = now_ps() - clk_edges.first_ps;
+  end
+
+  initial begin
+    @(posedge ring_clk);
+    ring_edges.first_ps = now_ps();
+    @(posedge ring_clk);
+    ring_edges.period_ps = now_ps() - ring_edges.first_ps;
+  end
+
+  always @(negedge rst_n) begin
+    rst_fall_ps = now_ps();
+  end
+
+  always @(posedge rst_n) begin
+    rst_rise_ps = now_ps();
+  end
+
+  function automatic clk_window_t last_window();
+    return clk_window(clk_edges, ring_edges, rst_fall_ps, rst_rise_ps, RESET_STAGES);
+  endfunction
+
+  function automatic bit clear_of_ring_edges(input longint at_ps);
+    longint previous;
+    previous = edge_ps(ring_edges, edges_by(ring_edges, at_ps));
+    return at_ps - previous >= 50 && previous + ring_edges.period_ps - at_ps >= 50;
+  endfunction
+
+  // rst_n assertion for registers falling on clk edge edge_in_f of a ring cycle f from the given one on.
+  // A register edge within 50 ps of a ring edge is avoided, since there the outcome rests on event order.
+  function automatic longint plan_clk_reset(input longint from, input int edge_in_f, output clk_window_t window);
+    longint f;
+    longint low_ps;
+    longint assert_ps;
+    longint release_ps;
+    f = from;
+    while (1) begin
+      low_ps = edge_after(clk_edges, edge_ps(ring_edges, f), edge_in_f);
+      assert_ps = low_ps - (RESET_STAGES - 1) * clk_edges.period_ps - clk_edges.period_ps / 2;
+      release_ps = assert_ps + RESET_NS * 1000;
+      window = clk_window(clk_edges, ring_edges, assert_ps, release_ps, RESET_STAGES);
+      if (assert_ps > now_ps() + clk_edges.period_ps && window.f == f && window.edge_in_f == edge_in_f
+          && clear_of_ring_edges(low_ps) && clear_of_ring_edges(edge_after(clk_edges, release_ps, RESET_STAGES))) begin
+        return assert_ps;
+      end
+      f++;
+    end
+  endfunction
+
+  task automatic to_falling_clk_edge(input longint at_ps);
+    #(real'(at_ps - now_ps() - clk_edges.period_ps / 4) / 1000.0);
+    @(negedge clk);
+    if (now_ps() != at_ps) begin
+      fail($sformatf("bench schedule: clk falls at %0d ps, planned for %0d ps", now_ps(), at_ps));
+    end
+  endtask
+
+  function automatic logic [3:0] node_of(input int index);
+    return index == NUM_PARTS ? MASTER : 4'(index);
+  endfunction
+
+  // status frames back to back, bit 8 of the masks for the master
+  // A flag must be set where must has its bit set, and clear where may has it clear.
+  task automatic expect_status_train(input logic [8:0] nodes, input logic [8:0] must, input logic [8:0] may,
+                                     input string what);
+    int ids[9];
+    longint h;
+    string expected;
+    h = ring_slot();
+    for (int k = 0; k <= NUM_PARTS; k++) begin
+      if (nodes[k]) begin
+        ids[k] = host.post_at(h, node_of(k), RING_CMD_STATUS, 16'h0000, 16'h0000);
+        h += 3;
+      end
+    end
+    for (int k = 0; k <= NUM_PARTS; k++) begin
+      if (nodes[k]) begin
+        host.wait_frame(ids[k]);
+        if (!host.frames[ids[k]].returned || host.busy_flag(ids[k])
+            || host.error_flag(ids[k]) && !may[k] || !host.error_flag(ids[k]) && must[k]) begin
+          expected = "clear";
+          if (must[k]) begin
+            expected = "set";
+          end else if (may[k]) begin
+            expected = "set or clear";
+          end
+          fail($sformatf("%s: status of node %0d returned %h, expected error %s", what, node_of(k),
+                         host.frames[ids[k]].header_out, expected));
+        end
+      end
+    end
+    host.gap(NODE_SPACING);
+  endtask
+
+  task automatic expect_status_all(input bit lost, input string what);
+    expect_status_train('1, {9{lost}}, {9{lost}}, what);
+  endtask
+
+  function automatic int node_index(input logic [3:0] node);
+    return node == MASTER ? NUM_PARTS : int'(node);
+  endfunction
+
+  // flags after the stream around the last clk reset
+  task automatic expect_status_after_stream(input string what);
+    clk_window_t window;
+    logic [3:0] outcomes;
+    logic [8:0] must;
+    logic [8:0] may;
+    int k;
+    window = last_window();
+    must = '0;
+    may = '0;
+    foreach (stream[i]) begin
+      k = node_index(stream[i].node);
+      outcomes = allowed_outcomes(window, host.frames[stream[i].id].sent_cycle + ring_distance(stream[i].node));
+      if (outcomes[ABSORBED] || outcomes[DROPPED]) begin
+        may[k] = 1'b1;
+        if (!outcomes[PERFORMED] && !outcomes[REFUSED]) begin
+          must[k] = 1'b1;
+        end
+      end
+    end
+    expect_status_train('1, must, may, what);
+  endtask
+
+  // rst_n with frames around it and writes refused in the error window
+  task automatic clk_reset_with_traffic();
+    clk_window_t window;
+    longint assert_ps;
+    longint sent;
+    logic [3:0] writes[4] = '{4'd6, 4'd2, MASTER, 4'd1};
+    int write_ids[$];
+    int ids[$];
+    assert_ps = plan_clk_reset(ring_slot() + 12, 5, window);
+    for (int i = -4; i <= 3; i++) begin
+      sent = window.f + 3 * i;
+      if (i >= -1 && i <= 2) begin
+        if (allowed_outcomes(window, sent + ring_distance(writes[i + 1])) != 4'(1 << REFUSED)) begin
+          fail($sformatf("bench schedule: write to node %0d in %0d is not in the error window from %0d to %0d",
+                         writes[i + 1], sent + ring_distance(writes[i + 1]), window.f + 2, window.g + 1));
+        end
+        write_ids.push_back(host.post_at(sent, writes[i + 1], RING_CMD_WRITE, {8'h00, REG_SCRATCH}, fresh_value()));
+      end else begin
+        ids.push_back(host.post_at(sent, i % 2 == 0 ? 4'd12 : 4'(i + 5), i % 2 == 0 ? RING_CMD_WRITE : RING_CMD_COLLECT,
+                                   {8'h00, REG_SCRATCH}, fresh_value()));
+      end
+    end
+    to_falling_clk_edge(assert_ps);
+    clk_reset_pulse_now();
+    wait_frames(ids);
+    wait_frames(write_ids);
+    foreach (write_ids[i]) begin
+      expect_flags(write_ids[i], 1'b0, 1'b1, $sformatf("write to node %0d in the error window", writes[i]));
+    end
+    host.gap(NODE_SPACING);
+  endtask
+
+  // Writes and reads that meet one clk reset, one per node, each with a status frame after the reset.
+  // Headers in f-3 to f+2 get another status frame in h+5, which reports a dropped request but not yet
+  // an absorbed one.
+  typedef struct {
+    logic [3:0]  node;
+    int          offset;
+    bit          read;
+    logic [15:0] value;
+    longint      h;
+    int          request_id;
+    int          early_id;
+    int          after_id;
+  } lost_point_t;
+
+  lost_point_t points[$];
+
+  function automatic int slot_of(input lost_point_t point);
+    return point.offset - ring_distance(point.node);
+  endfunction
+
+  task automatic lost_batch(input int edge_in_f);
+    clk_window_t window;
+    longint assert_ps;
+    longint first;
+    longint next;
+    longint starts[$];
+    logic [15:0] header;
+    int setup[$];
+    int frames[$];
+    int after[$];
+    int collects[9];
+    int readbacks[9];
+    int statuses[9];
+    int primes[9];
+    int k;
+    bit valid;
+    logic [15:0] data;
+
+    // register values, and the ID register held by each reading node
+    first = ring_slot();
+    next = first;
+    foreach (points[i]) begin
+      points[i].value = fresh_value();
+      setup.push_back(host.post_at(next, points[i].node, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, points[i].value));
+      next += 3;
+    end
+    next += NODE_SPACING - 3;
+    first = next;
+    foreach (points[i]) begin
+      if (points[i].read) begin
+        setup.push_back(host.post_at(next, points[i].node, RING_CMD_READ, {8'h00, REG_ID}, 16'h0000));
+        next += 3;
+      end
+    end
+    next = next < first + COLLECT_READY ? first + COLLECT_READY : next;
+    foreach (points[i]) begin
+      primes[i] = -1;
+      if (points[i].read) begin
+        primes[i] = host.post_at(next, points[i].node, RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0000);
+        next += 3;
+      end
+    end
+
+    // requests and early status frames in the order they enter the ring, 2i the request of point i
+    first = ring_slot();
+    foreach (points[i]) begin
+      if (ring_slot() - slot_of(points[i]) > first) begin
+        first = ring_slot() - slot_of(points[i]);
+      end
+    end
+    assert_ps = plan_clk_reset(first, edge_in_f, window);
+    foreach (points[i]) begin
+      points[i].h = window.f + points[i].offset;
+      points[i].early_id = -1;
+      starts.push_back(window.f + slot_of(points[i]));
+      starts.push_back(window.f + slot_of(points[i]) + 5);
+      frames.push_back(2 * i);
+      if (early_status(points[i].offset)) begin
+        frames.push_back(2 * i + 1);
+      end
+    end
+    frames.sort() with (starts[item]);
+    foreach (frames[j]) begin
+      k = frames[j] / 2;
+      if (frames[j] % 2 == 0) begin
+        points[k].request_id = host.post_at(starts[frames[j]], points[k].node,
+                                            points[k].read ? RING_CMD_READ : RING_CMD_WRITE, {8'h00, REG_SCRATCH},
+                                            points[k].value);
+      end else begin
+        points[k].early_id = host.post_at(starts[frames[j]], points[k].node, RING_CMD_STATUS, 16'h0000, 16'h0000);
+      end
+    end
+    to_falling_clk_edge(assert_ps);
+    clk_reset_pulse_now();
+    wait_frames(setup);
+    foreach (points[i]) begin
+      host.wait_frame(points[i].request_id);
+      if (points[i].early_id >= 0) begin
+        host.wait_frame(points[i].early_id);
+      end
+      if (primes[i] >= 0) begin
+        host.wait_frame(primes[i]);
+        expect_collect(primes[i], 1'b1, points[i].node == MASTER ? 16'h0008 : 16'(points[i].node),
+                       $sformatf("collect of node %0d before a clk reset", points[i].node));
+      end
+    end
+    foreach (setup[i]) begin
+      expect_flags(setup[i], 1'b0, 1'b0, "request before a clk reset");
+    end
+    if (host.cycle < window.g + 3) begin
+      to_ring_cycle(window.g + 3);
+    end
+
+    // register reads, collects, status frames, then the collects of the register reads
+    next = ring_slot();
+    foreach (points[i]) begin
+      if (!points[i].read) begin
+        after.push_back(host.post_at(next, points[i].node, RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0000));
+        next += 3;
+      end
+    end
+    foreach (points[i]) begin
+      if (points[i].read) begin
+        collects[i] = host.post_at(next, points[i].node, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0000);
+        next += 3;
+      end
+    end
+    foreach (points[i]) begin
+      statuses[i] = host.post_at(next, points[i].node, RING_CMD_STATUS, 16'h0000, 16'h0000);
+      next += 3;
+    end
+    foreach (points[i]) begin
+      if (!points[i].read) begin
+        readbacks[i] = host.post_at(next, points[i].node, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0000);
+        next += 3;
+      end
+    end
+    wait_frames(after);
+    foreach (after[i]) begin
+      expect_flags(after[i], 1'b0, 1'b0, "read after a clk reset");
+    end
+
+    foreach (points[i]) begin
+      if (points[i].read) begin
+        host.wait_frame(collects[i]);
+        valid = host.valid_flag(collects[i]);
+        data = host.frames[collects[i]].data_out;
+      end else begin
+        host.wait_frame(readbacks[i]);
+        valid = host.valid_flag(readbacks[i]);
+        data = host.frames[readbacks[i]].data_out;
+      end
+      host.wait_frame(statuses[i]);
+      header = host.frames[points[i].request_id].header_out;
+      note($sformatf("lost sweep: node %0d %s in %s, clk edge %0d, f %0d, g %0d: header %h, status %0d %0d, valid %0d data %h",
+                     points[i].node, request_name(points[i].read), cycle_name("f", points[i].offset), edge_in_f, window.f, window.g, header,
+                     points[i].early_id >= 0 && host.error_flag(points[i].early_id), host.error_flag(statuses[i]),
+                     valid, data));
+      judge_outcome($sformatf("node %0d %s in %s, reset register on clk edge %0d of f", points[i].node,
+                              request_name(points[i].read), cycle_name("f", points[i].offset), edge_in_f),
+                    window, points[i].h, points[i].read, header,
+                    points[i].early_id >= 0 && host.error_flag(points[i].early_id), host.error_flag(statuses[i]),
+                    valid, data, points[i].value, points[i].node == MASTER ? 16'h0008 : 16'(points[i].node));
+    end
+    host.gap(NODE_SPACING);
+  endtask
+
+  // Every offset from f-5 to g+2 and one beyond, a write and a read each, spread over four nodes. A
+  // batch takes one point per node, with frames that keep apart at ring_in.
+  localparam int LOST_EDGES[3] = '{1, 3, 4};
+  localparam int LOST_FIRST = -5;
+  localparam int LOST_LAST = 11;
+  localparam logic [3:0] LOST_NODES[4] = '{MASTER, 4'd2, 4'd5, 4'd7};
+
+  function automatic bit early_status(input int offset);
+    return offset >= -3 && offset <= 2;
+  endfunction
+
+  function automatic bit slots_free(input bit [63:0] used, input int slot, input bit early);
+    for (int i = 0; i < 3; i++) begin
+      if (used[slot + 20 + i] || early && used[slot + 25 + i]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic lost_sweep(input int turn, input int edge_in_f);
+    lost_point_t pending[$];
+    lost_point_t point;
+    bit [63:0] used;
+    bit [8:0] busy_nodes;
+    bit placed;
+    int index;
+    for (int offset = LOST_FIRST; offset <= LOST_LAST; offset++) begin
+      for (int read = 0; read < 2; read++) begin
+        point.offset = offset;
+        point.read = read[0];
+        pending.push_back(point);
+      end
+    end
+    index = turn;
+    while (pending.size() != 0) begin
+      points.delete();
+      used = '0;
+      busy_nodes = '0;
+      for (int i = 0; i < pending.size(); i++) begin
+        placed = 1'b0;
+        for (int n = 0; n < 4 && !placed; n++) begin
+          point = pending[i];
+          point.node = LOST_NODES[(index + n) % 4];
+          if (!busy_nodes[node_index(point.node)] && slots_free(used, slot_of(point), early_status(point.offset))) begin
+            for (int j = 0; j < 3; j++) begin
+              used[slot_of(point) + 20 + j] = 1'b1;
+              used[slot_of(point) + 25 + j] |= early_status(point.offset);
+            end
+            busy_nodes[node_index(point.node)] = 1'b1;
+            points.push_back(point);
+            pending.delete(i);
+            i--;
+            index++;
+            placed = 1'b1;
+          end
+        end
+      end
+      lost_batch(edge_in_f);
+    end
+  endtask
+
+  task automatic run_lost();
+    power_up();
+    to_ring_cycle(host.cycle + 8);
+    clk_reset_with_traffic();
+    expect_status_all(1'b1, "first status frames, after power-up and rst_n");
+    expect_status_all(1'b0, "second status frames");
+    foreach (LOST_EDGES[e]) begin
+      lost_sweep(e, LOST_EDGES[e]);
+    end
+    expect_status_all(1'b0, "status frames at the end");
   endtask
 
   // watchdog and dispatch
@@ -1696,6 +2123,7 @@
       "updates": run_updates();
       "upd_epoch": run_upd_epoch();
       "epochs": run_epochs();
+      "lost": run_lost();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
