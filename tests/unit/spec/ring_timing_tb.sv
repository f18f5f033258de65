`timescale 1ns/1ps

module ring_timing_tb #(
  // ring reset pin to the ring reset registers, and those to scen_ready
  parameter int RING_RESET_EDGES = 3,
  parameter int READY_CLK_EDGES = 4,

  // rst_n pin to a node's clk reset register, and that register to the node's ring side
  parameter int RESET_CLK_EDGES = 5,
  parameter int ERROR_FROM = 2,
  parameter int NORMAL_FROM = 2,

  // read header to the first collect header that returns the value
  parameter int COLLECT_FROM = 6
);

  import fcb_pkg::*;

  localparam int RING_LATENCY = 10;
  localparam int RESET_RING_CYCLES = 8;
  localparam int NODES = NUM_PARTS + 1;
  localparam int PHASES = 62;

  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic                    scen_valid = 1'b0;
  logic [UPD_WIDTH-1:0]    scen_data = '0;
  logic                    scen_ready;
  logic [32*NUM_PARTS-1:0] smp_l1_iq;
  logic [NUM_PARTS-1:0]    smp_l1_valid;
  logic [32*NUM_PARTS-1:0] smp_l2_iq;
  logic [NUM_PARTS-1:0]    smp_l2_valid;
  logic [15:0]             ring_in_data = '0;
  logic                    ring_in_frame = 1'b0;
  logic [15:0]             ring_out_data;
  logic                    ring_out_frame;
  logic [SCAN_CHAINS-1:0]  scan_out;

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
    .epoch          (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_sel       (4'd0)
  );

  // Edges of the two clocks are never closer than 5 ps, and a ring edge meets each of the 62 clk
  // phases (16 ps apart) once in every 62 ring cycles.
  initial begin
    #0.003;
    forever #0.496 clk = !clk;
  end

  always #5 ring_clk = !ring_clk;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // cycle counts
  longint ring_cycle = 0;
  longint clk_cycle = 0;
  int     clk_in_ring = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    clk_in_ring = 0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    clk_in_ring++;
  end

  // returns 1 ps after the ring edge that opens the cycle
  task automatic wait_ring(longint cycle);
    while (ring_cycle < cycle) begin
      @(posedge ring_clk);
      #0.001;
    end
  endtask

  function automatic int clk_phase(realtime at);
    longint picoseconds;
    picoseconds = longint'(at * 1000.0 + 0.5);
    return int'(((picoseconds - 3) % 992) / 16);
  endfunction

  // host side of the ring
  logic [16:0] sent[longint];
  logic [16:0] returned[longint];

  function automatic logic [15:0] header(logic [3:0] node, logic [1:0] command, logic [6:0] tag);
    logic [15:0] value;
    value = '0;
    value[RING_NODE_LSB +: 4] = node;
    value[RING_CMD_LSB +: 2] = command;
    value[6:0] = tag;
    return value;
  endfunction

  function automatic void post(longint cycle, logic [3:0] node, logic [1:0] command, logic [15:0] address,
                               logic [15:0] data);
    if (cycle <= ring_cycle || sent.exists(cycle) || sent.exists(cycle + 1) || sent.exists(cycle + 2)) begin
      fail($sformatf("bench error: frame slot %0d taken or past", cycle));
    end
    sent[cycle]     = {1'b1, header(node, command, 7'(cycle))};
    sent[cycle + 1] = {1'b0, address};
    sent[cycle + 2] = {1'b0, data};
  endfunction

  always @(negedge ring_clk) begin
    if (sent.exists(ring_cycle)) begin
      {ring_in_frame, ring_in_data} <= sent[ring_cycle];
    end else begin
      {ring_in_frame, ring_in_data} <= {1'b0, 16'(ring_cycle * 16'h9e37)};
    end
    if (ring_cycle >= RING_LATENCY) begin
      returned[ring_cycle - RING_LATENCY] = {ring_out_frame, ring_out_data};
    end
  end

  // the node in front of u_part k sees a beat k+1 ring cycles after ring_in, the master's at once
  function automatic int node_delay(int node);
    return (node == NUM_PARTS) ? 0 : node + 1;
  endfunction

  function automatic logic [3:0] node_id(int node);
    return (node == NUM_PARTS) ? RING_NODE_MASTER : 4'(node);
  endfunction

  function automatic logic [15:0] header_back(longint cycle);
    if (!returned.exists(cycle) || !returned[cycle][16]) begin
      fail($sformatf("frame sent in ring cycle %0d did not return", cycle));
      return 'x;
    end
    return returned[cycle][15:0];
  endfunction

  function automatic logic [15:0] data_back(longint cycle);
    return returned.exists(cycle + 2) ? returned[cycle + 2][15:0] : 'x;
  endfunction

  // writes to SCRATCH performed on the clk side, per node
  longint performed_at[NODES][logic [15:0]];

  function automatic void performed(int node, logic [15:0] value);
    performed_at[node][value] = ring_cycle;
  endfunction

  `define SCRATCH_PROBE(node, regs) \
    always @(posedge clk) begin \
      if (regs.access && regs.req_write && regs.rst_n && regs.req_addr == 8'h01) begin \
        performed(node, regs.req_data); \
      end \
    end

  `SCRATCH_PROBE(0, dut.u_part0.u_regs)
  `SCRATCH_PROBE(1, dut.u_part1.u_regs)
  `SCRATCH_PROBE(2, dut.u_part2.u_regs)
  `SCRATCH_PROBE(3, dut.u_part3.u_regs)
  `SCRATCH_PROBE(4, dut.u_part4.u_regs)
  `SCRATCH_PROBE(5, dut.u_part5.u_regs)
  `SCRATCH_PROBE(6, dut.u_part6.u_regs)
  `SCRATCH_PROBE(7, dut.u_part7.u_regs)
  `SCRATCH_PROBE(8, dut.u_ring.u_regs)

  // the clk reset register of a partition and of the master, as the ring side sees it
  longint part_fall_cycle;
  int     part_fall_edge;
  longint part_rise_cycle;
  longint master_fall_cycle;
  int     master_fall_edge;
  longint master_rise_cycle;

  always @(negedge dut.u_part0.rst_n_q) begin
    part_fall_cycle = ring_cycle;
    part_fall_edge = clk_in_ring;
  end

  always @(posedge dut.u_part0.rst_n_q) part_rise_cycle = ring_cycle;

  always @(negedge dut.u_ring.rst_n) begin
    master_fall_cycle = ring_cycle;
    master_fall_edge = clk_in_ring;
  end

  always @(posedge dut.u_ring.rst_n) master_rise_cycle = ring_cycle;

  // rst_n pin to every node's clk reset register
  logic node_resets;
  assign node_resets = &{dut.u_part0.rst_n_q, dut.u_part1.rst_n_q, dut.u_part2.rst_n_q, dut.u_part3.rst_n_q,
                         dut.u_part4.rst_n_q, dut.u_part5.rst_n_q, dut.u_part6.rst_n_q, dut.u_part7.rst_n_q,
                         dut.u_ring.rst_n};
  logic any_node_reset;
  assign any_node_reset = |{dut.u_part0.rst_n_q, dut.u_part1.rst_n_q, dut.u_part2.rst_n_q, dut.u_part3.rst_n_q,
                            dut.u_part4.rst_n_q, dut.u_part5.rst_n_q, dut.u_part6.rst_n_q, dut.u_part7.rst_n_q,
                            dut.u_ring.rst_n};

  bit checking_reset_depth = 1'b0;

  always @(rst_n) begin
    logic level;
    level = rst_n;
    if (checking_reset_depth) begin
      for (int edge_count = 1; edge_count <= RESET_CLK_EDGES; edge_count++) begin
        @(posedge clk);
        #0.1;
        if (edge_count < RESET_CLK_EDGES && (node_resets === level || any_node_reset === level)) begin
          fail($sformatf("node clk reset registers follow rst_n after %0d clk edges", edge_count));
        end
        if (edge_count == RESET_CLK_EDGES && !(node_resets === level && any_node_reset === level)) begin
          fail($sformatf("node clk reset registers do not follow rst_n after %0d clk edges", edge_count));
        end
      end
    end
  end

  // clk side answer time of every node, over all phases
  realtime ack_delay_min = 1.0e9;
  realtime ack_delay_max = 0.0;

  function automatic void answered(realtime delay);
    if ($realtime < 200.0) return;
    if (delay < ack_delay_min) ack_delay_min = delay;
    if (delay > ack_delay_max) ack_delay_max = delay;
  endfunction

  `define NODE_ACK_PROBE(part) \
    if (1) begin : g_ack_``part \
      realtime raised; \
      always @(posedge dut.part.node_req) raised = $realtime; \
      always @(posedge dut.part.node_ack) answered($realtime - raised); \
    end

  `NODE_ACK_PROBE(u_part0)
  `NODE_ACK_PROBE(u_part1)
  `NODE_ACK_PROBE(u_part2)
  `NODE_ACK_PROBE(u_part3)
  `NODE_ACK_PROBE(u_part4)
  `NODE_ACK_PROBE(u_part5)
  `NODE_ACK_PROBE(u_part6)
  `NODE_ACK_PROBE(u_part7)

  if (1) begin : g_ack_master
    realtime raised;
    always @(posedge dut.u_ring.req) raised = $realtime;
    always @(posedge dut.u_ring.ack) answered($realtime - raised);
  end

  // accepted updates and their arrival at the partitions
  int     accepts = 0;
  int     arrivals = 0;
  longint last_accept_cycle = -1;
  bit     ready_held_low = 1'b0;

  always @(posedge clk) begin
    if (scen_valid && scen_ready) begin
      accepts++;
      last_accept_cycle = clk_cycle;
    end
    if (ready_held_low && scen_ready !== 1'b0) begin
      fail("scen_ready high while the ring reset holds it");
    end
    if (dut.upd_valid === 8'hff) begin
      arrivals++;
    end else if (dut.upd_valid !== 8'h00 && $realtime > 200.0) begin
      fail($sformatf("update reaches partitions %b", dut.upd_valid));
    end
  end

  // scen_ready around a ring reset of 80 ns, the pin changing anywhere in its ring cycle
  int ready_fall_min = 1000;
  int ready_fall_max = 0;
  int ready_rise_min = 1000;
  int ready_rise_max = 0;
  bit ready_phase_seen[PHASES];

  task automatic offer(int trial);
    scen_valid = 1'b1;
    scen_data = '0;
    scen_data[UPD_MASK_LSB +: 8] = 8'hff;
    scen_data[UPD_TABLE_LSB +: 4] = 4'd6;
    scen_data[31:0] = 32'(trial);
  endtask

  // waits for the ring edge at which every ring reset register takes the pin level
  task automatic ring_reset_edges(int trial, logic level);
    logic [NODES-1:0] registers;

    for (int edge_count = 1; edge_count <= RING_RESET_EDGES; edge_count++) begin
      @(posedge ring_clk);
      #0.001;
      registers = {dut.master_ring_rst_n, dut.u_part7.ring_rst_n_q, dut.u_part6.ring_rst_n_q,
                   dut.u_part5.ring_rst_n_q, dut.u_part4.ring_rst_n_q, dut.u_part3.ring_rst_n_q,
                   dut.u_part2.ring_rst_n_q, dut.u_part1.ring_rst_n_q, dut.u_part0.ring_rst_n_q};
      if (registers !== {NODES{(edge_count == RING_RESET_EDGES) ? level : !level}}) begin
        fail($sformatf("trial %0d: ring reset registers %b at ring edge %0d after ring_rst_n went %b", trial,
                       registers, edge_count, level));
      end
    end
  endtask

  task automatic ready_trial(int trial, bit late_offer);
    realtime pin_time;
    longint  pin_clk;
    int      edges;
    int      accepts_before;

    // ring reset pin falls
    #(0.016 * ((trial * 37) % 600));
    ring_rst_n = 1'b0;
    pin_time = $realtime;
    pin_clk = clk_cycle;
    ring_reset_edges(trial, 1'b0);
    ready_phase_seen[clk_phase($realtime)] = 1'b1;
    for (int edge_count = 1; edge_count <= READY_CLK_EDGES + 1; edge_count++) begin
      if (edge_count == READY_CLK_EDGES && !late_offer) begin
        offer(trial);
      end
      @(posedge clk);
      #0.1;
      if (edge_count == READY_CLK_EDGES) begin
        if (!late_offer) begin
          if (last_accept_cycle != clk_cycle - 1) begin
            fail($sformatf("trial %0d: update offered in the last cycle of scen_ready not accepted", trial));
          end
          scen_valid = 1'b0;
        end else begin
          offer(trial);
        end
        edges = int'(clk_cycle - pin_clk);
        if (edges < ready_fall_min) ready_fall_min = edges;
        if (edges > ready_fall_max) ready_fall_max = edges;
      end
      if (scen_ready !== (edge_count < READY_CLK_EDGES)) begin
        fail($sformatf("trial %0d: scen_ready %b at clk edge %0d after ring edge %0d of the reset", trial,
                       scen_ready, edge_count, RING_RESET_EDGES));
      end
    end
    ready_held_low = 1'b1;
    accepts_before = accepts;

    // ring reset pin rises 80 ns later
    #(RESET_RING_CYCLES * 10.0 - ($realtime - pin_time));
    ring_rst_n = 1'b1;
    pin_clk = clk_cycle;
    ring_reset_edges(trial, 1'b1);
    for (int edge_count = 1; edge_count <= READY_CLK_EDGES + 1; edge_count++) begin
      if (edge_count == READY_CLK_EDGES) begin
        ready_held_low = 1'b0;
      end
      @(posedge clk);
      #0.1;
      if (edge_count <= READY_CLK_EDGES && scen_ready !== (edge_count == READY_CLK_EDGES)) begin
        fail($sformatf("trial %0d: scen_ready %b at clk edge %0d after ring edge %0d of the release", trial,
                       scen_ready, edge_count, RING_RESET_EDGES));
      end
      if (edge_count == READY_CLK_EDGES) begin
        edges = int'(clk_cycle - pin_clk);
        if (edges < ready_rise_min) ready_rise_min = edges;
        if (edges > ready_rise_max) ready_rise_max = edges;
      end
    end
    if (late_offer) begin
      if (accepts != accepts_before + 1 || last_accept_cycle != clk_cycle - 1) begin
        fail($sformatf("trial %0d: waiting update not accepted in the first cycle of scen_ready", trial));
      end
      scen_valid = 1'b0;
    end else if (accepts != accepts_before) begin
      fail($sformatf("trial %0d: update accepted during the ring reset", trial));
    end
  endtask

  // a train of SCRATCH writes, one to each node, across a rst_n pulse of 80 ns
  int outcome_count[string];

  task automatic reset_trial(int trial, longint start);
    longint      pin_cycle;
    longint      train;
    longint      head[NODES];
    logic [15:0] value[NODES];

    pin_cycle = start + 40;
    train = pin_cycle - 36 + (trial % 36);
    for (int node = 0; node < NODES; node++) begin
      head[node] = (node == NUM_PARTS) ? train : train + 3 + 3 * node;
      value[node] = {8'(trial), 4'(node), 4'ha};
      post(head[node], node_id(node), RING_CMD_WRITE, 16'h0001, value[node]);
    end

    wait_ring(pin_cycle);
    #(0.016 * ((trial * 53) % 600));
    rst_n = 1'b0;
    #(RESET_RING_CYCLES * 10.0);
    rst_n = 1'b1;
    wait_ring(start + 80);

    for (int node = 0; node < NODES; node++) begin
      longint      since_fall;
      longint      since_rise;
      int          fall_edge;
      bit          expect_error;
      bit          expect_performed;
      bit          was_performed;
      logic [15:0] back;
      string       outcome;

      since_fall = head[node] + node_delay(node) - ((node == NUM_PARTS) ? master_fall_cycle : part_fall_cycle);
      since_rise = head[node] + node_delay(node) - ((node == NUM_PARTS) ? master_rise_cycle : part_rise_cycle);
      fall_edge = (node == NUM_PARTS) ? master_fall_edge : part_fall_edge;

      // A request reaches the clk side three clk edges after the ring edge that opens cycle h+3, and it
      // is performed only if the reset register still held 1 before that edge.
      expect_error = since_fall >= ERROR_FROM && since_rise < NORMAL_FROM;
      expect_performed = since_rise >= NORMAL_FROM || since_fall <= -4 || (since_fall == -3 && fall_edge >= 3);

      back = header_back(head[node]);
      was_performed = performed_at[node].exists(value[node]);
      if (back[RING_ERROR_BIT] !== expect_error || back[RING_BUSY_BIT] !== 1'b0
          || was_performed != expect_performed) begin
        fail($sformatf("trial %0d node %0d: f%0d edge %0d g%0d error %b busy %b performed %0d, expected %0d %0d",
                       trial, node, since_fall, fall_edge, since_rise, back[RING_ERROR_BIT],
                       back[RING_BUSY_BIT], was_performed, expect_error, expect_performed));
      end
      if (since_rise >= 0) begin
        outcome = (since_rise >= NORMAL_FROM) ? $sformatf("rise +%0d on", NORMAL_FROM)
                                              : $sformatf("rise %0d", since_rise);
      end else begin
        outcome = (since_fall <= -4) ? "fall -4 and earlier" : $sformatf("fall %0d", since_fall);
      end
      if (since_rise < 0 && since_fall == -3) begin
        outcome = $sformatf("%s edge %0d", outcome, fall_edge);
      end
      outcome = {outcome, back[RING_ERROR_BIT] ? ": error" : ": clear"};
      if (was_performed) begin
        outcome = {outcome, ", performed"};
      end
      outcome_count[outcome] = outcome_count.exists(outcome) ? outcome_count[outcome] + 1 : 1;
    end
  endtask

  // read, a collect after the given spacing, and a late collect
  int collect_valid[int];
  bit collect_phase_seen[PHASES];

  task automatic collect_trial(int trial, int spacing, longint read_cycle, int node,
                               logic [15:0] scratch[NODES]);
    logic [7:0]  address;
    logic [15:0] expected;
    logic [15:0] filler;
    logic [15:0] back;
    bit          valid_due;

    address = trial[0] ? 8'h01 : 8'h00;
    expected = trial[0] ? scratch[node] : 16'(node_id(node));
    filler = 16'hc000 | 16'(trial);
    post(read_cycle, node_id(node), RING_CMD_READ, {8'h00, address}, 16'h0);
    post(read_cycle + spacing, node_id(node), RING_CMD_COLLECT, {8'h00, address}, filler);
    post(read_cycle + 11, node_id(node), RING_CMD_COLLECT, {8'h00, address}, filler);
    collect_phase_seen[clk_phase(10.0 * (read_cycle + node_delay(node) + 3) - 5.0)] = 1'b1;
    wait_ring(read_cycle + 11 + RING_LATENCY + 4);

    back = header_back(read_cycle);
    if (back[RING_BUSY_BIT] !== 1'b0 || back[RING_ERROR_BIT] !== 1'b0) begin
      fail($sformatf("trial %0d: read of node %0d refused, header %h", trial, node, back));
    end
    valid_due = spacing >= COLLECT_FROM;
    back = header_back(read_cycle + spacing);
    if (back[RING_VALID_BIT] !== valid_due
        || data_back(read_cycle + spacing) !== (valid_due ? expected : filler)) begin
      fail($sformatf("trial %0d: collect at h+%0d of node %0d: valid %b data %h, expected %0d %h",
                     trial, spacing, node, back[RING_VALID_BIT], data_back(read_cycle + spacing), valid_due,
                     valid_due ? expected : filler));
    end
    if (back[RING_VALID_BIT] === 1'b1) begin
      collect_valid[spacing] = collect_valid.exists(spacing) ? collect_valid[spacing] + 1 : 1;
    end
    back = header_back(read_cycle + 11);
    if (back[RING_VALID_BIT] !== 1'b1 || data_back(read_cycle + 11) !== expected) begin
      fail($sformatf("trial %0d: late collect of node %0d returned valid %b data %h", trial, node,
                     back[RING_VALID_BIT], data_back(read_cycle + 11)));
    end
  endtask

  initial begin
    longint      start;
    logic [15:0] scratch[NODES];
    int          trial;
    int          phases_seen;

    // both resets, then the init pass
    #100;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    checking_reset_depth = 1'b1;
    wait_ring(ring_cycle + 40);
    if (scen_ready !== 1'b1) begin
      fail("scen_ready low after the init pass");
    end

    // scen_ready: each offer at every clk phase, trials 21 ring cycles apart
    start = ring_cycle + 1;
    for (trial = 0; trial < 2 * PHASES; trial++) begin
      wait_ring(start + 21 * trial);
      ready_trial(trial, trial >= PHASES);
    end
    wait_ring(ring_cycle + 4);
    phases_seen = 0;
    foreach (ready_phase_seen[phase]) phases_seen += int'(ready_phase_seen[phase]);
    if (arrivals != accepts || accepts != 2 * PHASES) begin
      fail($sformatf("%0d updates accepted, %0d reached the partitions, %0d expected", accepts, arrivals,
                     2 * PHASES));
    end
    $display("scen_ready: %0d trials at %0d clk phases, %0d updates accepted and delivered", 2 * PHASES,
             phases_seen, arrivals);
    $display("scen_ready: low %0d to %0d clk edges after ring_rst_n falls, high %0d to %0d after it rises",
             ready_fall_min, ready_fall_max, ready_rise_min, ready_rise_max);

    // error window: 108 trials 81 ring cycles apart
    start = ring_cycle + 10;
    for (trial = 0; trial < 108; trial++) begin
      reset_trial(trial, start);
      start += 81;
    end
    foreach (outcome_count[outcome]) begin
      $display("rst_n write %s x%0d", outcome, outcome_count[outcome]);
    end

    // collect after read: 62 trials at each spacing, 27 ring cycles apart
    start = ring_cycle + 10;
    for (int node = 0; node < NODES; node++) begin
      scratch[node] = 16'h5a00 | 16'(node);
      post(start + 3 * node, node_id(node), RING_CMD_WRITE, 16'h0001, scratch[node]);
    end
    wait_ring(start + 40);
    trial = 0;
    for (int spacing = 3; spacing <= 8; spacing++) begin
      for (int count = 0; count < PHASES; count++) begin
        collect_trial(trial, spacing, ring_cycle + 2, trial % NODES, scratch);
        trial++;
      end
    end
    phases_seen = 0;
    foreach (collect_phase_seen[phase]) phases_seen += int'(collect_phase_seen[phase]);
    for (int spacing = 3; spacing <= 8; spacing++) begin
      $display("collect %0d ring cycles after the read: valid in %0d of %0d trials", spacing,
               collect_valid.exists(spacing) ? collect_valid[spacing] : 0, PHASES);
    end
    $display("collect: %0d clk phases at the launch edge, ack %0.3f to %0.3f ns after req", phases_seen,
             ack_delay_min, ack_delay_max);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
