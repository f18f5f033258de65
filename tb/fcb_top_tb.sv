`timescale 1ns/1ps

module fcb_top_tb;

  import fcb_pkg::*;
  import bench_pkg::*;

  // cycle offsets of the top level
  localparam int RESET_STAGES = 5;
  localparam int READY_AFTER_RESET = RESET_STAGES + INIT_RESTART - 2;
  localparam int RESTART_AFTER_RESET = RESET_STAGES + INIT_RESTART;
  localparam int FIRST_EPOCH_AFTER_RESET = RESTART_AFTER_RESET - 5;
  localparam int UPDATE_STAGES = 4;
  localparam int EPOCH_TO_RESTART = 4 + EPOCH_RESTART;
  localparam int L1_FIRST = L1_OUT_PHASE + 3;
  localparam int L2_FIRST = L2_OUT_PHASE + 3;
  localparam int READY_BEFORE_RESTART = 2;
  localparam int BIST_READY = BIST_RESTART + 1;
  localparam int BIST_CYCLES_EXPECTED = 3 + BIST_RESTART + 3;
  localparam int RESET_NS = 80;

  // ring
  localparam int RING_LATENCY = 10;
  localparam int RING_RESET_CYCLES = 3;
  localparam int RING_FIRST_FRAME = 5;
  localparam int NODE_SPACING = 8;
  localparam int COLLECT_READY = 6;
  localparam logic [3:0] MASTER = RING_NODE_MASTER;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FAIL_MACRO = 8'h03;
  localparam logic [7:0] REG_FAIL_ADDR = 8'h04;
  localparam logic [7:0] REG_BIST_CTRL = 8'h02;
  localparam logic [7:0] REG_BIST_STATUS = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL_PARTS = 8'h04;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h05;
  localparam logic [7:0] REG_ALIGN_ERR = 8'h06;
  localparam logic [7:0] REG_TIME_BASE = 8'h07;

  // results of the stuck bit that the mbist_fault run gives with +sram_stuck (word 37 of u_coef in
  // u_part2, and of u_state_l2 and u_nav in u_part5)
  localparam logic [7:0] FAULT_PARTS = 8'h24;
  localparam logic [15:0] FAULT_MACROS[8] = '{0, 0, 16'h0010, 0, 0, 16'h0042, 0, 0};
  localparam logic [15:0] FAULT_RECORDS[8] = '{0, 0, 16'h8425, 0, 0, 16'h8125, 0, 0};

  real clk_period;
  real ring_period;
  real ring_phase;
  string test;
  int seed;

  logic                    clk;
  logic                    ring_clk;
  logic                    rst_n;
  logic                    ring_rst_n;
  logic                    scen_valid;
  logic [UPD_WIDTH-1:0]    scen_data;
  logic                    scen_ready;
  logic [32*NUM_PARTS-1:0] smp_l1_iq;
  logic [NUM_PARTS-1:0]    smp_l1_valid;
  logic [32*NUM_PARTS-1:0] smp_l2_iq;
  logic [NUM_PARTS-1:0]    smp_l2_valid;
  logic [15:0]             ring_in_data;
  logic                    ring_in_frame;
  logic [15:0]             ring_out_data;
  logic                    ring_out_frame;
  logic                    epoch;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    scan_en;
  logic                    test_mode;
  logic [3:0]              scan_sel;

  fcb_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scen_valid     (scen_valid),
    .scen_data      (scen_data),
    .scen_ready     (scen_ready),
    .smp_l1_iq      (smp_l1_iq),
    .smp_l1_valid   (smp_l1_valid),
    .smp_l2_iq      (smp_l2_iq),
    .smp_l2_valid   (smp_l2_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .epoch          (epoch),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_sel       (scan_sel)
  );

  ring_host #(.LATENCY(RING_LATENCY)) host (
    .ring_clk  (ring_clk),
    .in_data   (ring_in_data),
    .in_frame  (ring_in_frame),
    .out_data  (ring_out_data),
    .out_frame (ring_out_frame)
  );

  stream_check #(.NAME("l1"), .ELEMENTS(NUM_PARTS), .PERIOD(L1_SAMPLE_CYCLES)) l1_check (
    .clk   (clk),
    .valid (smp_l1_valid),
    .iq    (smp_l1_iq)
  );

  stream_check #(.NAME("l2"), .ELEMENTS(NUM_PARTS), .PERIOD(L2_SAMPLE_CYCLES)) l2_check (
    .clk   (clk),
    .valid (smp_l2_valid),
    .iq    (smp_l2_iq)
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
    ring_phase = 1.0 + real'(seed % 17) * 0.47;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_phase);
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

  // returns in the middle of cycle target
  task automatic to_cycle(input longint target);
    if (cycle >= target) begin
      fail($sformatf("bench schedule: cycle %0d is already past", target));
    end
    while (cycle < target - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  // returns in the middle of ring cycle target
  task automatic to_ring_cycle(input longint target);
    while (host.cycle < target - 1) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
  endtask

  // update handshake monitor
  bit     ready_checked;
  longint last_accept;
  longint accepts;
  longint ready_quiet_from;
  longint ready_quiet_to;
  longint ready_due;

  initial begin
    ready_checked = 1'b0;
    last_accept = -100;
    accepts = 0;
    ready_quiet_from = -1;
    ready_quiet_to = -1;
    ready_due = -1;
  end

  always @(posedge clk) begin
    if (ready_checked) begin
      if ($isunknown(scen_ready)) begin
        fail($sformatf("scen_ready is %b in cycle %0d", scen_ready, cycle));
      end
      if (scen_ready === 1'b1 && cycle > last_accept && cycle <= last_accept + 7) begin
        fail($sformatf("scen_ready high in cycle %0d, %0d cycles after an accept", cycle,
                       cycle - last_accept));
      end
      if (ready_quiet_from >= 0 && cycle >= ready_quiet_from && cycle < ready_quiet_to
          && scen_ready === 1'b1) begin
        fail($sformatf("scen_ready high in cycle %0d, expected low until %0d", cycle, ready_quiet_to));
      end
      if (cycle == ready_due && scen_ready !== 1'b1 && cycle > last_accept + 7) begin
        fail($sformatf("scen_ready low in cycle %0d, expected high", cycle));
      end
      if (scen_valid === 1'b1 && scen_ready === 1'b1) begin
        last_accept = cycle;
        accepts++;
      end
    end
  end

  // offer an update from the middle of the current cycle until it is accepted; returns in the middle
  // of the cycle after the accept
  task automatic send(input logic [127:0] word, output longint accepted_in);
    scen_valid = 1'b1;
    scen_data = word;
    do begin
      @(posedge clk);
    end while (scen_ready !== 1'b1);
    accepted_in = cycle;
    @(negedge clk);
    scen_valid = 1'b0;
  endtask

  // offer an update in exactly cycle target, where it must be accepted
  task automatic offer_at(input longint target, input logic [127:0] word);
    to_cycle(target);
    scen_valid = 1'b1;
    scen_data = word;
    @(posedge clk);
    if (scen_ready !== 1'b1) begin
      fail($sformatf("update offered in cycle %0d not accepted", target));
    end
    @(negedge clk);
    scen_valid = 1'b0;
  endtask

  task automatic pulse_epoch(input longint target);
    to_cycle(target);
    note($sformatf("epoch at the pin in cycle %0d", target));
    epoch = 1'b1;
    @(negedge clk);
    epoch = 1'b0;
  endtask

  // sample streams expect a restart in cycle q
  longint restart_q;

  function automatic void expect_restart(input longint q);
    note($sformatf("restart expected in cycle %0d", q));
    restart_q = q;
    l1_check.restart_at(q, L1_FIRST);
    l2_check.restart_at(q, L2_FIRST);
  endfunction

  bit verbose;

  function automatic void note(input string message);
    if (verbose) begin
      $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void halt_streams(input longint from);
    l1_check.halt(from);
    l2_check.halt(from);
  endfunction

  function automatic void streams_checked(input bit on);
    l1_check.checking = on;
    l2_check.checking = on;
  endfunction

  function automatic void compare_after_restart(input string name);
    l1_check.load($sformatf("tests/cases/%s/l1_expected.hex", name));
    l2_check.load($sformatf("tests/cases/%s/l2_expected.hex", name));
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

  // port data between strobes
  longint                  hold_free_from;
  longint                  hold_free_to;
  bit [NUM_PARTS-1:0]      holding[2];
  logic [32*NUM_PARTS-1:0] held[2];

  // A clk reset may return the port data to its reset value, one edge later with a late synchronizer
  // flop, so the hold is not judged from the first cycle the reset can reach the slices until they
  // have surely left it. test_mode opens every clock gate and scan_en shifts every flop, so both must
  // be low as well.
  always @(posedge clk) begin
    if ((cycle >= hold_free_from && cycle < hold_free_to) || scan_en !== 1'b0 || test_mode !== 1'b0) begin
      holding[0] = '0;
      holding[1] = '0;
    end else begin
      check_hold(0, smp_l1_valid, smp_l1_iq);
      check_hold(1, smp_l2_valid, smp_l2_iq);
    end
  end

  function automatic void check_hold(input int band, input logic [NUM_PARTS-1:0] valid,
                                     input logic [32*NUM_PARTS-1:0] iq);
    for (int e = 0; e < NUM_PARTS; e++) begin
      if (holding[band][e] && valid[e] === 1'b0 && iq[32*e +: 32] !== held[band][32*e +: 32]) begin
        fail($sformatf("l%0d element %0d changed between strobes in cycle %0d, from %h to %h", band + 1, e,
                       cycle, held[band][32*e +: 32], iq[32*e +: 32]));
      end
      held[band][32*e +: 32] = iq[32*e +: 32];
      holding[band][e] = 1'b1;
    end
  endfunction

  // ring access
  task automatic ring_write(input logic [3:0] node, input logic [7:0] address, input logic [15:0] data);
    int id;
    host.write(node, address, data, id);
    if (!host.accepted(id)) begin
      fail($sformatf("ring write to node %0d register %0d returned %h", node, address,
                     host.frames[id].header_out));
    end
    host.gap(NODE_SPACING - 3);
  endtask

  task automatic ring_read(input logic [3:0] node, input logic [7:0] address, output logic [15:0] value);
    bit ok;
    host.read(node, address, value, ok);
    if (!ok) begin
      fail($sformatf("ring read of node %0d register %0d returned no value", node, address));
    end
    host.gap(NODE_SPACING - 3);
  endtask

  task automatic ring_expect(input logic [3:0] node, input logic [7:0] address, input logic [15:0] mask,
                             input logic [15:0] expected);
    logic [15:0] value;
    ring_read(node, address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("node %0d register %0d reads %h, expected %h under mask %h", node, address, value,
                     expected, mask));
    end
  endtask

  // one register of several nodes, read back to back and collected back to back
  task automatic read_train(input logic [3:0] nodes[$], input logic [7:0] address, output logic [15:0] values[$]);
    int reads[$];
    int collects[$];
    longint h;
    longint collect_from;
    h = ring_slot();
    foreach (nodes[i]) begin
      reads.push_back(host.post_at(h + 3 * i, nodes[i], RING_CMD_READ, {8'h00, address}, 16'h0));
    end
    collect_from = h + (nodes.size() < 3 ? 9 : 3 * nodes.size());
    foreach (nodes[i]) begin
      collects.push_back(host.post_at(collect_from + 3 * i, nodes[i], RING_CMD_COLLECT, {8'h00, address},
                                      16'h0));
    end
    wait_frames(reads);
    wait_frames(collects);
    values.delete();
    foreach (nodes[i]) begin
      if (!host.accepted(reads[i]) || !host.valid_flag(collects[i])) begin
        fail($sformatf("ring read of node %0d register %0d in a train returned %h, collect %h", nodes[i],
                       address, host.frames[reads[i]].header_out, host.frames[collects[i]].header_out));
        values.push_back('x);
      end else begin
        values.push_back(host.frames[collects[i]].data_out);
      end
    end
    host.gap(NODE_SPACING);
  endtask

  task automatic expect_train(input logic [3:0] nodes[$], input logic [7:0] address, input logic [15:0] mask,
                              input logic [15:0] expected[$]);
    logic [15:0] values[$];
    read_train(nodes, address, values);
    foreach (nodes[i]) begin
      if ((values[i] & mask) !== (expected[i] & mask)) begin
        fail($sformatf("node %0d register %0d reads %h, expected %h under mask %h", nodes[i], address,
                       values[i], expected[i], mask));
      end
    end
  endtask

  function automatic void partition_nodes(output logic [3:0] nodes[$]);
    nodes.delete();
    for (int node = 0; node < NUM_PARTS; node++) begin
      nodes.push_back(4'(node));
    end
  endfunction

  function automatic void repeated(input int count, input logic [15:0] value, output logic [15:0] values[$]);
    values.delete();
    for (int i = 0; i < count; i++) begin
      values.push_back(value);
    end
  endfunction

  // resets
  longint clk_release;
  longint ring_release;

  task automatic release_clk_reset();
    @(negedge clk);
    rst_n = 1'b1;
    clk_release = cycle;
    hold_free_to = clk_release + RESET_STAGES + 1;
    note($sformatf("rst_n rises in ring cycle %0d", host.cycle));
    ready_quiet_from = cycle + 1;
    ready_due = clk_release + READY_AFTER_RESET;
    ready_quiet_to = ready_due;
    expect_restart(clk_release + RESTART_AFTER_RESET);
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = host.cycle;
    host.resume(ring_release + RING_RESET_CYCLES);
  endtask

  // both resets from any start state
  task automatic power_up();
    #(RESET_NS);
    release_ring_reset();
    release_clk_reset();
    ready_checked = 1'b1;
    streams_checked(1'b1);
    expect_silence(1'b1);
  endtask

  // case configuration
  task automatic configure(input string name);
    load_updates($sformatf("tests/cases/%s/updates.hex", name));
    send_updates(0, update_count - 1);
  endtask

  task automatic send_updates(input int first, input int last);
    longint accepted_in;
    for (int i = first; i <= last; i++) begin
      send(update_words[i], accepted_in);
    end
    cycles(UPDATE_STAGES + 8);
  endtask

  // tables without signal states
  task automatic configure_tables(input string name);
    longint accepted_in;
    load_updates($sformatf("tests/cases/%s/updates.hex", name));
    for (int i = 0; i < update_count; i++) begin
      if (update_words[i][UPD_TABLE_LSB +: 4] != TABLE_STATE_L1
          && update_words[i][UPD_TABLE_LSB +: 4] != TABLE_STATE_L2) begin
        send(update_words[i], accepted_in);
      end
    end
    cycles(UPDATE_STAGES + 8);
  endtask

  // epoch reaching the partitions on an odd cycle
  task automatic epoch_odd(output longint epoch_cycle);
    epoch_cycle = cycle + 4;
    if ((epoch_cycle + UPDATE_STAGES - restart_q) % 2 == 0) begin
      epoch_cycle++;
    end
    pulse_epoch(epoch_cycle);
    expect_restart(epoch_cycle + EPOCH_TO_RESTART);
  endtask

  function automatic void print_figures();
    print_figure("l1_cycles_per_sample", l1_check.first_valid, l1_check.last_valid, l1_check.valids,
                 l1_check.shortest, l1_check.longest, L1_SAMPLE_CYCLES);
    print_figure("l2_cycles_per_sample", l2_check.first_valid, l2_check.last_valid, l2_check.valids,
                 l2_check.shortest, l2_check.longest, L2_SAMPLE_CYCLES);
  endfunction

  function automatic void print_figure(input string name, input longint first, input longint last,
                                       input longint count, input int shortest, input int longest,
                                       input int period);
    longint per_sample;
    if (count < 2) begin
      fail($sformatf("%s: only %0d valids seen", name, count));
      return;
    end
    per_sample = (last - first + (count - 1) / 2) / (count - 1);
    $display("FIGURE %s %0d", name, per_sample);
    if (shortest != period || longest != period) begin
      fail($sformatf("%s: valid spacing from %0d to %0d cycles", name, shortest, longest));
    end
  endfunction

  // node status while running
  task automatic check_running_status();
    logic [3:0] nodes[$];
    logic [15:0] expected[$];
    partition_nodes(nodes);
    nodes.push_back(MASTER);
    for (int node = 0; node <= NUM_PARTS; node++) begin
      expected.push_back(16'(node));
    end
    expect_train(nodes, REG_ID, 16'hffff, expected);
    void'(nodes.pop_back());
    repeated(NUM_PARTS, 16'h0018, expected);
    expect_train(nodes, REG_STATUS, 16'h001f, expected);
    ring_expect(MASTER, REG_ALIGN_ERR, 16'hffff, 16'h0000);
  endtask

  // time base within the read window
  task automatic check_time_base();
    longint sent_in;
    longint returned_in;
    logic [15:0] value;
    bit ok;
    longint low;
    longint high;
    bit within_window;
    sent_in = cycle;
    host.read(MASTER, REG_TIME_BASE, value, ok);
    returned_in = cycle;
    low = (sent_in - restart_q) % FRAME_CYCLES;
    high = (returned_in - restart_q) % FRAME_CYCLES;
    within_window = (low <= high) ? (value >= low && value <= high) : (value >= low || value <= high);
    if (!ok) begin
      fail("TIME_BASE read returned no value");
    end else if (!within_window) begin
      fail($sformatf("TIME_BASE reads %0d, outside cycles %0d to %0d of the frame", value, low, high));
    end
    host.gap(NODE_SPACING - 3);
  endtask

  // select 8 is the top's own chains, which only the netlist has, so it is driven but not judged
  task automatic check_scan_select();
    scan_sel = 4'd8;
    #1;
    for (int select = 9; select < 16; select++) begin
      scan_sel = 4'(select);
      scan_in = '1;
      #1;
      if (scan_out !== '0) begin
        fail($sformatf("scan_out is %h with scan_sel %0d", scan_out, select));
      end
    end
    scan_sel = 4'd0;
    scan_in = '0;
  endtask

  // workload with the ring tests beside it
  task automatic run_workload();
    longint epoch_cycle;
    power_up();
    configure("workload");
    epoch_odd(epoch_cycle);
    compare_after_restart("workload");
    to_cycle(restart_q + L1_FIRST);
    expect_status_all(1'b1, "first status frames after power-up");
    check_running_status();
    check_time_base();
    check_scan_select();
    ring_spacing_tests();
    wait_compared(l1_check.expected_count, l2_check.expected_count);
    print_figures();
    ring_write(MASTER, REG_ALIGN_ERR, 16'hffff);
    ring_expect(MASTER, REG_ALIGN_ERR, 16'hffff, 16'h0000);
    expect_status_all(1'b0, "status frames at the end");
  endtask

  // ring frames to one node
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

  function automatic longint ring_slot();
    return host.queue_end() + 4;
  endfunction

  task automatic wait_frames(input int ids[$]);
    foreach (ids[i]) begin
      host.wait_frame(ids[i]);
    end
  endtask

  int unique_value = 16'h1000;

  function automatic logic [15:0] fresh_value();
    unique_value = (unique_value + 16'h0137) & 16'hffff;
    if (unique_value == 0) begin
      unique_value = 16'h0137;
    end
    return 16'(unique_value);
  endfunction

  // write, write, write
  task automatic write_write_write(input logic [3:0] node, input int spacing);
    logic [15:0] values[3];
    int ids[$];
    bit accepted[3];
    longint h;
    logic [15:0] expected;
    string what;
    h = ring_slot();
    for (int i = 0; i < 3; i++) begin
      values[i] = fresh_value();
      ids.push_back(host.post_at(h + i * spacing, node, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, values[i]));
    end
    wait_frames(ids);
    accepted[0] = 1'b1;
    accepted[1] = spacing >= NODE_SPACING;
    accepted[2] = accepted[1] ? 1'b1 : 2 * spacing >= NODE_SPACING;
    expected = values[0];
    for (int i = 0; i < 3; i++) begin
      what = $sformatf("node %0d write %0d of three at spacing %0d", node, i, spacing);
      expect_flags(ids[i], !accepted[i], 1'b0, what);
      if (accepted[i]) begin
        expected = values[i];
      end
    end
    host.gap(NODE_SPACING);
    ring_expect(node, REG_SCRATCH, 16'hffff, expected);
  endtask

  // read, read, collect
  task automatic read_read(input logic [3:0] node, input int spacing);
    logic [15:0] scratch;
    logic [15:0] id_value;
    int ids[$];
    int early;
    int late;
    longint h;
    scratch = fresh_value();
    ring_write(node, REG_SCRATCH, scratch);
    id_value = node == MASTER ? 16'h0008 : 16'(node);
    h = ring_slot();
    ids.push_back(host.post_at(h, node, RING_CMD_READ, {8'h00, REG_ID}, 16'h0));
    ids.push_back(host.post_at(h + spacing, node, RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0));
    early = host.post_at(h + spacing + 3, node, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0);
    late = host.post_at(h + spacing + NODE_SPACING + COLLECT_READY, node, RING_CMD_COLLECT,
                        {8'h00, REG_SCRATCH}, 16'h0);
    wait_frames(ids);
    host.wait_frame(early);
    host.wait_frame(late);
    expect_flags(ids[0], 1'b0, 1'b0, $sformatf("node %0d first read", node));
    expect_flags(ids[1], spacing < NODE_SPACING, 1'b0, $sformatf("node %0d second read at spacing %0d",
                 node, spacing));
    if (spacing >= NODE_SPACING) begin
      expect_collect(early, 1'b0, 16'h0, $sformatf("node %0d collect right after a read", node));
      expect_collect(late, 1'b1, scratch, $sformatf("node %0d collect of the second read", node));
    end else begin
      expect_collect(late, 1'b1, id_value, $sformatf("node %0d collect after a refused read", node));
    end
    host.gap(NODE_SPACING);
  endtask

  // write, read, collect
  task automatic write_read(input logic [3:0] node, input int spacing);
    logic [15:0] before_value;
    logic [15:0] value;
    int write_id;
    int read_id;
    int collect_id;
    longint h;
    before_value = fresh_value();
    ring_write(node, REG_SCRATCH, before_value);
    ring_expect(node, REG_SCRATCH, 16'hffff, before_value);
    value = fresh_value();
    h = ring_slot();
    write_id = host.post_at(h, node, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
    read_id = host.post_at(h + spacing, node, RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0);
    collect_id = host.post_at(h + spacing + NODE_SPACING + COLLECT_READY, node, RING_CMD_COLLECT,
                              {8'h00, REG_SCRATCH}, 16'h0);
    host.wait_frame(write_id);
    host.wait_frame(read_id);
    host.wait_frame(collect_id);
    expect_flags(write_id, 1'b0, 1'b0, $sformatf("node %0d write before a read", node));
    expect_flags(read_id, spacing < NODE_SPACING, 1'b0, $sformatf("node %0d read %0d after a write", node,
                 spacing));
    // a refused read leaves the value of the read before it held
    expect_collect(collect_id, 1'b1, spacing < NODE_SPACING ? before_value : value,
                   $sformatf("node %0d collect after write and read at spacing %0d", node, spacing));
    host.gap(NODE_SPACING);
    ring_expect(node, REG_SCRATCH, 16'hffff, value);
  endtask

  // reads of two nodes back to back
  task automatic two_node_reads(input logic [3:0] first, input logic [3:0] second, input logic [3:0] third);
    logic [15:0] first_value;
    logic [15:0] second_value;
    logic [15:0] third_value;
    int ids[$];
    longint h;
    first_value = fresh_value();
    second_value = fresh_value();
    third_value = fresh_value();
    ring_write(first, REG_SCRATCH, first_value);
    ring_write(second, REG_SCRATCH, second_value);
    h = ring_slot();
    ids.push_back(host.post_at(h, first, RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0));
    ids.push_back(host.post_at(h + 3, second, RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0));
    ids.push_back(host.post_at(h + 6, third, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, third_value));
    ids.push_back(host.post_at(h + 9, third, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h5a5a));
    ids.push_back(host.post_at(h + 12, first, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0));
    ids.push_back(host.post_at(h + 15, second, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0));
    wait_frames(ids);
    for (int i = 0; i < 3; i++) begin
      expect_flags(ids[i], 1'b0, 1'b0, $sformatf("two-node reads, frame %0d", i));
    end
    expect_collect(ids[4], 1'b1, first_value, $sformatf("collect of node %0d", first));
    expect_collect(ids[5], 1'b1, second_value, $sformatf("collect of node %0d", second));
    host.gap(NODE_SPACING);
    ring_expect(third, REG_SCRATCH, 16'hffff, third_value);
  endtask

  // read train over every node
  task automatic all_node_reads();
    int reads[$];
    int collects[$];
    longint h;
    h = ring_slot();
    for (int node = 0; node <= NUM_PARTS; node++) begin
      reads.push_back(host.post_at(h + 3 * node, 4'(node), RING_CMD_READ, {8'h00, REG_ID}, 16'h0));
    end
    for (int node = 0; node <= NUM_PARTS; node++) begin
      collects.push_back(host.post_at(h + 3 * (NUM_PARTS + 1) + NODE_SPACING + 3 * node, 4'(node),
                                      RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0));
    end
    wait_frames(reads);
    wait_frames(collects);
    for (int node = 0; node <= NUM_PARTS; node++) begin
      expect_flags(reads[node], 1'b0, 1'b0, $sformatf("read of node %0d in a train", node));
      expect_collect(collects[node], 1'b1, node == NUM_PARTS ? 16'h0008 : 16'(node),
                     $sformatf("collect of node %0d in a train", node));
    end
    host.gap(NODE_SPACING);
  endtask

  // Frames no node changes. Node 3's lost flag is clear here, so its status frame passes unchanged.
  task automatic passing_frames();
    int ids[$];
    longint h;
    h = ring_slot();
    ids.push_back(host.post_at(h, 4'd3, RING_CMD_STATUS, 16'h0001, 16'h1234));
    ids.push_back(host.post_at(h + 3, 4'd12, RING_CMD_WRITE, 16'h0001, 16'h4321));
    ids.push_back(host.post_at(h + 6, 4'd15, RING_CMD_READ, 16'h0000, 16'h9999));
    ids.push_back(host.post_at(h + 9, 4'd9, RING_CMD_COLLECT, 16'h0000, 16'h7777));
    ids.push_back(host.post_at(h + 12, 4'd11, RING_CMD_STATUS, 16'h0000, 16'h5555));
    wait_frames(ids);
    foreach (ids[i]) begin
      expect_flags(ids[i], 1'b0, 1'b0, $sformatf("frame %0d to no node", i));
      if (host.valid_flag(ids[i])) begin
        fail("a frame to no node returned valid");
      end
    end
    host.gap(NODE_SPACING);
  endtask

  // Frames run back to back around a clk reset, so each node is addressed every 9 ring cycles. Node c
  // takes writes only until the reset has surely not ended there.
  typedef struct {
    int          id;
    logic [3:0]  node;
    logic [15:0] value;
    bit          in_reset;
  } stream_write_t;

  stream_write_t stream[$];

  function automatic int ring_distance(input logic [3:0] node);
    return node == MASTER ? 0 : int'(node) + 1;
  endfunction

  task automatic post_stream(input logic [3:0] node_a, input logic [3:0] node_b, input logic [3:0] node_c,
                             input longint first, input longint last, input longint c_last);
    logic [3:0] node;
    stream_write_t w;
    stream.delete();
    for (longint h = first; h <= last; h += 3) begin
      case (((h - first) / 3) % 3)
        0: node = node_a;
        1: node = node_b;
        default: node = node_c;
      endcase
      if (node == node_c && h > c_last) begin
        continue;
      end
      w.node = node;
      w.value = fresh_value();
      w.in_reset = node == node_c;
      w.id = host.post_at(h, node, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, w.value);
      stream.push_back(w);
    end
  endtask

  int errors_seen;

  // After the reset the last accepted write stands. A write refused with error, or taken before the
  // reset, must never be left in the register.
  task automatic judge_stream(input logic [3:0] node_a, input logic [3:0] node_b, input logic [3:0] node_c);
    logic [3:0] nodes[$];
    logic [15:0] expected;
    logic [15:0] finals[$];
    bit accepted_after_error;
    bit error_seen;
    nodes = '{node_a, node_b, node_c};
    foreach (stream[i]) begin
      host.wait_frame(stream[i].id);
    end
    foreach (nodes[n]) begin
      expected = 16'h0000;
      accepted_after_error = 1'b0;
      error_seen = 1'b0;
      foreach (stream[i]) begin
        if (stream[i].node != nodes[n]) begin
          continue;
        end
        note($sformatf("node %0d write %h in ring cycle %0d returned %h", nodes[n], stream[i].value,
                       host.frames[stream[i].id].sent_cycle, host.frames[stream[i].id].header_out));
        if (host.busy_flag(stream[i].id)) begin
          fail($sformatf("node %0d refused a write busy at the minimum spacing", nodes[n]));
        end else if (host.error_flag(stream[i].id)) begin
          error_seen = 1'b1;
          errors_seen++;
          if (accepted_after_error) begin
            fail($sformatf("node %0d refused a write with error after it accepted one", nodes[n]));
          end
        end else if (!stream[i].in_reset) begin
          expected = stream[i].value;
          if (error_seen) begin
            accepted_after_error = 1'b1;
          end
        end
      end
      if (nodes[n] == node_c) begin
        expected = 16'h0000;
      end
      finals.push_back(expected);
    end
    expect_train(nodes, REG_SCRATCH, 16'hffff, finals);
  endtask

  // rst_n pulse
  longint clk_assert;

  // Assert at a falling clk edge, so that the release 80 ns later falls clear of a rising one.
  task automatic clk_reset_pulse();
    @(negedge clk);
    clk_reset_pulse_now();
  endtask

  task automatic clk_reset_pulse_now();
    rst_n = 1'b0;
    clk_assert = cycle;
    note($sformatf("rst_n falls in ring cycle %0d", host.cycle));
    halt_streams(clk_assert + RESET_STAGES + 1);
    hold_free_from = clk_assert + RESET_STAGES + 1;
    hold_free_to = 64'h7fff_ffff_ffff_ffff;
    ready_quiet_from = clk_assert + RESET_STAGES + 2;
    ready_quiet_to = 64'h7fff_ffff_ffff_ffff;
    ready_due = -1;
    #(RESET_NS);
    rst_n = 1'b1;
    clk_release = cycle;
    hold_free_to = clk_release + RESET_STAGES + 1;
    note($sformatf("rst_n rises in ring cycle %0d", host.cycle));
    note($sformatf("rst_n low from cycle %0d to %0d", clk_assert, clk_release));
    ready_due = clk_release + READY_AFTER_RESET;
    ready_quiet_to = ready_due;
    expect_restart(clk_release + RESTART_AFTER_RESET);
    expect_silence(1'b1);
    stop_comparing();
  endtask

  // First accesses after a clk reset. The update is offered from the first cycle. The epoch comes in the
  // first cycle after the pin (variant 0), in the last cycle the partitions ignore (1), in the first they
  // take (2) or with the restart of the clearing pass (3).
  task automatic after_clk_reset(input int variant, input logic [127:0] word);
    scen_valid = 1'b1;
    scen_data = word;
    case (variant)
      0: pulse_epoch(clk_release + 1);
      1: pulse_epoch(clk_release + FIRST_EPOCH_AFTER_RESET - 1);
      2: begin
        pulse_epoch(clk_release + FIRST_EPOCH_AFTER_RESET);
        expect_restart(clk_release + FIRST_EPOCH_AFTER_RESET + EPOCH_TO_RESTART);
      end
      default: begin
        pulse_epoch(clk_release + FIRST_EPOCH_AFTER_RESET + 1);
        expect_restart(clk_release + FIRST_EPOCH_AFTER_RESET + 1 + EPOCH_TO_RESTART);
      end
    endcase
    while (scen_valid) begin
      @(posedge clk);
      if (scen_ready === 1'b1) begin
        if (cycle != clk_release + READY_AFTER_RESET) begin
          fail($sformatf("update offered after reset accepted in cycle %0d, not %0d", cycle,
                         clk_release + READY_AFTER_RESET));
        end
        @(negedge clk);
        scen_valid = 1'b0;
      end
    end
    to_cycle(restart_q + L1_FIRST + 2 * L1_SAMPLE_CYCLES);
  endtask

  // both bands enabled, changing nothing
  function automatic logic [127:0] enable_word();
    return update_word(8'hff, TABLE_CTRL, 2'd0, 8'd0, 64'd3);
  endfunction

  task automatic ring_spacing_tests();
    for (int spacing = 3; spacing <= NODE_SPACING; spacing++) begin
      write_write_write(4'd3, spacing);
    end
    read_read(4'd3, 3);
    read_read(4'd3, NODE_SPACING - 1);
    read_read(4'd3, NODE_SPACING);
    for (int node = 0; node < NUM_PARTS; node++) begin
      if (node != 3) begin
        read_read(4'(node), NODE_SPACING);
      end
    end
    write_read(4'd3, 3);
    write_read(4'd3, NODE_SPACING - 1);
    write_read(4'd3, NODE_SPACING);
    write_write_write(MASTER, NODE_SPACING - 1);
    write_write_write(MASTER, NODE_SPACING);
    read_read(MASTER, NODE_SPACING - 1);
    read_read(MASTER, NODE_SPACING);
    write_read(MASTER, NODE_SPACING - 1);
    write_read(MASTER, NODE_SPACING);
    two_node_reads(4'd3, 4'd5, 4'd6);
    two_node_reads(4'd7, MASTER, 4'd0);
    all_node_reads();
    passing_frames();
  endtask

  // rst_n around a frame stream
  task automatic clk_reset_around_stream(input int step, input logic [3:0] node_a, input logic [3:0] node_b,
                                         input logic [3:0] node_c);
    longint first;
    longint low_from;
    longint low_to;
    first = ring_slot();
    low_from = first + 12 + step;
    low_to = low_from + RESET_NS / 10;
    post_stream(node_a, node_b, node_c, first, low_to + 36, low_to - 1 - ring_distance(node_c));
    to_ring_cycle(low_from);
    #(real'(step) * 2.3);
    clk_reset_pulse();
    after_clk_reset(step % 4, enable_word());
    judge_stream(node_a, node_b, node_c);
    if (step == 0) begin
      expect_status_all(1'b1, "first status frames, after power-up and a clk reset with a stream");
    end else begin
      expect_status_after_stream($sformatf("status frames after stream %0d", step));
    end
  endtask

  // Send a state lane first after the last reset, so that losing it would show.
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

  // ring cycles from a read header to the start of the rst_n pulse below
  localparam int READ_TO_RESET = 5;

  task automatic run_reset_clk();
    longint epoch_cycle;
    logic [15:0] read_value;
    longint read_header;
    int read_id;
    int collect_id;
    power_up();
    configure("channels");
    epoch_odd(epoch_cycle);
    errors_seen = 0;
    for (int step = 0; step < 3; step++) begin
      clk_reset_around_stream(step, 4'(2 * step), MASTER, 4'(7 - step));
    end
    if (errors_seen == 0) begin
      fail("no ring request met the clk side in reset");
    end
    both_reset_pulse(0);
    both_reset_pulse(2);

    // The read reaches the clk side of node 2 a few cycles before rst_n does, so it is performed and
    // its value must still be collected after the reset.
    read_value = fresh_value();
    ring_write(4'd2, REG_SCRATCH, read_value);
    read_header = ring_slot();
    read_id = host.post_at(read_header, 4'd2, RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0);
    to_ring_cycle(read_header + READ_TO_RESET);

    load_updates("tests/cases/channels/updates.hex");
    state_lane_first();
    scen_valid = 1'b1;
    scen_data = update_words[0];
    #(13.3);
    clk_reset_pulse();
    after_clk_reset(3, update_words[0]);
    collect_id = host.post_at(ring_slot(), 4'd2, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0);
    host.wait_frame(read_id);
    host.wait_frame(collect_id);
    expect_flags(read_id, 1'b0, 1'b0, "node 2 read before a clk reset");
    expect_collect(collect_id, 1'b1, read_value, "node 2 collect of a read done before a clk reset");
    send_updates(1, update_count - 1);
    epoch_odd(epoch_cycle);
    compare_after_restart("channels");
    wait_compared(150, 117);
  endtask

  // ring_rst_n with the ring reset registers falling in h + low, h being the write header's cycle at the node
  logic [15:0] scratch_value[NUM_PARTS + 1];

  task automatic ring_reset_during_write(input int low, input logic [3:0] node, input logic [3:0] other);
    logic [15:0] value;
    logic [15:0] first_value;
    logic [15:0] readback;
    longint h;
    longint low_cycle;
    int write_id;
    int first_id;
    int collect_id;
    logic [3:0] nodes[$];
    logic [15:0] values[$];
    value = fresh_value();
    h = ring_slot() + NODE_SPACING;
    void'(host.post_at(h - NODE_SPACING, node, RING_CMD_READ, {8'h00, REG_ID}, 16'h0));
    write_id = host.post_at(h, node, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, value);
    scen_valid = 1'b1;
    scen_data = enable_word();
    to_ring_cycle(h + ring_distance(node) + low - RING_RESET_CYCLES);
    ring_rst_n = 1'b0;
    host.suspend();
    low_cycle = cycle;
    ready_quiet_from = low_cycle + 40;
    ready_quiet_to = 64'h7fff_ffff_ffff_ffff;
    ready_due = -1;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    ring_release = host.cycle;
    // The master leaves reset after three ring edges, and scen_ready follows through a synchronizer.
    ready_quiet_to = cycle + 20;
    ready_due = cycle + longint'((RING_RESET_CYCLES + 1) * ring_period / clk_period) + 6;
    host.resume(ring_release + RING_RESET_CYCLES);

    // first ring cycle in which the host may send after the reset
    first_value = fresh_value();
    first_id = host.post_at(ring_release + RING_FIRST_FRAME, other, RING_CMD_WRITE, {8'h00, REG_SCRATCH},
                            first_value);
    collect_id = host.post_at(ring_release + RING_FIRST_FRAME + 3, node, RING_CMD_COLLECT,
                              {8'h00, REG_ID}, 16'h0);
    host.wait_frame(first_id);
    host.wait_frame(collect_id);
    expect_flags(first_id, 1'b0, 1'b0, "write in the first ring cycle after a ring reset");
    expect_collect(collect_id, 1'b0, 16'h0, "collect after a ring reset");
    ready_due = -1;
    ready_quiet_from = -1;
    @(negedge clk);
    scen_valid = 1'b0;
    host.gap(NODE_SPACING);
    expect_status_all(1'b1, "status frames after a ring reset");
    nodes = '{node, other};
    read_train(nodes, REG_SCRATCH, values);
    readback = values[0];
    if (values[1] !== first_value) begin
      fail($sformatf("write in the first ring cycle after a ring reset left %h", values[1]));
    end
    if (low >= 3 && readback !== value) begin
      fail($sformatf("write launched before a ring reset in h+%0d was lost: %h, expected %h", low, readback,
                     value));
    end else if (low < 3 && readback !== scratch_value[node]) begin
      fail($sformatf("write met by a ring reset in h+%0d was performed: %h", low, readback));
    end
    expect_status_all(1'b0, "second status frames after a ring reset");
    scratch_value[node] = readback;
    scratch_value[other] = first_value;
  endtask

  task automatic run_reset_ring();
    longint epoch_cycle;
    power_up();
    configure("channels");
    epoch_odd(epoch_cycle);
    compare_after_restart("channels");
    for (int node = 0; node <= NUM_PARTS; node++) begin
      scratch_value[node] = 16'h0000;
    end
    for (int low = -1; low <= 7; low++) begin
      ring_reset_during_write(low, 4'((low + 3) % 3), low % 2 == 0 ? MASTER : 4'd7);
    end
    wait_compared(150, 117);

    // an epoch in the first cycle after a ring reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    host.suspend();
    #(RESET_NS);
    ring_rst_n = 1'b1;
    ring_release = host.cycle;
    host.resume(ring_release + RING_RESET_CYCLES);
    stop_comparing();
    pulse_epoch(cycle + 1);
    expect_restart(cycle - 1 + EPOCH_TO_RESTART);
    to_cycle(restart_q + L1_FIRST + L2_SAMPLE_CYCLES + 1);
  endtask

  // both resets together
  task automatic both_reset_pulse(input int step);
    logic [3:0] nodes[$];
    logic [15:0] expected[$];
    logic [15:0] value;
    int ids[$];
    int write_id;
    longint h;
    h = ring_slot();
    for (int i = 0; i < 3; i++) begin
      ids.push_back(host.post_at(h + 3 * i, 4'(i), RING_CMD_WRITE, {8'h00, REG_SCRATCH}, fresh_value()));
    end
    scen_valid = 1'b1;
    scen_data = enable_word();
    to_ring_cycle(h + 2 + step);
    #(real'(step) * 1.7);
    @(negedge clk);
    ring_rst_n = 1'b0;
    host.suspend();
    clk_reset_pulse_now();
    ring_rst_n = 1'b1;
    ring_release = host.cycle;
    host.resume(ring_release + RING_RESET_CYCLES);
    value = fresh_value();
    write_id = host.post_at(ring_release + RING_FIRST_FRAME, MASTER, RING_CMD_WRITE, {8'h00, REG_SCRATCH},
                            value);
    after_clk_reset(step % 4, enable_word());
    host.wait_frame(write_id);
    expect_flags(write_id, 1'b0, 1'b0, "write in the first ring cycle after both resets");
    nodes = '{4'd0, 4'd1, 4'd2, MASTER};
    expected = '{16'h0000, 16'h0000, 16'h0000, value};
    expect_train(nodes, REG_SCRATCH, 16'hffff, expected);
    expect_status_all(1'b1, "status frames after both resets");
    expect_status_all(1'b0, "second status frames after both resets");
  endtask


  // cycles from a BIST_CTRL write performed on the clk side to bist_start leaving the controller
  localparam int BIST_CTRL_TO_START = 18;

  // rising edges in ps, as the clock processes place them
  function automatic longint ring_edge_ps(input longint ring_cycle);
    return longint'(1000.0 * ring_phase + 500.0 * ring_period)
           + longint'(1000.0 * ring_period) * (ring_cycle - 1);
  endfunction

  function automatic longint clk_edges_by(input longint at_ps);
    longint half;
    half = longint'(500.0 * clk_period);
    return at_ps < half ? 0 : (at_ps - half) / (2 * half) + 1;
  endfunction

  // The restart that ends MBIST is placed one cycle after a strobe of the old schedule of one band,
  // where a slice that kept running through MBIST would flag an alignment error. A TIME_BASE read
  // gives the cycle in which the master performs a request, and the BIST_CTRL write is performed as
  // many clk edges later as lie between the two launching ring edges.
  task automatic start_bist_on_strobe(input int band, output longint low_from, output int write_id);
    int read_id;
    int collect_id;
    longint read_header;
    longint write_header;
    longint performed;
    longint predicted;
    longint strobe;
    longint restart;
    int period;
    read_header = ring_slot();
    read_id = host.post_at(read_header, MASTER, RING_CMD_READ, {8'h00, REG_TIME_BASE}, 16'h0);
    collect_id = host.post_at(read_header + NODE_SPACING + COLLECT_READY, MASTER, RING_CMD_COLLECT,
                              {8'h00, REG_TIME_BASE}, 16'h0);
    host.wait_frame(read_id);
    host.wait_frame(collect_id);
    if (!host.accepted(read_id) || !host.valid_flag(collect_id)) begin
      fail("TIME_BASE read before MBIST returned no value");
    end
    performed = restart_q + longint'(host.frames[collect_id].data_out[12:0]);
    performed += (cycle - performed) / FRAME_CYCLES * FRAME_CYCLES;

    write_header = ring_slot() + 16;
    write_id = host.post_at(write_header, MASTER, RING_CMD_WRITE, {8'h00, REG_BIST_CTRL}, 16'h0001);
    predicted = performed + clk_edges_by(ring_edge_ps(write_header + 3))
                - clk_edges_by(ring_edge_ps(read_header + 3));

    // old schedule restarted well before the drain
    period = band == 1 ? L1_SAMPLE_CYCLES : L2_SAMPLE_CYCLES;
    strobe = predicted + BIST_CTRL_TO_START + BIST_READY + READY_BEFORE_RESTART - 1;
    restart = strobe - ((band == 1 ? L1_OUT_PHASE : L2_OUT_PHASE) + 2);
    while (restart > predicted - 40) begin
      restart -= period;
    end
    note($sformatf("BIST_CTRL write predicted in cycle %0d, restart placed in %0d", predicted, restart));
    pulse_epoch(restart - EPOCH_TO_RESTART);
    expect_restart(restart);

    low_from = -1;
    while (low_from < 0) begin
      @(posedge clk);
      if (scen_ready === 1'b0) begin
        low_from = cycle;
      end
    end
    if (low_from - 4 != predicted) begin
      fail($sformatf("bench schedule: BIST_CTRL write performed in cycle %0d, predicted %0d", low_from - 4,
                     predicted));
    end
  endtask

  // MBIST with an update offered throughout. Afterwards every table but the signal states is written,
  // so a state word left set by the test would be heard. Part way through, a failed partition already
  // reports it, while the controller's summary and partition list stay clear until the last done.
  task automatic run_mbist(input bit faulty);
    int write_id;
    logic [3:0] nodes[$];
    logic [15:0] expected[$];
    logic [15:0] macros[$];
    logic [15:0] records[$];
    longint epoch_cycle;
    longint low_from;
    longint rise;
    longint start;
    logic [15:0] value;
    power_up();
    to_cycle(ready_due + 8);
    start_bist_on_strobe(faulty ? 2 : 1, low_from, write_id);

    // update offered from the drain on, and no sample after bist_start
    @(negedge clk);
    scen_valid = 1'b1;
    scen_data = enable_word();
    to_cycle(low_from - 4 + BIST_CTRL_TO_START + 6);
    halt_streams(cycle);
    host.wait_frame(write_id);
    expect_flags(write_id, 1'b0, 1'b0, "write to BIST_CTRL");
    ring_expect(MASTER, REG_BIST_STATUS, 16'h0007, 16'h0001);

    // part way, after every failure
    to_cycle(low_from + 2000);
    ring_expect(MASTER, REG_BIST_STATUS, 16'h0007, 16'h0001);
    ring_expect(MASTER, REG_BIST_FAIL_PARTS, 16'hffff, 16'h0000);
    partition_nodes(nodes);
    expected.delete();
    for (int part = 0; part < NUM_PARTS; part++) begin
      expected.push_back(faulty && FAULT_PARTS[part] ? 16'h0005 : 16'h0001);
    end
    expect_train(nodes, REG_STATUS, 16'h0007, expected);
    while (scen_ready !== 1'b1) begin
      @(posedge clk);
    end
    rise = cycle;
    note($sformatf("scen_ready low from %0d to %0d around MBIST", low_from, rise));
    start = rise - BIST_READY + 1;
    expect_restart(start + BIST_READY + READY_BEFORE_RESTART - 1);
    @(negedge clk);
    scen_valid = 1'b0;
    if (rise - low_from < BIST_CYCLES_EXPECTED) begin
      fail($sformatf("scen_ready low for only %0d cycles around MBIST", rise - low_from));
    end
    if (l1_check.last_valid > start + 4 || l2_check.last_valid > start + 4) begin
      fail($sformatf("sample valid in cycle %0d during MBIST started in %0d", l1_check.last_valid, start));
    end

    // results
    ring_expect(MASTER, REG_BIST_STATUS, 16'h0007, faulty ? 16'h0006 : 16'h0002);
    ring_read(MASTER, REG_BIST_CYCLES, value);
    $display("FIGURE mbist_cycles %0d", value);
    if (value != BIST_CYCLES_EXPECTED) begin
      fail($sformatf("BIST_CYCLES reads %0d, expected %0d", value, BIST_CYCLES_EXPECTED));
    end
    ring_expect(MASTER, REG_BIST_FAIL_PARTS, 16'hffff, faulty ? 16'(FAULT_PARTS) : 16'h0000);
    ring_expect(MASTER, REG_ALIGN_ERR, 16'hffff, 16'h0000);
    partition_nodes(nodes);
    expected.delete();
    macros.delete();
    records.delete();
    for (int part = 0; part < NUM_PARTS; part++) begin
      expected.push_back(faulty && FAULT_PARTS[part] ? 16'h0006 : 16'h0002);
      macros.push_back(faulty ? FAULT_MACROS[part] : 16'h0000);
      records.push_back(faulty ? FAULT_RECORDS[part] : 16'h0000);
    end
    expect_train(nodes, REG_STATUS, 16'h0007, expected);
    expect_train(nodes, REG_FAIL_MACRO, 16'hffff, macros);
    expect_train(nodes, REG_FAIL_ADDR, 16'hffff, records);

    configure_tables("channels");
    epoch_odd(epoch_cycle);
    expect_silence(1'b1);
    wait_samples(130, 100);
  endtask

  // symbol edge at cycle 126 of a frame
  task automatic run_navedge();
    longint epoch_cycle;
    power_up();
    configure("navedge");
    epoch_odd(epoch_cycle);
    compare_after_restart("navedge");
    wait_compared(236, 204);
  endtask

  // State updates are swept around visits. Partitions 0 to 3 take each update in the cycle under test,
  // partitions 4 to 6 take the same update well before or after the visit, on the side where the
  // merge rule says it acts, and partition 7 takes none and follows the model.
  typedef struct {
    longint       accept;
    logic [127:0] word;
  } timed_update_t;

  timed_update_t plan[$];

  function automatic bit slot_free(input longint accept);
    foreach (plan[i]) begin
      if (accept > plan[i].accept - 8 && accept < plan[i].accept + 8) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void place_reference(input longint low, input longint high, input logic [127:0] word);
    for (longint accept = low; accept <= high; accept++) begin
      if (slot_free(accept)) begin
        plan.push_back('{accept, word});
        return;
      end
    end
    fail($sformatf("no free cycle for a reference update between %0d and %0d", low, high));
  endfunction

  function automatic logic [63:0] lane_payload(input int lane);
    logic [63:0] payload;
    payload = {$urandom, $urandom};
    if (lane == 3) begin
      payload[63:21] = '0;
      payload[20] = 1'b1;
      payload[19:16] = 4'($urandom_range(0, NUM_CHAN - 1));
    end
    return payload;
  endfunction

  // arrival offsets from the state read
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 6;

  function automatic void plan_sweep(input int band, input int lane, input int block);
    int period;
    int length;
    int signal;
    int sweep_block;
    longint read;
    longint accept;
    logic [63:0] payload;
    logic [3:0] table_code;
    period = band == 1 ? L1_VISIT_CYCLES : L2_VISIT_CYCLES;
    length = band == 1 ? L1_BLOCK_CYCLES : L2_BLOCK_CYCLES;
    table_code = band == 1 ? TABLE_STATE_L1 : TABLE_STATE_L2;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      signal = (offset - SWEEP_FIRST) % NUM_CHAN;
      sweep_block = block + (offset - SWEEP_FIRST) / NUM_CHAN;
      read = restart_q + longint'(sweep_block) * length + period * signal + 3;
      accept = read + offset - UPDATE_STAGES;
      payload = lane_payload(lane);
      if (!slot_free(accept)) begin
        fail($sformatf("sweep update in cycle %0d collides with another", accept));
      end
      plan.push_back('{accept, update_word(8'h0f, table_code, 2'(lane), 8'(signal), payload)});
    end
  endfunction

  function automatic void plan_references();
    timed_update_t sweep[$];
    int band;
    int period;
    int length;
    int signal;
    int offset;
    longint read;
    sweep = plan;
    foreach (sweep[i]) begin
      band = sweep[i].word[UPD_TABLE_LSB +: 4] == TABLE_STATE_L1 ? 1 : 2;
      period = band == 1 ? L1_VISIT_CYCLES : L2_VISIT_CYCLES;
      length = band == 1 ? L1_BLOCK_CYCLES : L2_BLOCK_CYCLES;
      signal = sweep[i].word[UPD_ADDR_LSB +: 8];
      read = restart_q + ((sweep[i].accept + UPDATE_STAGES - restart_q - period * signal - 3 + length / 2)
                          / length) * length + period * signal + 3;
      offset = int'(sweep[i].accept + UPDATE_STAGES - read);
      // An arrival four or more cycles before the read acts before the visit, any later one after it.
      if (offset <= -4) begin
        place_reference(read - length / 2, read - 12, {8'h70, sweep[i].word[119:0]});
      end else begin
        place_reference(read + 12, read + length / 2, {8'h70, sweep[i].word[119:0]});
      end
    end
  endfunction

  function automatic void sort_plan();
    timed_update_t item;
    for (int i = 1; i < plan.size(); i++) begin
      for (int j = i; j > 0 && plan[j - 1].accept > plan[j].accept; j--) begin
        item = plan[j];
        plan[j] = plan[j - 1];
        plan[j - 1] = item;
      end
    end
  endfunction

  bit differential;
  int l1_differences;
  int l2_differences;

  always @(posedge clk) begin
    if (differential) begin
      if (smp_l1_valid == '1) begin
        compare_groups(smp_l1_iq, "l1", l1_differences);
      end
      if (smp_l2_valid == '1) begin
        compare_groups(smp_l2_iq, "l2", l2_differences);
      end
    end
  end

  function automatic void compare_groups(input logic [32*NUM_PARTS-1:0] iq, input string name,
                                         inout int differences);
    for (int e = 0; e < NUM_PARTS - 1; e++) begin
      if (iq[32*e +: 32] !== iq[32*4 +: 32]) begin
        fail($sformatf("%s in cycle %0d: element %0d has %h, element 4 has %h", name, cycle, e,
                       iq[32*e +: 32], iq[32*4 +: 32]));
      end
    end
    if (iq[0 +: 32] !== iq[32*7 +: 32]) begin
      differences++;
    end
  endfunction

  // A u_bias update arrives one cycle before L1 slot 14 of the second frame, where L1 leaves the
  // port free, and is written before L2 reads the same word (taps of slot 1) in the next cycle.
  // Partition 7 takes no update and follows the model, and the others must agree with each other.
  // Signal 1 is first put back on slot 1 at full gain, because the sweeps may have moved it.
  localparam int BIAS_FREE_CYCLE = FRAME_CYCLES + L1_BLOCK_CYCLES + 32 + 20 * NUM_CHAN;
  localparam logic [7:0] BIAS_L2_TAPS_SLOT1 = 8'd133;
  localparam logic [63:0] SLOT1_FULL_GAIN = 64'h0011_ffff;

  task automatic bias_after_last_slot();
    longint accept;
    accept = restart_q + FRAME_CYCLES - 2 * L2_BLOCK_CYCLES;
    if (!slot_free(accept)) begin
      fail($sformatf("bench schedule: state update in cycle %0d collides with another", accept));
    end
    offer_at(accept, update_word(8'h7f, TABLE_STATE_L2, 2'd3, 8'd1, SLOT1_FULL_GAIN));
    accept = restart_q + BIAS_FREE_CYCLE - 1 - UPDATE_STAGES;
    offer_at(accept, update_word(8'h7f, TABLE_BIAS, 2'd0, BIAS_L2_TAPS_SLOT1, 64'hc000_0000_0000_0000));
  endtask

  task automatic run_updates();
    longint epoch_cycle;
    power_up();
    configure("channels");
    epoch_odd(epoch_cycle);
    compare_after_restart("channels");
    l1_check.compared = 8'h80;
    l2_check.compared = 8'h80;
    differential = 1'b1;
    l1_differences = 0;
    l2_differences = 0;
    plan.delete();
    plan_sweep(1, 0, 1);
    plan_sweep(2, 0, 1);
    plan_sweep(1, 3, 3);
    plan_sweep(2, 3, 3);
    plan_references();
    sort_plan();
    foreach (plan[i]) begin
      offer_at(plan[i].accept, plan[i].word);
    end
    bias_after_last_slot();
    to_cycle(restart_q + BIAS_FREE_CYCLE + 5 * L2_BLOCK_CYCLES);
    if (l1_differences == 0 || l2_differences == 0) begin
      fail($sformatf("the swept updates changed no sample (%0d on L1, %0d on L2)", l1_differences,
                     l2_differences));
    end
    differential = 1'b0;
  endtask

  // The state is written again while epochs keep the restart away, and the lanes read last after the
  // restart arrive across it. Every accepted update must be applied.
  localparam int LATE_LANES = 24;

  function automatic int first_read(input logic [127:0] word);
    return word[UPD_ADDR_LSB +: 6] * (word[UPD_TABLE_LSB +: 4] == TABLE_STATE_L1 ? L1_VISIT_CYCLES
                                                                               : L2_VISIT_CYCLES);
  endfunction

  task automatic run_upd_epoch();
    longint epoch_cycle;
    longint first_epoch;
    longint last_epoch;
    longint restart;
    longint accept;
    logic [127:0] word;
    logic [127:0] lanes[$];
    int drained;
    power_up();
    configure("channels");
    epoch_odd(epoch_cycle);
    to_cycle(restart_q + 2 * L1_BLOCK_CYCLES);
    for (int i = 0; i < update_count; i++) begin
      word = update_words[i];
      if (word[UPD_TABLE_LSB +: 4] == TABLE_STATE_L1 || word[UPD_TABLE_LSB +: 4] == TABLE_STATE_L2) begin
        lanes.push_back(word);
      end
    end
    for (int i = 1; i < lanes.size(); i++) begin
      for (int j = i; j > 0 && first_read(lanes[j - 1]) > first_read(lanes[j]); j--) begin
        word = lanes[j];
        lanes[j] = lanes[j - 1];
        lanes[j - 1] = word;
      end
    end
    drained = lanes.size() - LATE_LANES;

    // epochs every 21 cycles, updates every 8
    first_epoch = cycle + 8;
    last_epoch = first_epoch + 21 * ((16 + 8 * drained + 21 + 20) / 21);
    restart = last_epoch + EPOCH_TO_RESTART;
    fork
      begin
        for (longint e = first_epoch; e <= last_epoch; e += 21) begin
          pulse_epoch(e);
        end
      end
    join_none
    to_cycle(first_epoch + 2);
    expect_restart(restart);
    accept = first_epoch + 16;
    for (int k = 0; k < drained; k++) begin
      offer_at(accept, lanes[k]);
      accept += 8;
    end
    if (accept > restart - UPDATE_STAGES) begin
      fail("the drain ran past the restart");
    end

    // updates across the restart
    compare_after_restart("channels");
    accept = restart - UPDATE_STAGES;
    for (int k = drained; k < lanes.size(); k++) begin
      if (accept > restart + first_read(lanes[k]) - 5) begin
        fail($sformatf("lane %0d cannot arrive before its first visit", k));
      end
      offer_at(accept, lanes[k]);
      accept += 8;
    end
    wait_compared(150, 117);
  endtask

  // The visits of both bands repeat every 126 cycles, so this finds the next cycle at a given phase.
  localparam int VISIT_PATTERN = 126;

  function automatic longint visit_phase(input int phase);
    longint target;
    target = restart_q + phase;
    while (target < cycle + 16) begin
      target += VISIT_PATTERN;
    end
    return target;
  endfunction

  // Both bands use an output phase of 32, so their samples reach the slices together every 504 cycles.
  localparam int SAMPLE_PATTERN = 504;

  // odd epoch, then epochs over a visit
  task automatic run_epochs();
    longint epoch_cycle;
    logic [31:0] epochs[1];
    power_up();
    expect_status_all(1'b1, "first status frames after power-up");
    configure("oddepoch");
    $readmemh("tests/cases/oddepoch/epochs.hex", epochs);
    pulse_epoch(cycle + 2);
    expect_restart(cycle - 1 + EPOCH_TO_RESTART);
    epoch_cycle = restart_q + epochs[0];
    if ((epoch_cycle + UPDATE_STAGES - restart_q) % 2 == 0) begin
      fail("the second epoch of the odd-epoch case does not reach the partitions in an odd cycle");
    end
    pulse_epoch(epoch_cycle);
    expect_restart(epoch_cycle + EPOCH_TO_RESTART);
    compare_after_restart("oddepoch");
    wait_compared(160, 125);
    stop_comparing();

    // The restart falls on a cycle in which a sample of each band reaches the slices. Both are dropped,
    // and the port data must keep the samples released before.
    epoch_cycle = restart_q + L1_OUT_PHASE + 1 - EPOCH_TO_RESTART;
    while (epoch_cycle < cycle + 4) begin
      epoch_cycle += SAMPLE_PATTERN;
    end
    pulse_epoch(epoch_cycle);
    expect_restart(epoch_cycle + EPOCH_TO_RESTART);
    to_cycle(restart_q + L1_FIRST + 1);

    for (int offset = 0; offset < L2_VISIT_CYCLES; offset++) begin
      epoch_cycle = visit_phase(40 + offset) - UPDATE_STAGES;
      pulse_epoch(epoch_cycle);
      expect_restart(epoch_cycle + EPOCH_TO_RESTART);
      to_cycle(restart_q + L1_FIRST + 1);
    end
    epoch_cycle = visit_phase(44) - UPDATE_STAGES;
    pulse_epoch(epoch_cycle);
    pulse_epoch(epoch_cycle + 5);
    expect_restart(epoch_cycle + 5 + EPOCH_TO_RESTART);
    to_cycle(restart_q - 8);
    pulse_epoch(restart_q - UPDATE_STAGES);
    expect_restart(restart_q + EPOCH_RESTART);
    to_cycle(restart_q + L1_FIRST + L2_SAMPLE_CYCLES + 1);
    ring_expect(MASTER, REG_ALIGN_ERR, 16'hffff, 16'h0000);
    expect_status_all(1'b0, "status frames at the end");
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

  function automatic clk_window_t last_window();
    return clk_window(clk_edges, ring_edges, rst_fall_ps, rst_rise_ps, RESET_STAGES);
  endfunction

  function automatic bit clear_of_ring_edges(input longint at_ps);
    longint previous;
    previous = edge_ps(ring_edges, edges_by(ring_edges, at_ps));
    return at_ps - previous >= 50 && previous + ring_edges.period_ps - at_ps >= 50;
  endfunction

  // rst_n assertion for registers falling on clk edge edge_in_f of a ring cycle f from the given one on.
  // A register edge within 50 ps of a ring edge is avoided, since there the outcome rests on event order.
  function automatic longint plan_clk_reset(input longint from, input int edge_in_f, output clk_window_t window);
    longint f;
    longint low_ps;
    longint assert_ps;
    longint release_ps;
    f = from;
    while (1) begin
      low_ps = edge_after(clk_edges, edge_ps(ring_edges, f), edge_in_f);
      assert_ps = low_ps - (RESET_STAGES - 1) * clk_edges.period_ps - clk_edges.period_ps / 2;
      release_ps = assert_ps + RESET_NS * 1000;
      window = clk_window(clk_edges, ring_edges, assert_ps, release_ps, RESET_STAGES);
      if (assert_ps > now_ps() + clk_edges.period_ps && window.f == f && window.edge_in_f == edge_in_f
          && clear_of_ring_edges(low_ps) && clear_of_ring_edges(edge_after(clk_edges, release_ps, RESET_STAGES))) begin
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

  function automatic logic [3:0] node_of(input int index);
    return index == NUM_PARTS ? MASTER : 4'(index);
  endfunction

  // status frames back to back, bit 8 of the masks for the master
  // A flag must be set where must has its bit set, and clear where may has it clear.
  task automatic expect_status_train(input logic [8:0] nodes, input logic [8:0] must, input logic [8:0] may,
                                     input string what);
    int ids[9];
    longint h;
    string expected;
    h = ring_slot();
    for (int k = 0; k <= NUM_PARTS; k++) begin
      if (nodes[k]) begin
        ids[k] = host.post_at(h, node_of(k), RING_CMD_STATUS, 16'h0000, 16'h0000);
        h += 3;
      end
    end
    for (int k = 0; k <= NUM_PARTS; k++) begin
      if (nodes[k]) begin
        host.wait_frame(ids[k]);
        if (!host.frames[ids[k]].returned || host.busy_flag(ids[k])
            || host.error_flag(ids[k]) && !may[k] || !host.error_flag(ids[k]) && must[k]) begin
          expected = "clear";
          if (must[k]) begin
            expected = "set";
          end else if (may[k]) begin
            expected = "set or clear";
          end
          fail($sformatf("%s: status of node %0d returned %h, expected error %s", what, node_of(k),
                         host.frames[ids[k]].header_out, expected));
        end
      end
    end
    host.gap(NODE_SPACING);
  endtask

  task automatic expect_status_all(input bit lost, input string what);
    expect_status_train('1, {9{lost}}, {9{lost}}, what);
  endtask

  function automatic int node_index(input logic [3:0] node);
    return node == MASTER ? NUM_PARTS : int'(node);
  endfunction

  // flags after the stream around the last clk reset
  task automatic expect_status_after_stream(input string what);
    clk_window_t window;
    logic [3:0] outcomes;
    logic [8:0] must;
    logic [8:0] may;
    int k;
    window = last_window();
    must = '0;
    may = '0;
    foreach (stream[i]) begin
      k = node_index(stream[i].node);
      outcomes = allowed_outcomes(window, host.frames[stream[i].id].sent_cycle + ring_distance(stream[i].node));
      if (outcomes[ABSORBED] || outcomes[DROPPED]) begin
        may[k] = 1'b1;
        if (!outcomes[PERFORMED] && !outcomes[REFUSED]) begin
          must[k] = 1'b1;
        end
      end
    end
    expect_status_train('1, must, may, what);
  endtask

  // rst_n with frames around it and writes refused in the error window
  task automatic clk_reset_with_traffic();
    clk_window_t window;
    longint assert_ps;
    longint sent;
    logic [3:0] writes[4] = '{4'd6, 4'd2, MASTER, 4'd1};
    int write_ids[$];
    int ids[$];
    assert_ps = plan_clk_reset(ring_slot() + 12, 5, window);
    for (int i = -4; i <= 3; i++) begin
      sent = window.f + 3 * i;
      if (i >= -1 && i <= 2) begin
        if (allowed_outcomes(window, sent + ring_distance(writes[i + 1])) != 4'(1 << REFUSED)) begin
          fail($sformatf("bench schedule: write to node %0d in %0d is not in the error window from %0d to %0d",
                         writes[i + 1], sent + ring_distance(writes[i + 1]), window.f + 2, window.g + 1));
        end
        write_ids.push_back(host.post_at(sent, writes[i + 1], RING_CMD_WRITE, {8'h00, REG_SCRATCH}, fresh_value()));
      end else begin
        ids.push_back(host.post_at(sent, i % 2 == 0 ? 4'd12 : 4'(i + 5), i % 2 == 0 ? RING_CMD_WRITE : RING_CMD_COLLECT,
                                   {8'h00, REG_SCRATCH}, fresh_value()));
      end
    end
    to_falling_clk_edge(assert_ps);
    clk_reset_pulse_now();
    wait_frames(ids);
    wait_frames(write_ids);
    foreach (write_ids[i]) begin
      expect_flags(write_ids[i], 1'b0, 1'b1, $sformatf("write to node %0d in the error window", writes[i]));
    end
    host.gap(NODE_SPACING);
  endtask

  // Writes and reads that meet one clk reset, one per node, each with a status frame after the reset.
  // Headers in f-3 to f+2 get another status frame in h+5, which reports a dropped request but not yet
  // an absorbed one.
  typedef struct {
    logic [3:0]  node;
    int          offset;
    bit          read;
    logic [15:0] value;
    longint      h;
    int          request_id;
    int          early_id;
    int          after_id;
  } lost_point_t;

  lost_point_t points[$];

  function automatic int slot_of(input lost_point_t point);
    return point.offset - ring_distance(point.node);
  endfunction

  task automatic lost_batch(input int edge_in_f);
    clk_window_t window;
    longint assert_ps;
    longint first;
    longint next;
    longint starts[$];
    logic [15:0] header;
    int setup[$];
    int frames[$];
    int after[$];
    int collects[9];
    int readbacks[9];
    int statuses[9];
    int primes[9];
    int k;
    bit valid;
    logic [15:0] data;

    // register values, and the ID register held by each reading node
    first = ring_slot();
    next = first;
    foreach (points[i]) begin
      points[i].value = fresh_value();
      setup.push_back(host.post_at(next, points[i].node, RING_CMD_WRITE, {8'h00, REG_SCRATCH}, points[i].value));
      next += 3;
    end
    next += NODE_SPACING - 3;
    first = next;
    foreach (points[i]) begin
      if (points[i].read) begin
        setup.push_back(host.post_at(next, points[i].node, RING_CMD_READ, {8'h00, REG_ID}, 16'h0000));
        next += 3;
      end
    end
    next = next < first + COLLECT_READY ? first + COLLECT_READY : next;
    foreach (points[i]) begin
      primes[i] = -1;
      if (points[i].read) begin
        primes[i] = host.post_at(next, points[i].node, RING_CMD_COLLECT, {8'h00, REG_ID}, 16'h0000);
        next += 3;
      end
    end

    // requests and early status frames in the order they enter the ring, 2i the request of point i
    first = ring_slot();
    foreach (points[i]) begin
      if (ring_slot() - slot_of(points[i]) > first) begin
        first = ring_slot() - slot_of(points[i]);
      end
    end
    assert_ps = plan_clk_reset(first, edge_in_f, window);
    foreach (points[i]) begin
      points[i].h = window.f + points[i].offset;
      points[i].early_id = -1;
      starts.push_back(window.f + slot_of(points[i]));
      starts.push_back(window.f + slot_of(points[i]) + 5);
      frames.push_back(2 * i);
      if (early_status(points[i].offset)) begin
        frames.push_back(2 * i + 1);
      end
    end
    frames.sort() with (starts[item]);
    foreach (frames[j]) begin
      k = frames[j] / 2;
      if (frames[j] % 2 == 0) begin
        points[k].request_id = host.post_at(starts[frames[j]], points[k].node,
                                            points[k].read ? RING_CMD_READ : RING_CMD_WRITE, {8'h00, REG_SCRATCH},
                                            points[k].value);
      end else begin
        points[k].early_id = host.post_at(starts[frames[j]], points[k].node, RING_CMD_STATUS, 16'h0000, 16'h0000);
      end
    end
    to_falling_clk_edge(assert_ps);
    clk_reset_pulse_now();
    wait_frames(setup);
    foreach (points[i]) begin
      host.wait_frame(points[i].request_id);
      if (points[i].early_id >= 0) begin
        host.wait_frame(points[i].early_id);
      end
      if (primes[i] >= 0) begin
        host.wait_frame(primes[i]);
        expect_collect(primes[i], 1'b1, points[i].node == MASTER ? 16'h0008 : 16'(points[i].node),
                       $sformatf("collect of node %0d before a clk reset", points[i].node));
      end
    end
    foreach (setup[i]) begin
      expect_flags(setup[i], 1'b0, 1'b0, "request before a clk reset");
    end
    if (host.cycle < window.g + 3) begin
      to_ring_cycle(window.g + 3);
    end

    // register reads, collects, status frames, then the collects of the register reads
    next = ring_slot();
    foreach (points[i]) begin
      if (!points[i].read) begin
        after.push_back(host.post_at(next, points[i].node, RING_CMD_READ, {8'h00, REG_SCRATCH}, 16'h0000));
        next += 3;
      end
    end
    foreach (points[i]) begin
      if (points[i].read) begin
        collects[i] = host.post_at(next, points[i].node, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0000);
        next += 3;
      end
    end
    foreach (points[i]) begin
      statuses[i] = host.post_at(next, points[i].node, RING_CMD_STATUS, 16'h0000, 16'h0000);
      next += 3;
    end
    foreach (points[i]) begin
      if (!points[i].read) begin
        readbacks[i] = host.post_at(next, points[i].node, RING_CMD_COLLECT, {8'h00, REG_SCRATCH}, 16'h0000);
        next += 3;
      end
    end
    wait_frames(after);
    foreach (after[i]) begin
      expect_flags(after[i], 1'b0, 1'b0, "read after a clk reset");
    end

    foreach (points[i]) begin
      if (points[i].read) begin
        host.wait_frame(collects[i]);
        valid = host.valid_flag(collects[i]);
        data = host.frames[collects[i]].data_out;
      end else begin
        host.wait_frame(readbacks[i]);
        valid = host.valid_flag(readbacks[i]);
        data = host.frames[readbacks[i]].data_out;
      end
      host.wait_frame(statuses[i]);
      header = host.frames[points[i].request_id].header_out;
      note($sformatf("lost sweep: node %0d %s in %s, clk edge %0d, f %0d, g %0d: header %h, status %0d %0d, valid %0d data %h",
                     points[i].node, request_name(points[i].read), cycle_name("f", points[i].offset), edge_in_f, window.f, window.g, header,
                     points[i].early_id >= 0 && host.error_flag(points[i].early_id), host.error_flag(statuses[i]),
                     valid, data));
      judge_outcome($sformatf("node %0d %s in %s, reset register on clk edge %0d of f", points[i].node,
                              request_name(points[i].read), cycle_name("f", points[i].offset), edge_in_f),
                    window, points[i].h, points[i].read, header,
                    points[i].early_id >= 0 && host.error_flag(points[i].early_id), host.error_flag(statuses[i]),
                    valid, data, points[i].value, points[i].node == MASTER ? 16'h0008 : 16'(points[i].node));
    end
    host.gap(NODE_SPACING);
  endtask

  // Every offset from f-5 to g+2 and one beyond, a write and a read each, spread over four nodes. A
  // batch takes one point per node, with frames that keep apart at ring_in.
  localparam int LOST_EDGES[3] = '{1, 3, 4};
  localparam int LOST_FIRST = -5;
  localparam int LOST_LAST = 11;
  localparam logic [3:0] LOST_NODES[4] = '{MASTER, 4'd2, 4'd5, 4'd7};

  function automatic bit early_status(input int offset);
    return offset >= -3 && offset <= 2;
  endfunction

  function automatic bit slots_free(input bit [63:0] used, input int slot, input bit early);
    for (int i = 0; i < 3; i++) begin
      if (used[slot + 20 + i] || early && used[slot + 25 + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic lost_sweep(input int turn, input int edge_in_f);
    lost_point_t pending[$];
    lost_point_t point;
    bit [63:0] used;
    bit [8:0] busy_nodes;
    bit placed;
    int index;
    for (int offset = LOST_FIRST; offset <= LOST_LAST; offset++) begin
      for (int read = 0; read < 2; read++) begin
        point.offset = offset;
        point.read = read[0];
        pending.push_back(point);
      end
    end
    index = turn;
    while (pending.size() != 0) begin
      points.delete();
      used = '0;
      busy_nodes = '0;
      for (int i = 0; i < pending.size(); i++) begin
        placed = 1'b0;
        for (int n = 0; n < 4 && !placed; n++) begin
          point = pending[i];
          point.node = LOST_NODES[(index + n) % 4];
          if (!busy_nodes[node_index(point.node)] && slots_free(used, slot_of(point), early_status(point.offset))) begin
            for (int j = 0; j < 3; j++) begin
              used[slot_of(point) + 20 + j] = 1'b1;
              used[slot_of(point) + 25 + j] |= early_status(point.offset);
            end
            busy_nodes[node_index(point.node)] = 1'b1;
            points.push_back(point);
            pending.delete(i);
            i--;
            index++;
            placed = 1'b1;
          end
        end
      end
      lost_batch(edge_in_f);
    end
  endtask

  task automatic run_lost();
    power_up();
    to_ring_cycle(host.cycle + 8);
    clk_reset_with_traffic();
    expect_status_all(1'b1, "first status frames, after power-up and rst_n");
    expect_status_all(1'b0, "second status frames");
    foreach (LOST_EDGES[e]) begin
      lost_sweep(e, LOST_EDGES[e]);
    end
    expect_status_all(1'b0, "status frames at the end");
  endtask

  // watchdog and dispatch
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scen_valid = 1'b0;
    scen_data = '0;
    epoch = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_sel = 4'd0;
    restart_q = 0;
    clk_release = 0;
    ring_release = 0;
    hold_free_from = 0;
    hold_free_to = 64'h7fff_ffff_ffff_ffff;
    holding[0] = '0;
    holding[1] = '0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case (test)
      "workload": run_workload();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "mbist": run_mbist(1'b0);
      "mbist_fault": run_mbist(1'b1);
      "navedge": run_navedge();
      "updates": run_updates();
      "upd_epoch": run_upd_epoch();
      "epochs": run_epochs();
      "lost": run_lost();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

  initial begin
    #(400_000);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

endmodule
