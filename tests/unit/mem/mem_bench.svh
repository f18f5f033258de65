// body of mem_256x64_tb and mem_64x256_tb, which set ADDR_BITS and DATA_BITS and place dut and ungated

  localparam int WORDS = 1 << ADDR_BITS;

  // clock to output of the registers that drive the wrapper
  localparam real DRIVE_DELAY = 0.05;

  logic clk = 1'b0;
  always #0.496 clk = !clk;

  logic                 test_mode = 1'b0;
  logic                 ce = 1'b0;
  logic                 we = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [DATA_BITS-1:0] wd = '0;
  logic                 bist_active = 1'b0;
  logic                 bist_ce = 1'b0;
  logic                 bist_we = 1'b0;
  logic [ADDR_BITS-1:0] bist_addr = '0;
  logic [DATA_BITS-1:0] bist_wd = '0;
  logic [DATA_BITS-1:0] dut_rd_q;
  logic [DATA_BITS-1:0] ungated_rd_q;

  // surrounding logic
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b1;
  logic bist_on = 1'b0;
  int   density = 50;
  int   write_share = 40;
  int   bist_density = 50;
  logic [ADDR_BITS-1:0] hot_base = '0;

  // errors by check
  typedef enum int {DATA, RAM_CLOCK, READ_CLOCK, MODEL, COVERAGE} check_t;
  int errors [5] = '{default: 0};
  int cycle = 0;

  function automatic void fail(check_t check, string text);
    errors[check]++;
    if (errors[check] <= 10) $display("FAIL at cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [DATA_BITS-1:0] random_word();
    logic [DATA_BITS-1:0] word;
    for (int i = 0; i < DATA_BITS; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  // half of the addresses fall in a window of eight, so that random traffic often reads what it just wrote
  function automatic logic [ADDR_BITS-1:0] random_addr();
    if ($urandom_range(1) == 1) return hot_base + ADDR_BITS'($urandom_range(7));
    return ADDR_BITS'($urandom);
  endfunction

  // stimulus

  // one cycle of wrapper inputs, applied just after the rising edge
  task automatic cycle_with(input logic select, input logic write, input logic [ADDR_BITS-1:0] address,
                            input logic [DATA_BITS-1:0] data);
    ce = select && rst_n;
    we = write;
    addr = address;
    wd = data;
    bist_active = bist_on && rst_n;
    bist_ce = rst_n && ($urandom_range(99) < bist_density);
    bist_we = rst_n && ($urandom_range(1) == 1);
    bist_addr = rst_n ? ADDR_BITS'($urandom) : '0;
    bist_wd = rst_n ? random_word() : '0;
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) cycle_with($urandom_range(99) < density, $urandom_range(99) < write_share, random_addr(),
                               random_word());
  endtask

  task automatic new_shape();
    case ($urandom_range(4))
      0: density = 5;
      1: density = 20;
      2: density = 50;
      3: density = 90;
      default: density = 100;
    endcase
    write_share = $urandom_range(10, 70);
    hot_base = ADDR_BITS'($urandom);
  endtask

  task automatic random_traffic();
    new_shape();
    traffic($urandom_range(10, 80));
  endtask

  task automatic idle_stretch();
    repeat ($urandom_range(50, 300)) cycle_with(1'b0, $urandom_range(1) == 1, random_addr(), random_word());
  endtask

  task automatic back_to_back_reads();
    repeat ($urandom_range(2, 40)) cycle_with(1'b1, 1'b0, random_addr(), random_word());
  endtask

  task automatic read_after_write();
    logic [ADDR_BITS-1:0] address = random_addr();
    if ($urandom_range(1) == 1) cycle_with(1'b1, 1'b0, address, random_word());
    cycle_with(1'b1, 1'b1, address, random_word());
    repeat ($urandom_range(0, 2)) cycle_with(1'b0, 1'b0, address, random_word());
    cycle_with(1'b1, 1'b0, address, random_word());
  endtask

  task automatic first_access(bit write_first);
    logic [ADDR_BITS-1:0] address = random_addr();
    if (write_first) cycle_with(1'b1, 1'b1, address, random_word());
    cycle_with(1'b1, 1'b0, address, random_word());
  endtask

  task automatic bist_window();
    density = 70;
    bist_density = $urandom_range(20, 100);
    traffic($urandom_range(1, 10));
    bist_on = 1'b1;
    traffic($urandom_range(5, 60));
    bist_on = 1'b0;
    traffic($urandom_range(1, 10));
  endtask

  // the engine and the functional side are both reset, so bist_active and ce stay low until rst_n rises
  task automatic clk_reset(bit write_first);
    new_shape();
    density = 70;
    if ($urandom_range(2) == 0) bist_on = 1'b1;
    traffic($urandom_range(2, 20));
    rst_n = 1'b0;
    traffic($urandom_range(1, 20));
    bist_on = 1'b0;
    rst_n = 1'b1;
    first_access(write_first);
    traffic($urandom_range(1, 10));
  endtask

  // a ring reset leaves the memory ports alone, so the traffic carries on through it
  task automatic ring_reset(bit write_first);
    new_shape();
    traffic($urandom_range(2, 20));
    ring_rst_n = 1'b0;
    traffic($urandom_range(1, 30));
    ring_rst_n = 1'b1;
    first_access(write_first);
    traffic($urandom_range(1, 10));
  endtask

  task automatic test_stretch();
    new_shape();
    density = 70;
    traffic($urandom_range(1, 10));
    test_mode = 1'b1;
    repeat ($urandom_range(1, 4)) begin
      case ($urandom_range(4))
        0: random_traffic();
        1: back_to_back_reads();
        2: read_after_write();
        3: bist_window();
        default: repeat ($urandom_range(5, 40)) cycle_with(1'b0, 1'b0, random_addr(), random_word());
      endcase
    end
    density = 70;
    traffic($urandom_range(1, 10));
    test_mode = 1'b0;
    traffic($urandom_range(1, 10));
  endtask

  int rounds = 2000;

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    @(posedge clk);
    #(DRIVE_DELAY);
    repeat (3) cycle_with(1'b0, 1'b0, '0, '0);
    rst_n = 1'b1;

    // every word written once, so that each read returns a known word
    for (int a = 0; a < WORDS; a++) cycle_with(1'b1, 1'b1, ADDR_BITS'(a), random_word());

    repeat (rounds) begin
      case ($urandom_range(10))
        0, 1: random_traffic();
        2: idle_stretch();
        3: back_to_back_reads();
        4: read_after_write();
        5: bist_window();
        6: clk_reset(1'b0);
        7: clk_reset(1'b1);
        8: ring_reset($urandom_range(1) == 1);
        default: test_stretch();
      endcase
    end
    density = 50;
    traffic(20);
    report();
    $finish;
  end

  // checks

  // the bench's own copy of the collar, the macro and the ungated read register
  wire                 expect_ce = bist_active ? bist_ce : ce;
  wire                 expect_we = bist_active ? bist_we : we;
  wire [ADDR_BITS-1:0] expect_addr = bist_active ? bist_addr : addr;
  wire [DATA_BITS-1:0] expect_wd = bist_active ? bist_wd : wd;

  logic [DATA_BITS-1:0] model_mem [WORDS];
  logic [DATA_BITS-1:0] model_rd;
  logic [DATA_BITS-1:0] model_rd_q;

  always @(posedge clk) begin
    model_rd_q <= model_rd;
    if (expect_ce && expect_we) model_mem[expect_addr] <= expect_wd;
    if (expect_ce && !expect_we) model_rd <= model_mem[expect_addr];
  end

  int ram_edges = 0;
  int read_edges = 0;
  always @(posedge dut.u_ram.clk) ram_edges++;
  always @(posedge dut.rd_clk) read_edges++;

  // Every check runs at the falling edge, when the inputs for the coming rising edge are settled. The gated
  // clocks are counted from one falling edge to the next, so that an edge in the wrong phase is caught too.
  logic ram_edge_due = 1'b0;
  logic read_edge_due = 1'b0;
  logic read_sampled = 1'b0;
  logic read_done = 1'b0;
  int   ram_edge_total = 0;
  int   read_edge_total = 0;
  int   compared = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle > 2) begin
      if (ram_edges != int'(ram_edge_due))
        fail(RAM_CLOCK, $sformatf("macro clock had %0d rising edges, expected %0d", ram_edges, ram_edge_due));
      if (read_edges != int'(read_edge_due))
        fail(READ_CLOCK, $sformatf("rd_q clock had %0d rising edges, expected %0d", read_edges, read_edge_due));
    end
    ram_edge_total += ram_edges;
    read_edge_total += read_edges;
    ram_edges = 0;
    read_edges = 0;

    if (read_done) begin
      compared++;
      if (dut_rd_q !== ungated_rd_q) fail(DATA, $sformatf("rd_q %h, reference %h", dut_rd_q, ungated_rd_q));
      if (ungated_rd_q !== model_rd_q)
        fail(MODEL, $sformatf("reference rd_q %h, bench model %h", ungated_rd_q, model_rd_q));
    end
    if (read_sampled) read_done = 1'b1;

    ram_edge_due = expect_ce || test_mode;
    read_edge_due = read_sampled || test_mode;
    read_sampled = expect_ce && !expect_we;
  end

  // coverage, counted at the falling edge from the inputs of the coming rising edge
  int   reads = 0;
  int   writes = 0;
  int   bist_ops = 0;
  int   test_cycles = 0;
  int   back_to_back = 0;
  int   raw_same_addr = 0;
  int   idle_runs = 0;
  int   bist_entries = 0;
  int   bist_exits = 0;
  int   test_rises = 0;
  int   test_falls = 0;
  int   clk_reset_reads = 0;
  int   clk_reset_writes = 0;
  int   ring_reset_reads = 0;
  int   ring_reset_writes = 0;
  int   idle_length = 0;
  logic ce_before = 1'b0;
  logic we_before = 1'b0;
  logic [ADDR_BITS-1:0] addr_before = '0;
  logic bist_before = 1'b0;
  logic test_before = 1'b0;
  logic rst_before = 1'b0;
  logic ring_rst_before = 1'b1;

  always @(negedge clk) begin
    automatic logic busy = ce || ce_before;
    if (expect_ce && !expect_we) reads++;
    if (expect_ce && expect_we) writes++;
    if (bist_active && bist_ce) bist_ops++;
    if (test_mode) test_cycles++;
    if (expect_ce && !expect_we && ce_before && !we_before) back_to_back++;
    if (expect_ce && !expect_we && ce_before && we_before && expect_addr == addr_before) raw_same_addr++;
    idle_length = expect_ce ? 0 : idle_length + 1;
    if (idle_length == 50) idle_runs++;
    if (bist_active && !bist_before && busy) bist_entries++;
    if (!bist_active && bist_before && busy) bist_exits++;
    if (test_mode && !test_before && busy) test_rises++;
    if (!test_mode && test_before && busy) test_falls++;
    if (rst_n && !rst_before && cycle > 10 && ce) begin
      if (we) clk_reset_writes++;
      else clk_reset_reads++;
    end
    if (ring_rst_n && !ring_rst_before && ce) begin
      if (we) ring_reset_writes++;
      else ring_reset_reads++;
    end
    ce_before = expect_ce;
    we_before = expect_we;
    addr_before = expect_addr;
    bist_before = bist_active;
    test_before = test_mode;
    rst_before = rst_n;
    ring_rst_before = ring_rst_n;
  end

  task automatic cover_count(string name, int count);
    $display("  %-38s %0d", name, count);
    if (count == 0) fail(COVERAGE, {"stimulus never reached: ", name});
  endtask

  task automatic report();
    $display("cycles %0d, rd_q compared in %0d", cycle, compared);
    $display("macro clock edges %0d, rd_q clock edges %0d", ram_edge_total, read_edge_total);
    cover_count("reads", reads);
    cover_count("writes", writes);
    cover_count("MBIST operations", bist_ops);
    cover_count("test_mode cycles", test_cycles);
    cover_count("back-to-back reads", back_to_back);
    cover_count("reads right after a write there", raw_same_addr);
    cover_count("idle stretches of 50 cycles", idle_runs);
    cover_count("MBIST entries in traffic", bist_entries);
    cover_count("MBIST exits in traffic", bist_exits);
    cover_count("test_mode rises in traffic", test_rises);
    cover_count("test_mode falls in traffic", test_falls);
    cover_count("reads first after clk reset", clk_reset_reads);
    cover_count("writes first after clk reset", clk_reset_writes);
    cover_count("reads first after ring reset", ring_reset_reads);
    cover_count("writes first after ring reset", ring_reset_writes);
    $display("errors: rd_q %0d, macro clock %0d, rd_q clock %0d, reference %0d, coverage %0d",
             errors[DATA], errors[RAM_CLOCK], errors[READ_CLOCK], errors[MODEL], errors[COVERAGE]);
    if (errors.sum() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endtask
