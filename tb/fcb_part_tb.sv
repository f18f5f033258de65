`timescale 1ns/1ps

module fcb_part_tb;

  import fcb_pkg::*;
  import bench_pkg::*;

  // cycle offsets at the partition pins
  localparam int EPOCH_TO_RESTART = 1 + EPOCH_RESTART;
  localparam int RESET_TO_RESTART = 1 + INIT_RESTART;
  localparam int BIST_TO_DONE = 1 + BIST_RESTART;
  localparam int L1_FIRST = L1_OUT_PHASE + 1;
  localparam int L2_FIRST = L2_OUT_PHASE + 1;
  localparam int UPDATE_GAP = 8;

  // minimum resets at the partition pins
  localparam int RESET_CYCLES = 36;
  localparam int POWER_UP_NS = 80;

  localparam int NODE_SPACING = 8;
  localparam int COLLECT_READY = 6;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FAIL_MACRO = 8'h03;
  localparam logic [7:0] REG_FAIL_ADDR = 8'h04;

  // results of the stuck bit that the mbist_fault run gives with +sram_stuck (word 37 of u_state_l2 and
  // u_coef), where the state macro fails first because its sequencer reaches word 37 sooner
  localparam logic [15:0] FAULT_MACROS = 16'h0012;
  localparam logic [15:0] FAULT_RECORD = 16'h8125;

  real clk_period;
  real ring_period;
  string test;
  int seed;
  bit verbose;

  logic                   clk;
  logic                   ring_clk;
  logic                   rst_n;
  logic                   ring_rst_n;
  logic [2:0]             part_id;
  logic                   epoch;
  logic                   upd_valid;
  logic [127:0]           upd_data;
  logic                   bist_start;
  logic                   bist_done;
  logic                   bist_fail;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_en;
  logic                   test_mode;
  logic [31:0]            l1_iq;
  logic                   l1_valid;
  logic [31:0]            l2_iq;
  logic                   l2_valid;
  logic [15:0]            ring_in_data;
  logic                   ring_in_frame;
  logic [15:0]            ring_out_data;
  logic                   ring_out_frame;

  fcb_part dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .part_id        (part_id),
    .epoch          (epoch),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .l1_iq          (l1_iq),
    .l1_valid       (l1_valid),
    .l2_iq          (l2_iq),
    .l2_valid       (l2_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  ring_host #(.LATENCY(1)) host (
    .ring_clk  (ring_clk),
    .in_data   (ring_in_data),
    .in_frame  (ring_in_frame),
    .out_data  (ring_out_data),
    .out_frame (ring_out_frame)
  );

  stream_check #(.NAME("l1"), .ELEMENTS(1), .PERIOD(L1_SAMPLE_CYCLES)) l1_check (
    .clk   (clk),
    .valid (l1_valid),
    .iq    (l1_iq)
  );

  stream_check #(.NAME("l2"), .ELEMENTS(1), .PERIOD(L2_SAMPLE_CYCLES)) l2_check (
    .clk   (clk),
    .valid (l2_valid),
    .iq    (l2_iq)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.992;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ring_period = 10.0;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1.0 + real'(seed % 13) * 0.61);
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  // Inputs change only at falling edges, because a change at the sampling edge races with the design
  // in some simulators. A process woken by a rising edge sees the number of the cycle that edge ends.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic to_cycle(input longint target);
    if (cycle >= target) begin
      fail($sformatf("bench schedule: cycle %0d is already past", target));
    end
    while (cycle < target - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic to_ring_cycle(input longint target);
    while (host.cycle < target - 1) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
  endtask

  function automatic void note(input string message);
    if (verbose) begin
      $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // updates as the top sends them
  longint last_update;
  longint quiet_until;

  task automatic update_at(input longint target, input logic [127:0] word);
    if (target < last_update + UPDATE_GAP) begin
      fail($sformatf("bench schedule: update in cycle %0d too close to the last", target));
    end
    to_cycle(target);
    upd_valid = 1'b1;
    upd_data = word;
    last_update = target;
    @(negedge clk);
    upd_valid = 1'b0;
  endtask

  task automatic update_next(input logic [127:0] word);
    longint target;
    target = cycle + 1;
    if (target < last_update + UPDATE_GAP) begin
      target = last_update + UPDATE_GAP;
    end
    if (target < quiet_until) begin
      target = quiet_until;
    end
    update_at(target, word);
  endtask

  // Partition 0's view of a case is every word whose mask selects it, moved to this partition.
  function automatic logic [127:0] for_this_partition(input logic [127:0] word);
    logic [7:0] mask;
    mask = word[UPD_MASK_LSB +: 8];
    mask[part_id] = word[UPD_MASK_LSB];
    if (part_id != 0) begin
      mask[0] = 1'b0;
    end
    word[UPD_MASK_LSB +: 8] = mask;
    return word;
  endfunction

  task automatic configure(input string name, input int first = 0);
    load_updates($sformatf("tests/cases/%s/updates.hex", name));
    for (int i = first; i < update_count; i++) begin
      update_next(for_this_partition(update_words[i]));
    end
    to_cycle(cycle + 2 * UPDATE_GAP);
  endtask

  function automatic logic [127:0] enables(input logic [1:0] bands);
    return update_word(8'hff, TABLE_CTRL, 2'd0, 8'd0, {62'd0, bands});
  endfunction

  task automatic pulse_epoch(input longint target);
    to_cycle(target);
    note($sformatf("epoch at the pin in cycle %0d", target));
    epoch = 1'b1;
    @(negedge clk);
    epoch = 1'b0;
  endtask

  // streams
  longint restart_q;

  function automatic void expect_restart(input longint q);
    note($sformatf("restart expected in cycle %0d", q));
    restart_q = q;
    quiet_until = q;
    l1_check.restart_at(q, L1_FIRST);
    l2_check.restart_at(q, L2_FIRST);
  endfunction

  function automatic void halt_streams(input longint from);
    l1_check.halt(from);
    l2_check.halt(from);
  endfunction

  function automatic void compare_after_restart(input string name);
    l1_check.load($sformatf("tests/cases/%s/part_l1_expected.hex", name));
    l2_check.load($sformatf("tests/cases/%s/part_l2_expected.hex", name));
    l1_check.compare_at_restart = 1'b1;
    l2_check.compare_at_restart = 1'b1;
    l1_check.expect_zero = 1'b0;
    l2_check.expect_zero = 1'b0;
  endfunction

  function automatic void stop_comparing();
    l1_check.compare_at_restart = 1'b0;
    l2_check.compare_at_restart = 1'b0;
    l1_check.comparing = 1'b0;
    l2_check.comparing = 1'b0;
  endfunction

  function automatic void expect_silence(input bit on);
    l1_check.expect_zero = on;
    l2_check.expect_zero = on;
  endfunction

  task automatic wait_compared(input int l1_samples, input int l2_samples);
    while (l1_check.next_sample < l1_samples || l2_check.next_sample < l2_samples) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic wait_samples(input int l1_samples, input int l2_samples);
    while (l1_check.valids < l1_samples || l2_check.valids < l2_samples) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic epoch_odd();
    longint target;
    target = cycle + 4;
    if ((target + 1 - restart_q) % 2 == 0) begin
      target++;
    end
    pulse_epoch(target);
    expect_restart(target + EPOCH_TO_RESTART);
  endtask

  // MBIST status at the pins
  longint done_due;
  bit     done_checked;
  bit     fail_expected;

  always @(posedge clk) begin
    if (done_checked) begin
      if ($isunknown({bist_done, bist_fail})) begin
        fail($sformatf("bist_done and bist_fail are %b%b in cycle %0d", bist_done, bist_fail, cycle));
      end
      if (bist_fail === 1'b1 && !fail_expected) begin
        fail($sformatf("bist_fail high in cycle %0d", cycle));
      end
      if (done_due >= 0 && cycle >= done_due && fail_expected && bist_fail !== 1'b1) begin
        fail($sformatf("bist_fail low in cycle %0d after a failing run", cycle));
      end
      if (done_due >= 0 && cycle < done_due && bist_done === 1'b1) begin
        fail($sformatf("bist_done high in cycle %0d, due in %0d", cycle, done_due));
      end
      if (done_due >= 0 && cycle == done_due && bist_done !== 1'b1) begin
        fail($sformatf("bist_done low in cycle %0d, when it is due", cycle));
      end
    end
  end

  // resets
  longint clk_release;
  longint clk_assert;
  longint ring_release;

  task automatic power_up();
    #(POWER_UP_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = host.cycle;
    host.resume(ring_release + 1);
    @(negedge clk);
    rst_n = 1'b1;
    clk_release = cycle;
    expect_restart(clk_release + RESET_TO_RESTART);
    expect_silence(1'b1);
    l1_check.checking = 1'b1;
    l2_check.checking = 1'b1;
    done_checked = 1'b1;
  endtask

  task automatic clk_reset_pulse();
    @(negedge clk);
    clk_reset_now();
  endtask

  task automatic clk_reset_now();
    rst_n = 1'b0;
    clk_assert = cycle;
    halt_streams(clk_assert + 2);
    quiet_until = 64'h7fff_ffff_ffff_ffff;
    note($sformatf("rst_n falls in ring cycle %0d", host.cycle));
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    clk_release = cycle;
    note($sformatf("rst_n rises in ring cycle %0d", host.cycle));
    expect_restart(clk_release + RESET_TO_RESTART);
    expect_silence(1'b1);
    stop_comparing();
  endtask

  // ring access
  int unique_value = 16'h2000;

  function automatic logic [15:0] fresh_value();
    unique_value = (unique_value + 16'h0163) & 16'hffff;
    if (unique_value == 0) begin
      unique_value = 16'h0163;
    end
    return 16'(unique_value);
  endfunction

  function automatic logic [3:0] node();
    return {1'b0, part_id};
  endfunction

  function automatic longint ring_slot();
    return host.queue_end() + 4;
  endfunction

  task automatic wait_frames(input int ids[$]);
    foreach (ids[i]) begin
      host.wait_frame(ids[i]);
    end
  endtask

  function automatic void expect_flags(input int id, input bit busy, input bit error, input string what);
    if (!host.frames[id].returned) begin
      fail($sformatf("%s: frame did not return", what));
    end else if (host.busy_flag(id) != busy || host.error_flag(id) != error) begin
      fail($sformatf("%s: header returned as %h, expected busy %0d and error %0d", what,
                     host.frames[id].header_out, busy, error));
    end
  endfunction

  function automatic void expect_collect(input int id, input bit valid, input logic [15:0] value,
                                         input string what);
    if (!host.frames[id].returned) begin
      fail($sformatf("%s: collect did not return", what));
    end else if (host.valid_flag(id) != valid || (valid && host.frames[id].data_out !== value)) begin
      fail($sformatf("%s: collect returned header %h data %h, expected valid %0d data %h", what,
                     host.frames[id].header_out, host.frames[id].data_out, valid, value));
    end
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    int id;
    host.write(node(), address, data, id);
    if (!host.accepted(id)) begin
      fail($sformatf("ring write to register %0d returned %h", address, host.frames[id].header_out));
    end
    host.gap(NODE_SPACING - 3);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] expected);
    logic [15:0] value;
    bit ok;
    host.read(node(), address, value, ok);
    if (!ok) begin
      fail($sformatf("ring read of register %0d returned no value", address));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %0d reads %h, expected %h under mask %h", address, value, expected, mask));
    end
    host.gap(NODE_SPACING - 3);
  endtask

  task automatic write_write_write(input int spacing);
    logic [15:0] values[3];
    int ids[$];
    bit accepted[3];
    longint h;
    logic [15:0] expected;
    h = ring_slot();
    for (int i = 0; i < 3; i++) begin
      values[i] = fresh_value();
      ids.push_back(host.post_at(h + i * spacing, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, values[i]));
    end
    wait_frames(ids);
    accepted[0] = 1'b1;
    accepted[1] = spacing >= NODE_SPACING;
    accepted[2] = accepted[1] ? 1'b1 : 2 * spacing >= NODE_SPACING;
    expected = values[0];
    for (int i = 0; i < 3; i++) begin
      expect_flags(ids[i], !accepted[i], 1'b0, $sformatf("write %0d of three at spacing %0d", i, spacing));
      if (accepted[i]) begin
        expected = values[i];
      end
    end
    host.gap(NODE_SPACING);
    ring_expect(REG_SCRATCH, 16'hffff, expected);
  endtask

  task automatic read_read(input int spacing);
    logic [15:0] scratch;
    int ids[$];
    int early;
    int late;
    longint h;
    scratch = fresh_value();
    ring_write(REG_SCRATCH, scratch);
    h = ring_slot();
    ids.push_back(host.post_at(h, node(), RING_CMD_READ, {8'h00, REG_ID}, 16'h0));
    ids.push_back(host.post_at(h + spacing, node(), RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0));
    early = host.post_at(h + spacing + 3, node(), RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0);
    late = host.post_at(h + spacing + 3 + COLLECT_READY, node(), RING_CMD_COLLECT, {8'h00, REG_SCRATCH},
                        16'h0);
    wait_frames(ids);
    host.wait_frame(early);
    host.wait_frame(late);
    expect_flags(ids[0], 1'b0, 1'b0, "first read");
    expect_flags(ids[1], spacing < NODE_SPACING, 1'b0, $sformatf("second read at spacing %0d", spacing));
    if (spacing >= NODE_SPACING) begin
      expect_collect(early, 1'b0, 16'h0, "collect three cycles after a read");
      expect_collect(late, 1'b1, scratch, "collect of the second read");
    end else begin
      expect_collect(late, 1'b1, {13'd0, part_id}, "collect after a refused read");
    end
    host.gap(NODE_SPACING);
  endtask

  task automatic write_read(input int spacing);
    logic [15:0] before_value;
    logic [15:0] value;
    int write_id;
    int read_id;
    int collect_id;
    longint h;
    before_value = fresh_value();
    ring_write(REG_SCRATCH, before_value);
    ring_expect(REG_SCRATCH, 16'hffff, before_value);
    value = fresh_value();
    h = ring_slot();
    write_id = host.post_at(h, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
    read_id = host.post_at(h + spacing, node(), RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0);
    collect_id = host.post_at(h + spacing + NODE_SPACING + COLLECT_READY, node(), RING_CMD_COLLECT,
                              {8'h00, REG_SCRATCH}, 16'h0);
    host.wait_frame(write_id);
    host.wait_frame(read_id);
    host.wait_frame(collect_id);
    expect_flags(write_id, 1'b0, 1'b0, "write before a read");
    expect_flags(read_id, spacing < NODE_SPACING, 1'b0, $sformatf("read %0d after a write", spacing));
    expect_collect(collect_id, 1'b1, spacing < NODE_SPACING ? before_value : value,
                   $sformatf("collect after write and read at spacing %0d", spacing));
    host.gap(NODE_SPACING);
    ring_expect(REG_SCRATCH, 16'hffff, value);
  endtask

  // frames for other nodes, and a status frame, which returns the lost flag
  task automatic passing_frames(input bit lost);
    int ids[$];
    longint h;
    h = ring_slot();
    for (int other = 0; other < 16; other++) begin
      if (other != node()) begin
        ids.push_back(host.post_at(h + 3 * ids.size(), 4'(other), 2'(other), 16'h0001, fresh_value()));
      end
    end
    ids.push_back(host.post_at(h + 3 * ids.size(), node(), RING_CMD_STATUS, 16'h0001, fresh_value()));
    wait_frames(ids);
    foreach (ids[i]) begin
      expect_flags(ids[i], 1'b0, i == ids.size() - 1 ? lost : 1'b0, $sformatf("frame %0d that the node passes", i));
      if (host.valid_flag(ids[i])) begin
        fail("a frame for another node returned valid");
      end
    end
    host.gap(NODE_SPACING);
  endtask

  // Frames run back to back around rst_n, and the node is addressed every 9 ring cycles. What it accepts
  // after the reset stands, and what it refused is never performed.
  int errors_seen;
  int stream_ids[$];
  logic [15:0] stream_values[$];

  task automatic frames_around_clk_reset(input int step);
    longint first;
    stream_ids.delete();
    stream_values.delete();
    first = ring_slot();
    for (int i = 0; i < 14; i++) begin
      stream_values.push_back(fresh_value());
      stream_ids.push_back(host.post_at(first + 9 * i, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH},
                                        stream_values[i]));
      void'(host.post_at(first + 9 * i + 3, 4'(part_id + 1), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, 16'h0));
      void'(host.post_at(first + 9 * i + 6, 4'(part_id + 2), RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0));
    end
    to_ring_cycle(first + 20 + step);
    #(real'(step) * 2.9);
    clk_reset_pulse();
  endtask

  task automatic judge_stream();
    logic [15:0] expected;
    bit accepted_after_error;
    bit error_seen;
    wait_frames(stream_ids);
    expected = 16'h0000;
    accepted_after_error = 1'b0;
    error_seen = 1'b0;
    foreach (stream_ids[i]) begin
      note($sformatf("write %h in ring cycle %0d returned %h", stream_values[i],
                     host.frames[stream_ids[i]].sent_cycle, host.frames[stream_ids[i]].header_out));
      if (host.busy_flag(stream_ids[i])) begin
        fail("a write at the minimum spacing was refused busy");
      end else if (host.error_flag(stream_ids[i])) begin
        errors_seen++;
        error_seen = 1'b1;
        expected = 16'h0000;
        if (accepted_after_error) begin
          fail("a write was refused with error after the node accepted one following the reset");
        end
      end else begin
        expected = stream_values[i];
        if (error_seen) begin
          accepted_after_error = 1'b1;
        end
      end
    end
    ring_expect(REG_SCRATCH, 16'hffff, expected);
    expect_status_after(stream_ids, last_window(), "status frame after writes around rst_n");
  endtask

  // First accesses after rst_n. The epoch comes in the first cycle after the pin (variant 0), in the
  // last cycle of the clearing pass (1), in the first cycle after it (2) or with its restart (3). The
  // update comes in the first cycle after the clearing pass.
  task automatic after_clk_reset(input int variant, input logic [127:0] word);
    longint reset_end;
    reset_end = clk_release + 1;
    if (variant == 0) begin
      pulse_epoch(clk_release + 1);
    end
    to_cycle(reset_end + INIT_RESTART - 3);
    epoch = variant == 1;
    @(negedge clk);
    epoch = variant == 2;
    if (variant == 2) begin
      expect_restart(reset_end + INIT_RESTART - 1 + EPOCH_RESTART);
    end
    upd_valid = 1'b1;
    upd_data = word;
    last_update = cycle;
    @(negedge clk);
    upd_valid = 1'b0;
    epoch = variant == 3;
    if (variant == 3) begin
      expect_restart(reset_end + INIT_RESTART + EPOCH_RESTART);
    end
    @(negedge clk);
    epoch = 1'b0;
    to_cycle(restart_q + L1_FIRST + 2 * L1_SAMPLE_CYCLES);
  endtask

  task automatic run_workload();
    power_up();
    configure("workload");
    epoch_odd();
    compare_after_restart("workload");
    to_cycle(restart_q + 2);
    expect_status(1'b1, "first status frame after power-up");
    ring_expect(REG_ID, 16'hffff, {13'd0, part_id});
    ring_expect(REG_STATUS, 16'h001f, 16'h0018);
    expect_status(1'b0, "status frame after register reads");
    wait_compared(l1_check.expected_count, l2_check.expected_count);
    print_figure("l1_cycles_per_sample", l1_check.first_valid, l1_check.last_valid, l1_check.valids,
                 l1_check.shortest, l1_check.longest, L1_SAMPLE_CYCLES);
    print_figure("l2_cycles_per_sample", l2_check.first_valid, l2_check.last_valid, l2_check.valids,
                 l2_check.shortest, l2_check.longest, L2_SAMPLE_CYCLES);
  endtask

  function automatic void print_figure(input string name, input longint first, input longint last,
                                       input longint count, input int shortest, input int longest,
                                       input int period);
    if (count < 2) begin
      fail($sformatf("%s: only %0d valids seen", name, count));
      return;
    end
    $display("FIGURE %s %0d", name, (last - first + (count - 1) / 2) / (count - 1));
    if (shortest != period || longest != period) begin
      fail($sformatf("%s: valid spacing from %0d to %0d cycles", name, shortest, longest));
    end
  endfunction

  task automatic state_lane_first();
    logic [127:0] word;
    for (int i = 0; i < update_count; i++) begin
      if (update_words[i][UPD_TABLE_LSB +: 4] == TABLE_STATE_L1) begin
        word = update_words[i];
        for (int j = i; j > 0; j--) begin
          update_words[j] = update_words[j - 1];
        end
        update_words[0] = word;
        return;
      end
    end
  endtask

  task automatic run_reset_clk();
    power_up();
    configure("channels");
    epoch_odd();
    expect_status(1'b1, "first status frame after power-up");
    errors_seen = 0;
    for (int step = 0; step < 4; step++) begin
      frames_around_clk_reset(step);
      after_clk_reset(step, enables(2'b11));
      judge_stream();
    end
    if (errors_seen == 0) begin
      fail("no ring request met the clk side in reset");
    end
    load_updates("tests/cases/channels/updates.hex");
    state_lane_first();
    clk_reset_pulse();
    after_clk_reset(0, for_this_partition(update_words[0]));
    for (int i = 1; i < update_count; i++) begin
      update_next(for_this_partition(update_words[i]));
    end
    to_cycle(cycle + 2 * UPDATE_GAP);
    epoch_odd();
    compare_after_restart("channels");
    wait_compared(180, 140);
  endtask

  // ring_out as sampled, also while the host does not check it
  logic [16:0] out_beats[64];

  always @(posedge ring_clk) begin
    out_beats[host.cycle % 64] <= {ring_out_frame, ring_out_data};
  end

  // ring_rst_n for one ring cycle, so that the node's ring reset register is low in h + offset + 1 only
  task automatic ring_reset_during_write(input int offset, inout logic [15:0] scratch);
    logic [15:0] value;
    logic [15:0] first_value;
    logic [16:0] left;
    longint h;
    longint first;
    int low;
    int write_id;
    int first_id;
    int read_id;
    int ids[$];
    value = fresh_value();
    h = ring_slot() + 12;
    read_id = host.post_at(h - 12, node(), RING_CMD_READ, {8'h00, REG_ID}, 16'h0);
    write_id = host.post_at(h, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
    to_ring_cycle(h + offset);
    ring_rst_n = 1'b0;
    host.suspend();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = host.cycle;
    host.resume(ring_release + 1);
    low = offset + 1;
    first = ring_release + 1;
    if (host.queue_end() > first) begin
      first = host.queue_end();
    end

    // nothing was launched if the register fell by h+2, so a read may come in the first cycle
    if (low <= 2) begin
      first_id = host.post_at(first, node(), RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0);
      ids.push_back(host.post_at(first + COLLECT_READY, node(), RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0));
    end else begin
      first_id = host.post_at(first, node(), RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0);
      ids.push_back(host.post_at(first + 3, node(), RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0));
    end
    ids.push_back(host.post_at(first + 9, node(), RING_CMD_STATUS, 16'h0000, 16'h0000));
    ids.push_back(host.post_at(first + 12, node(), RING_CMD_STATUS, 16'h0000, 16'h0000));
    host.wait_frame(first_id);
    wait_frames(ids);
    if (low <= 2) begin
      expect_flags(first_id, 1'b0, 1'b0, "read in the first ring cycle after a ring reset");
      expect_collect(ids[0], 1'b1, scratch, $sformatf("collect after a ring reset in h+%0d", low));
    end else begin
      expect_collect(first_id, 1'b0, 16'h0, "collect in the first ring cycle after a ring reset");
      expect_collect(ids[0], 1'b0, 16'h0, "second collect after a ring reset");
    end
    expect_flags(ids[1], 1'b0, 1'b1, $sformatf("status frame after a ring reset in h+%0d", low));
    expect_flags(ids[2], 1'b0, 1'b0, "second status frame after a ring reset");

    // the write header as it left the node in h+1
    left = out_beats[(h + 1) % 64];
    if (low <= 0 && left[16]) begin
      fail($sformatf("write header met by a ring reset left the node as %h", left[15:0]));
    end else if (low > 0 && left !== {1'b1, host.frames[write_id].header}) begin
      fail($sformatf("write header before a ring reset in h+%0d left as %b %h", low, left[16], left[15:0]));
    end
    host.gap(NODE_SPACING);
    ring_expect(REG_SCRATCH, 16'hffff, low >= 3 ? value : scratch);

    first_value = fresh_value();
    ring_write(REG_SCRATCH, first_value);
    ring_expect(REG_SCRATCH, 16'hffff, first_value);
    scratch = first_value;
  endtask

  task automatic run_reset_ring();
    logic [15:0] scratch;
    power_up();
    configure("channels");
    epoch_odd();
    compare_after_restart("channels");
    scratch = 16'h0000;
    for (int offset = -1; offset <= NODE_SPACING; offset++) begin
      ring_reset_during_write(offset, scratch);
    end
    wait_compared(180, 140);
  endtask

  task automatic run_ring();
    power_up();
    to_ring_cycle(host.cycle + 4);
    ring_expect(REG_ID, 16'hffff, {13'd0, part_id});
    for (int spacing = 3; spacing <= NODE_SPACING; spacing++) begin
      write_write_write(spacing);
    end
    read_read(3);
    read_read(NODE_SPACING - 1);
    read_read(NODE_SPACING);
    write_read(3);
    write_read(NODE_SPACING - 1);
    write_read(NODE_SPACING);
    passing_frames(1'b1);
    expect_status(1'b0, "second status frame of the ring run");
    errors_seen = 0;
    for (int step = 0; step < 3; step++) begin
      frames_around_clk_reset(step);
      judge_stream();
    end
    if (errors_seen == 0) begin
      fail("no ring request met the clk side in reset");
    end
  endtask

  // MBIST restarted part way, with an ignored epoch. With a stuck bit both runs fail, and the restart
  // must clear the first one's result.
  task automatic run_mbist(input bit faulty);
    longint start;
    power_up();
    to_cycle(restart_q + 4);

    bist_start = 1'b1;
    start = cycle + 1;
    done_due = start + BIST_TO_DONE - 1;
    halt_streams(start + 3);
    quiet_until = 64'h7fff_ffff_ffff_ffff;
    @(negedge clk);
    bist_start = 1'b0;
    fail_expected = faulty;
    to_cycle(start + 200);
    ring_expect(REG_STATUS, faulty ? 16'h0003 : 16'h0007, 16'h0001);
    pulse_epoch(start + 700);
    ring_expect(REG_STATUS, 16'h0007, faulty ? 16'h0005 : 16'h0001);

    to_cycle(start + 1500);
    bist_start = 1'b1;
    start = cycle + 1;
    done_due = start + BIST_TO_DONE - 1;
    @(negedge clk);
    bist_start = 1'b0;
    to_cycle(start + 8);
    if (bist_fail !== 1'b0 || bist_done !== 1'b0) begin
      fail($sformatf("bist_done and bist_fail are %b%b after a new start", bist_done, bist_fail));
    end
    to_cycle(done_due + 1);
    $display("FIGURE mbist_cycles %0d", done_due - start);
    expect_restart(done_due);
    ring_expect(REG_STATUS, 16'h0007, faulty ? 16'h0006 : 16'h0002);
    ring_expect(REG_FAIL_MACRO, 16'hffff, faulty ? FAULT_MACROS : 16'h0000);
    ring_expect(REG_FAIL_ADDR, 16'hffff, faulty ? FAULT_RECORD : 16'h0000);

    // Write every table but the signal states, so that a state word left set by the test would be heard.
    load_updates("tests/cases/channels/updates.hex");
    for (int i = 0; i < update_count; i++) begin
      if (update_words[i][UPD_TABLE_LSB +: 4] != TABLE_STATE_L1
          && update_words[i][UPD_TABLE_LSB +: 4] != TABLE_STATE_L2) begin
        update_next(for_this_partition(update_words[i]));
      end
    end
    to_cycle(cycle + 2 * UPDATE_GAP);
    epoch_odd();
    wait_samples(130, 100);

    // reset clears the results
    if (faulty) begin
      ring_expect(REG_STATUS, 16'h0007, 16'h0006);
      done_checked = 1'b0;
      clk_reset_pulse();
      fail_expected = 1'b0;
      done_checked = 1'b1;
      ring_expect(REG_STATUS, 16'h0006, 16'h0000);
      ring_expect(REG_FAIL_MACRO, 16'hffff, 16'h0000);
      ring_expect(REG_FAIL_ADDR, 16'hffff, 16'h0000);
    end
  endtask

  // A band reads u_bias only in block cycles 32 to 309, so a combiner word changed after that and put
  // back before the next block must never be heard.
  localparam int BIAS_CHANGE = 320;
  localparam int BIAS_RESTORE = 620;
  localparam logic [63:0] BIAS_OTHER = {-16'sd20000, 16'sd12000, 16'sd8000, -16'sd8000};

  task automatic bias_between_reads(input int slot);
    logic [127:0] words[4];
    logic [127:0] word;
    longint times[4];
    longint block;
    longint start;
    longint target;
    bit found;
    for (int band = 1; band <= 2; band++) begin
      found = 1'b0;
      for (int i = 0; i < update_count; i++) begin
        if (update_words[i][UPD_TABLE_LSB +: 4] == TABLE_BIAS
            && update_words[i][UPD_ADDR_LSB +: 8] == 8'(128 * (band - 1) + 4 * slot)) begin
          words[2 * band - 1] = for_this_partition(update_words[i]);
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("the case has no combiner word for slot %0d of L%0d", slot, band));
        return;
      end
      words[2 * band - 2] = words[2 * band - 1];
      words[2 * band - 2][63:0] = BIAS_OTHER;
      block = band == 1 ? L1_BLOCK_CYCLES : L2_BLOCK_CYCLES;
      start = restart_q + ((cycle + UPDATE_GAP - restart_q) / block + 1) * block;
      times[2 * band - 2] = start + BIAS_CHANGE;
      times[2 * band - 1] = start + BIAS_RESTORE;
    end

    // both bands in time order
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (times[j] < times[i]) begin
          target = times[i];
          times[i] = times[j];
          times[j] = target;
          word = words[i];
          words[i] = words[j];
          words[j] = word;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      target = times[i] < last_update + UPDATE_GAP ? last_update + UPDATE_GAP : times[i];
      block = words[i][UPD_ADDR_LSB + 7] ? L2_BLOCK_CYCLES : L1_BLOCK_CYCLES;
      note($sformatf("combiner word %0d written in cycle %0d of the block", words[i][UPD_ADDR_LSB +: 8],
                     (target - restart_q) % block));
      update_at(target, words[i]);
    end
  endtask

  // odd epoch and a combiner word changed between reads, then epochs over a visit
  task automatic run_epochs();
    longint target;
    logic [31:0] epochs[1];
    power_up();
    expect_status(1'b1, "first status frame after power-up");
    configure("oddepoch");
    $readmemh("tests/cases/oddepoch/epochs.hex", epochs);
    pulse_epoch(cycle + 2);
    expect_restart(cycle - 1 + EPOCH_TO_RESTART);
    target = restart_q + epochs[0] + 3;
    if ((target + 1 - restart_q) % 2 == 0) begin
      fail("the second epoch of the odd-epoch case does not reach the partition in an odd cycle");
    end
    pulse_epoch(target);
    expect_restart(target + EPOCH_TO_RESTART);
    compare_after_restart("oddepoch");
    bias_between_reads(3);
    wait_compared(180, 140);
    stop_comparing();

    for (int offset = 0; offset < L2_VISIT_CYCLES; offset++) begin
      target = restart_q + 40 + offset;
      while (target < cycle + 16) begin
        target += 126;
      end
      pulse_epoch(target - 1);
      expect_restart(target + EPOCH_RESTART);
      to_cycle(restart_q + L1_FIRST + 1);
    end
    target = restart_q + 44 - 1;
    pulse_epoch(target);
    pulse_epoch(target + 5);
    expect_restart(target + 5 + EPOCH_TO_RESTART);
    to_cycle(restart_q - 4);
    pulse_epoch(restart_q - 1);
    expect_restart(restart_q + EPOCH_RESTART);
    to_cycle(restart_q + L1_FIRST + L2_SAMPLE_CYCLES + 1);
    expect_status(1'b0, "status frame at the end");
  endtask

  // State updates in every cycle around visits, kept invisible so that the model still holds. Enabled
  // signals get their own lane 3 again, and disabled signals get any lanes 0 to 2.
  task automatic run_updates();
    logic [127:0] word;
    logic [127:0] gains[2][NUM_SIG];
    bit known[2][NUM_SIG];
    int period;
    int length;
    int band;
    int signal;
    longint read;
    longint target;
    power_up();
    load_updates("tests/cases/channels/updates.hex");
    for (int b = 0; b < 2; b++) begin
      for (int v = 0; v < NUM_SIG; v++) begin
        known[b][v] = 1'b0;
      end
    end
    for (int i = 0; i < update_count; i++) begin
      word = update_words[i];
      if (word[UPD_TABLE_LSB +: 4] <= TABLE_STATE_L2 && word[UPD_LANE_LSB +: 2] == 2'd3) begin
        gains[word[UPD_TABLE_LSB]][word[UPD_ADDR_LSB +: 6]] = for_this_partition(word);
        known[word[UPD_TABLE_LSB]][word[UPD_ADDR_LSB +: 6]] = 1'b1;
      end
    end
    configure("channels");
    epoch_odd();
    compare_after_restart("channels");

    // One arrival offset per visit, from eight before the state read to the write-back. The last two
    // sweeps update the next signal instead, whose write must not land on the visited one.
    for (int sweep = 0; sweep < 6; sweep++) begin
      band = sweep % 2;
      period = band == 0 ? L1_VISIT_CYCLES : L2_VISIT_CYCLES;
      length = band == 0 ? L1_BLOCK_CYCLES : L2_BLOCK_CYCLES;
      for (int offset = -8; offset <= 6; offset++) begin
        signal = sweep < 2 || sweep >= 4 ? offset + 8 : offset + 8 + 2 * NUM_CHAN;
        read = restart_q + 3 + period * signal;
        while (read + offset - 1 < cycle + 4 || read + offset - 1 < last_update + UPDATE_GAP) begin
          read += length;
        end
        target = read + offset - 1;
        if (sweep >= 4) begin
          word = gains[band][(signal + 1) % NUM_CHAN];
        end else if (sweep < 2 && known[band][signal]) begin
          word = gains[band][signal];
        end else begin
          word = update_word(8'hff, 4'(band), 2'((offset + 8) % 3), 8'(signal), {$urandom, $urandom});
        end
        update_at(target, word);
      end
    end
    wait_compared(180, 145);
  endtask

  // clock edges, measured once, for placing a clk reset against the ring cycles
  clock_edges_t clk_edges;
  clock_edges_t ring_edges;
  longint rst_fall_ps;
  longint rst_rise_ps;

  // through a real, since Verilator rounds $realtime to the time unit inside a cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    @(posedge clk);
    clk_edges.first_ps = now_ps();
    @(posedge clk);
    clk_edges.period_ps = now_ps() - clk_edges.first_ps;
  end

  initial begin
    @(posedge ring_clk);
    ring_edges.first_ps = now_ps();
    @(posedge ring_clk);
    ring_edges.period_ps = now_ps() - ring_edges.first_ps;
  end

  always @(negedge rst_n) begin
    rst_fall_ps = now_ps();
  end

  always @(posedge rst_n) begin
    rst_rise_ps = now_ps();
  end

  // the node's clk reset register is the partition's input register
  localparam int RESET_EDGE = 1;

  function automatic clk_window_t last_window();
    return clk_window(clk_edges, ring_edges, rst_fall_ps, rst_rise_ps, RESET_EDGE);
  endfunction

  function automatic bit clear_of_ring_edges(input longint at_ps);
    longint previous;
    previous = edge_ps(ring_edges, edges_by(ring_edges, at_ps));
    return at_ps - previous >= 50 && previous + ring_edges.period_ps - at_ps >= 50;
  endfunction

  // rst_n assertion for a register falling on clk edge edge_in_f of a ring cycle f from the given one on.
  // A register edge within 50 ps of a ring edge is avoided, since there the outcome rests on event order.
  function automatic longint plan_clk_reset(input longint from, input int edge_in_f, output clk_window_t window);
    longint f;
    longint low_ps;
    longint assert_ps;
    longint release_ps;
    f = from;
    while (1) begin
      low_ps = edge_after(clk_edges, edge_ps(ring_edges, f), edge_in_f);
      assert_ps = low_ps - (RESET_EDGE - 1) * clk_edges.period_ps - clk_edges.period_ps / 2;
      release_ps = assert_ps + RESET_CYCLES * clk_edges.period_ps;
      window = clk_window(clk_edges, ring_edges, assert_ps, release_ps, RESET_EDGE);
      if (assert_ps > now_ps() + clk_edges.period_ps && window.f == f && window.edge_in_f == edge_in_f
          && clear_of_ring_edges(low_ps) && clear_of_ring_edges(edge_after(clk_edges, release_ps, RESET_EDGE))) begin
        return assert_ps;
      end
      f++;
    end
  endfunction

  task automatic to_falling_clk_edge(input longint at_ps);
    #(real'(at_ps - now_ps() - clk_edges.period_ps / 4) / 1000.0);
    @(negedge clk);
    if (now_ps() != at_ps) begin
      fail($sformatf("bench schedule: clk falls at %0d ps, planned for %0d ps", now_ps(), at_ps));
    end
  endtask

  task automatic expect_status(input bit lost, input string what);
    int id;
    id = host.post(node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
    host.wait_frame(id);
    expect_flags(id, 1'b0, lost, what);
  endtask

  // flag after writes around rst_n
  task automatic expect_status_after(input int ids[$], input clk_window_t window, input string what);
    logic [3:0] outcomes;
    string reason;
    int id;
    bit lost;
    bit must;
    bit may;
    must = 1'b0;
    may = 1'b0;
    foreach (ids[i]) begin
      outcomes = allowed_outcomes(window, host.frames[ids[i]].sent_cycle);
      if (outcomes[ABSORBED] || outcomes[DROPPED]) begin
        may = 1'b1;
        if (!outcomes[PERFORMED] && !outcomes[REFUSED]) begin
          must = 1'b1;
        end
      end
    end
    id = host.post(node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
    host.wait_frame(id);
    lost = host.error_flag(id);
    note($sformatf("%s: f %0d, g %0d, clk edge %0d, status %0d", what, window.f, window.g, window.edge_in_f, lost));
    if (lost && !may || !lost && must) begin
      reason = "no write was lost";
      if (must) begin
        reason = "a write was lost";
      end
      fail($sformatf("%s: status returned %h, though %s", what, host.frames[id].header_out, reason));
    end
    host.gap(NODE_SPACING - 3);
  endtask

  // One write or read with its header in f + offset, a status frame 5 cycles after the header and
  // another after the reset. An absorbed request is recorded in h+5, so only the second reports it.
  task automatic lost_point(input int edge_in_f, input int offset, input bit read);
    logic [15:0] value;
    logic [15:0] data;
    logic [15:0] header;
    clk_window_t window;
    longint assert_ps;
    longint h;
    int request_id;
    int early_id;
    int collect_id;
    bit valid;
    bit late;
    value = fresh_value();
    ring_write(REG_SCRATCH, value);
    if (read) begin
      ring_expect(REG_ID, 16'hffff, {13'd0, part_id});
    end
    assert_ps = plan_clk_reset(ring_slot() - offset, edge_in_f, window);
    h = window.f + offset;
    request_id = host.post_at(h, node(), read ? RING_CMD_READ : RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
    early_id = host.post_at(h + 5, node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
    to_falling_clk_edge(assert_ps);
    clk_reset_now();
    host.wait_frame(request_id);
    host.wait_frame(early_id);
    if (host.cycle < window.g + 3) begin
      to_ring_cycle(window.g + 3);
    end
    if (read) begin
      collect_id = host.post(node(), RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0000);
      host.wait_frame(collect_id);
      valid = host.valid_flag(collect_id);
      data = host.frames[collect_id].data_out;
    end else begin
      host.read(node(), REG_SCRATCH, data, valid);
    end
    host.status(node(), late);
    header = host.frames[request_id].header_out;
    note($sformatf("lost sweep: %s in %s, clk edge %0d, f %0d, g %0d: header %h, status %0d %0d, valid %0d data %h",
                   request_name(read), cycle_name("f", offset), edge_in_f, window.f, window.g, header,
                   host.error_flag(early_id), late, valid, data));
    judge_outcome($sformatf("%s in %s, reset register on clk edge %0d of f", request_name(read),
                            cycle_name("f", offset), edge_in_f),
                  window, h, read, header, host.error_flag(early_id), late, valid, data, value, {13'd0, part_id});
    host.gap(NODE_SPACING);
  endtask

  // rst_n with traffic around it and a write refused in f+3, before any status frame
  task automatic clk_reset_with_traffic();
    clk_window_t window;
    longint assert_ps;
    longint first;
    int ids[$];
    int refused_id;
    assert_ps = plan_clk_reset(ring_slot() + 12, 5, window);
    first = window.f - 12;
    for (int i = 0; i < 5; i++) begin
      ids.push_back(host.post_at(first + 3 * i, i % 2 == 0 ? 4'(part_id + 1) : node(), i % 2 == 0 ? RING_CMD_WRITE
                                 : RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, fresh_value()));
    end
    refused_id = host.post_at(window.f + 3, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, fresh_value());
    for (int i = 0; i < 3; i++) begin
      ids.push_back(host.post_at(window.f + 6 + 3 * i, i % 2 == 0 ? node() : 4'(part_id + 2), RING_CMD_COLLECT,
                                 {8'h00, REG_SCRATCH}, fresh_value()));
    end
    to_falling_clk_edge(assert_ps);
    clk_reset_now();
    wait_frames(ids);
    host.wait_frame(refused_id);
    expect_flags(refused_id, 1'b0, 1'b1, "write in f+3 of a clk reset");
    host.gap(NODE_SPACING);
  endtask

  // both resets at the partition's minimum lengths, then a status frame and a write in g+2
  task automatic both_resets();
    clk_window_t window;
    logic [15:0] value;
    logic [15:0] data;
    longint h;
    int status_id;
    int write_id;
    bit valid;
    bit late;
    to_ring_cycle(host.queue_end() + 1);
    @(negedge clk);
    ring_rst_n = 1'b0;
    host.suspend();
    fork
      clk_reset_now();
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release = host.cycle;
        host.resume(ring_release + 1);
        status_id = host.post_at(ring_release + 1, node(), RING_CMD_STATUS, 16'h0000, 16'h0000);
      end
    join
    window = last_window();
    value = fresh_value();
    h = window.g + 2 > ring_slot() ? window.g + 2 : ring_slot();
    write_id = host.post_at(h, node(), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
    host.wait_frame(status_id);
    host.wait_frame(write_id);
    expect_flags(status_id, 1'b0, 1'b1, "status frame in the first ring cycle after both resets");
    to_ring_cycle(h + NODE_SPACING);
    host.status(node(), late);
    host.read(node(), REG_SCRATCH, data, valid);
    judge_outcome($sformatf("write in g+%0d after both resets", h - window.g), window, h, 1'b0,
                  host.frames[write_id].header_out, 1'b0, late, valid, data, value, 16'h0000);
    host.gap(NODE_SPACING);
  endtask

  localparam int LOST_EDGES[5] = '{1, 2, 3, 4, 9};
  localparam int LOST_FIRST = -5;
  localparam int LOST_LAST = 7;

  task automatic run_lost();
    power_up();
    to_ring_cycle(host.cycle + 4);
    clk_reset_with_traffic();
    expect_status(1'b1, "first status frame, after power-up and rst_n");
    expect_status(1'b0, "second status frame");
    foreach (LOST_EDGES[e]) begin
      for (int offset = LOST_FIRST; offset <= LOST_LAST; offset++) begin
        lost_point(LOST_EDGES[e], offset, 1'b0);
        lost_point(LOST_EDGES[e], offset, 1'b1);
      end
    end
    both_resets();
    expect_status(1'b0, "status frame at the end");
  endtask

  // dispatch and watchdog
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    epoch = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    bist_start = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    restart_q = 0;
    last_update = -100;
    quiet_until = 0;
    done_due = -1;
    done_checked = 1'b0;
    fail_expected = 1'b0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case (test)
      "workload", "mbist", "mbist_fault", "epochs": part_id = 3'd0;
      "ring": part_id = 3'd3;
      default: part_id = 3'd5;
    endcase
    case (test)
      "workload": run_workload();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "ring": run_ring();
      "mbist": run_mbist(1'b0);
      "mbist_fault": run_mbist(1'b1);
      "epochs": run_epochs();
      "updates": run_updates();
      "lost": run_lost();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

  initial begin
    #(200_000);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

endmodule
