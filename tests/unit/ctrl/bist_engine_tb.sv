`timescale 1ns/1ps

module bist_engine_tb;

  localparam int TEST_CYCLES = 5378;

  logic clk = 1'b0;
  always #0.496 clk = !clk;

  logic rst_n = 1'b0;
  logic start = 1'b0;

  logic                  bist_active;
  logic                  init_end;
  logic                  wide_ce, wide_we, deep_ce, deep_we;
  logic [5:0]            wide_addr;
  logic [7:0]            deep_addr;
  logic [255:0]          wide_wd;
  logic [63:0]           deep_wd;
  logic [1:0][255:0]     wide_rd;
  logic [4:0][63:0]      deep_rd;
  logic                  bist_done;
  logic                  bist_fail;
  logic [6:0]            fail_macro;
  logic [15:0]           fail_record;

  logic [1:0]            func_wide_ce = '0;
  logic [1:0]            func_wide_we = '0;
  logic [5:0]            func_wide_addr = '0;
  logic [255:0]          func_wide_wd = '0;
  logic [4:0]            func_deep_ce = '0;
  logic [4:0]            func_deep_we = '0;
  logic [7:0]            func_deep_addr = '0;
  logic [63:0]           func_deep_wd = '0;

  bist_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .bist_active (bist_active),
    .init_end    (init_end),
    .wide_ce     (wide_ce),
    .wide_we     (wide_we),
    .wide_addr   (wide_addr),
    .wide_wd     (wide_wd),
    .wide_rd     (wide_rd),
    .deep_ce     (deep_ce),
    .deep_we     (deep_we),
    .deep_addr   (deep_addr),
    .deep_wd     (deep_wd),
    .deep_rd     (deep_rd),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .fail_macro  (fail_macro),
    .fail_record (fail_record)
  );

  mem_64x256 u_state_l1 (
    .clk (clk), .test_mode (1'b0), .ce (func_wide_ce[0]), .we (func_wide_we[0]), .addr (func_wide_addr),
    .wd (func_wide_wd), .rd_q (wide_rd[0]), .bist_active (bist_active), .bist_ce (wide_ce),
    .bist_we (wide_we), .bist_addr (wide_addr), .bist_wd (wide_wd)
  );

  mem_64x256 u_state_l2 (
    .clk (clk), .test_mode (1'b0), .ce (func_wide_ce[1]), .we (func_wide_we[1]), .addr (func_wide_addr),
    .wd (func_wide_wd), .rd_q (wide_rd[1]), .bist_active (bist_active), .bist_ce (wide_ce),
    .bist_we (wide_we), .bist_addr (wide_addr), .bist_wd (wide_wd)
  );

  mem_256x64 u_dline_l1 (
    .clk (clk), .test_mode (1'b0), .ce (func_deep_ce[0]), .we (func_deep_we[0]), .addr (func_deep_addr),
    .wd (func_deep_wd), .rd_q (deep_rd[0]), .bist_active (bist_active), .bist_ce (deep_ce),
    .bist_we (deep_we), .bist_addr (deep_addr), .bist_wd (deep_wd)
  );

  mem_256x64 u_dline_l2 (
    .clk (clk), .test_mode (1'b0), .ce (func_deep_ce[1]), .we (func_deep_we[1]), .addr (func_deep_addr),
    .wd (func_deep_wd), .rd_q (deep_rd[1]), .bist_active (bist_active), .bist_ce (deep_ce),
    .bist_we (deep_we), .bist_addr (deep_addr), .bist_wd (deep_wd)
  );

  mem_256x64 u_coef (
    .clk (clk), .test_mode (1'b0), .ce (func_deep_ce[2]), .we (func_deep_we[2]), .addr (func_deep_addr),
    .wd (func_deep_wd), .rd_q (deep_rd[2]), .bist_active (bist_active), .bist_ce (deep_ce),
    .bist_we (deep_we), .bist_addr (deep_addr), .bist_wd (deep_wd)
  );

  mem_256x64 u_bias (
    .clk (clk), .test_mode (1'b0), .ce (func_deep_ce[3]), .we (func_deep_we[3]), .addr (func_deep_addr),
    .wd (func_deep_wd), .rd_q (deep_rd[3]), .bist_active (bist_active), .bist_ce (deep_ce),
    .bist_we (deep_we), .bist_addr (deep_addr), .bist_wd (deep_wd)
  );

  mem_256x64 u_nav (
    .clk (clk), .test_mode (1'b0), .ce (func_deep_ce[4]), .we (func_deep_we[4]), .addr (func_deep_addr),
    .wd (func_deep_wd), .rd_q (deep_rd[4]), .bist_active (bist_active), .bist_ce (deep_ce),
    .bist_we (deep_we), .bist_addr (deep_addr), .bist_wd (deep_wd)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  function automatic void fail(string text);
    $display("FAIL at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // cycle numbers, from the values each cycle held before its closing edge
  int   cycle_index = 0;
  logic rst_previous = 1'b0;
  logic start_previous = 1'b0;
  int   first_rst_high = 0;
  int   start_cycle = 0;
  int   first_op = 0;
  int   last_op = 0;
  int   last_wide_op = 0;
  int   active_fall = 0;
  int   end_cycle = 0;
  int   done_cycle = 0;
  logic active_previous = 1'b0;
  logic done_previous = 1'b0;

  always @(posedge clk) begin
    cycle_index++;
    if (rst_n && !rst_previous) begin
      first_rst_high = cycle_index;
      first_op = 0;
    end
    if (start) begin
      start_cycle = cycle_index;
      first_op = 0;
    end
    if (rst_n && (deep_ce || wide_ce)) begin
      if (first_op == 0) first_op = cycle_index;
      last_op = cycle_index;
    end
    if (rst_n && wide_ce) last_wide_op = cycle_index;
    if (active_previous && !bist_active) active_fall = cycle_index;
    if (init_end) end_cycle = cycle_index;
    if (bist_done && !done_previous) done_cycle = cycle_index;
    rst_previous = rst_n;
    active_previous = bist_active;
    done_previous = bist_done;
  end

  // expected March C- operations: write flag, address and the data of even and odd bits
  typedef struct packed {
    logic       write;
    logic [7:0] addr;
    logic       even;
    logic       odd;
  } operation_t;

  operation_t wide_expected [$];
  operation_t deep_expected [$];
  logic       sequence_armed = 1'b0;

  function automatic void add_step(ref operation_t ops [$], input logic write, input int addr,
                                   input logic value, input logic board);
    operation_t op;
    op.write = write;
    op.addr  = 8'(addr);
    op.even  = value ^ (board && !op.addr[0]);
    op.odd   = value ^ (board && op.addr[0]);
    ops.push_back(op);
  endfunction

  function automatic void build_sequence(ref operation_t ops [$], input int words);
    ops.delete();
    for (int board = 0; board < 2; board++) begin
      for (int a = 0; a < words; a++) add_step(ops, 1, a, 0, board[0]);
      for (int a = 0; a < words; a++) begin add_step(ops, 0, a, 0, board[0]); add_step(ops, 1, a, 1, board[0]); end
      for (int a = 0; a < words; a++) begin add_step(ops, 0, a, 1, board[0]); add_step(ops, 1, a, 0, board[0]); end
      for (int a = words - 1; a >= 0; a--) begin add_step(ops, 0, a, 0, board[0]); add_step(ops, 1, a, 1, board[0]); end
      for (int a = words - 1; a >= 0; a--) begin add_step(ops, 0, a, 1, board[0]); add_step(ops, 1, a, 0, board[0]); end
      for (int a = 0; a < words; a++) add_step(ops, 0, a, 0, board[0]);
    end
    for (int a = 0; a < words; a++) add_step(ops, 1, a, 0, 1'b0);
  endfunction

  always @(posedge clk) begin
    operation_t op;
    if (sequence_armed && rst_n && wide_ce) begin
      if (wide_expected.size() == 0) begin
        fail("64-word sequencer: operation beyond the sequence");
      end else begin
        op = wide_expected.pop_front();
        if (wide_we !== op.write || wide_addr !== op.addr[5:0] || wide_wd[0] !== op.even ||
            wide_wd[1] !== op.odd) begin
          fail($sformatf("64-word sequencer: we %b addr %0d data %b%b, expected %p",
                         wide_we, wide_addr, wide_wd[1], wide_wd[0], op));
          sequence_armed = 1'b0;
        end
      end
    end
    if (sequence_armed && rst_n && deep_ce) begin
      if (deep_expected.size() == 0) begin
        fail("256-word sequencer: operation beyond the sequence");
      end else begin
        op = deep_expected.pop_front();
        if (deep_we !== op.write || deep_addr !== op.addr || deep_wd[0] !== op.even ||
            deep_wd[1] !== op.odd) begin
          fail($sformatf("256-word sequencer: we %b addr %0d data %b%b, expected %p",
                         deep_we, deep_addr, deep_wd[1], deep_wd[0], op));
          sequence_armed = 1'b0;
        end
      end
    end
  end

  // every functional access during bist must be kept off the macros
  always @(posedge clk) begin
    if (bist_active && (|func_wide_ce || |func_deep_ce)) begin
      if (u_coef.ram_ce !== deep_ce) fail("functional access reached a macro during bist");
    end
  end

  task automatic fill_garbage();
    for (int word = 0; word < 64; word++) begin
      u_state_l1.u_ram.mem[word] = {8{$urandom()}};
      u_state_l2.u_ram.mem[word] = {8{$urandom()}};
    end
    for (int word = 0; word < 256; word++) begin
      u_dline_l1.u_ram.mem[word] = {$urandom(), $urandom()};
      u_dline_l2.u_ram.mem[word] = {$urandom(), $urandom()};
      u_coef.u_ram.mem[word]     = {$urandom(), $urandom()};
      u_bias.u_ram.mem[word]     = {$urandom(), $urandom()};
      u_nav.u_ram.mem[word]      = {$urandom(), $urandom()};
    end
  endtask

  task automatic check_cleared(string name);
    int dirty = 0;
    for (int word = 0; word < 64; word++) begin
      if (u_state_l1.u_ram.mem[word] != '0 && !u_state_l1.u_ram.stuck_enable) dirty++;
      if (u_state_l2.u_ram.mem[word] != '0 && !u_state_l2.u_ram.stuck_enable) dirty++;
    end
    for (int word = 0; word < 256; word++) begin
      if (u_dline_l1.u_ram.mem[word] != '0 && !u_dline_l1.u_ram.stuck_enable) dirty++;
      if (u_dline_l2.u_ram.mem[word] != '0 && !u_dline_l2.u_ram.stuck_enable) dirty++;
      if (u_coef.u_ram.mem[word] != '0 && !u_coef.u_ram.stuck_enable) dirty++;
      if (u_bias.u_ram.mem[word] != '0 && !u_bias.u_ram.stuck_enable) dirty++;
      if (u_nav.u_ram.mem[word] != '0 && !u_nav.u_ram.stuck_enable) dirty++;
    end
    if (dirty != 0) fail($sformatf("%s: %0d words not cleared", name, dirty));
  endtask

  // reset, then the init pass
  task automatic reset_and_init();
    fill_garbage();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (!init_end) @(negedge clk);
    repeat (2) @(negedge clk);
    $display("init pass: first write r+%0d, last write r+%0d, bist_active low r+%0d, init_end r+%0d",
             first_op - first_rst_high, last_op - first_rst_high, active_fall - first_rst_high,
             end_cycle - first_rst_high);
    if (first_op - first_rst_high != 1 || last_op - first_rst_high != 256 ||
        active_fall - first_rst_high != 257 || end_cycle - first_rst_high != 257) begin
      fail("init pass cycles");
    end
    if (bist_active) fail("bist_active high after the init pass");
    if (bist_done || bist_fail) fail("bist_done or bist_fail after a reset");
    check_cleared("init pass");
  endtask

  // one mbist run; returns the cycles from start to done
  task automatic run_mbist(output int cycles);
    int launch_cycle;
    fill_garbage();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    launch_cycle = cycle;
    repeat (3) @(negedge clk);
    if (!bist_active) fail("bist_active low after start");
    if (bist_done) fail("bist_done of the last run not cleared");
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - launch_cycle > 10000) begin
        fail("no bist_done");
        break;
      end
    end
    repeat (2) @(negedge clk);
    cycles = done_cycle - start_cycle;
    $display("mbist: first operation s+%0d, last s+%0d, bist_active low s+%0d, init_end s+%0d, bist_done s+%0d",
             first_op - start_cycle, last_op - start_cycle, active_fall - start_cycle,
             end_cycle - start_cycle, done_cycle - start_cycle);
    if (bist_active) fail("bist_active high with bist_done");
    if (last_wide_op - start_cycle != 1345) fail($sformatf("64-word macros ended at s+%0d", last_wide_op - start_cycle));
    check_cleared("mbist init pass");
  endtask

  task automatic stick(string name, int index, int addr, int bit_index, logic value);
    case (index)
      0: begin u_state_l1.u_ram.stuck_enable = 1; u_state_l1.u_ram.stuck_addr = 6'(addr);
               u_state_l1.u_ram.stuck_bit = bit_index; u_state_l1.u_ram.stuck_value = value; end
      1: begin u_state_l2.u_ram.stuck_enable = 1; u_state_l2.u_ram.stuck_addr = 6'(addr);
               u_state_l2.u_ram.stuck_bit = bit_index; u_state_l2.u_ram.stuck_value = value; end
      2: begin u_dline_l1.u_ram.stuck_enable = 1; u_dline_l1.u_ram.stuck_addr = 8'(addr);
               u_dline_l1.u_ram.stuck_bit = bit_index; u_dline_l1.u_ram.stuck_value = value; end
      3: begin u_dline_l2.u_ram.stuck_enable = 1; u_dline_l2.u_ram.stuck_addr = 8'(addr);
               u_dline_l2.u_ram.stuck_bit = bit_index; u_dline_l2.u_ram.stuck_value = value; end
      4: begin u_coef.u_ram.stuck_enable = 1; u_coef.u_ram.stuck_addr = 8'(addr);
               u_coef.u_ram.stuck_bit = bit_index; u_coef.u_ram.stuck_value = value; end
      5: begin u_bias.u_ram.stuck_enable = 1; u_bias.u_ram.stuck_addr = 8'(addr);
               u_bias.u_ram.stuck_bit = bit_index; u_bias.u_ram.stuck_value = value; end
      default: begin u_nav.u_ram.stuck_enable = 1; u_nav.u_ram.stuck_addr = 8'(addr);
               u_nav.u_ram.stuck_bit = bit_index; u_nav.u_ram.stuck_value = value; end
    endcase
    $display("%s: macro %0d address %0d bit %0d stuck at %b", name, index, addr, bit_index, value);
  endtask

  task automatic unstick();
    u_state_l1.u_ram.stuck_enable = 0;
    u_state_l2.u_ram.stuck_enable = 0;
    u_dline_l1.u_ram.stuck_enable = 0;
    u_dline_l2.u_ram.stuck_enable = 0;
    u_coef.u_ram.stuck_enable = 0;
    u_bias.u_ram.stuck_enable = 0;
    u_nav.u_ram.stuck_enable = 0;
  endtask

  task automatic expect_result(string name, logic [6:0] mask, int index, int addr);
    logic [15:0] record = {5'b10000, 3'(index), 8'(addr)};
    if (mask == '0) record = '0;
    if (bist_fail !== (mask != '0)) fail($sformatf("%s: bist_fail %b", name, bist_fail));
    if (fail_macro !== mask) fail($sformatf("%s: fail mask %b, expected %b", name, fail_macro, mask));
    if (fail_record !== record) fail($sformatf("%s: record %h, expected %h", name, fail_record, record));
  endtask

  // functional path through the collar, read data two cycles after the access
  task automatic functional_access();
    logic [63:0] value = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    func_deep_ce[2] = 1'b1;
    func_deep_we[2] = 1'b1;
    func_deep_addr = 8'd77;
    func_deep_wd = value;
    @(negedge clk);
    func_deep_we[2] = 1'b0;
    @(negedge clk);
    func_deep_ce[2] = 1'b0;
    @(negedge clk);
    if (deep_rd[2] !== value) fail($sformatf("functional read %h", deep_rd[2]));
    if (u_coef.u_ram.mem[77] !== value) fail("functional write lost");
  endtask

  initial begin
    string test;
    int    cycles;
    if (!$value$plusargs("test=%s", test)) test = "all";

    reset_and_init();
    functional_access();

    if (test == "all" || test == "clean") begin
      build_sequence(wide_expected, 64);
      build_sequence(deep_expected, 256);
      sequence_armed = 1'b1;
      run_mbist(cycles);
      sequence_armed = 1'b0;
      if (wide_expected.size() != 0 || deep_expected.size() != 0) fail("sequence cut short");
      $display("FIGURE mbist_engine_cycles %0d", cycles);
      if (cycles != TEST_CYCLES) fail($sformatf("mbist took %0d cycles", cycles));
      expect_result("clean", 7'h00, 0, 0);
      functional_access();
    end

    if (test == "all" || test == "stuck") begin
      stick("stuck at 0", 1, 37, 200, 1'b0);
      run_mbist(cycles);
      expect_result("state l2 stuck at 0", 7'h02, 1, 37);
      unstick();

      stick("stuck at 1", 6, 165, 13, 1'b1);
      run_mbist(cycles);
      expect_result("nav stuck at 1", 7'h40, 6, 165);
      unstick();

      stick("later", 2, 200, 63, 1'b1);
      stick("earlier", 5, 10, 0, 1'b1);
      run_mbist(cycles);
      expect_result("two macros", 7'h24, 5, 10);
      unstick();

      stick("same cycle", 3, 99, 40, 1'b0);
      stick("same cycle", 4, 99, 41, 1'b0);
      run_mbist(cycles);
      expect_result("same cycle", 7'h18, 3, 99);
      unstick();

      stick("stuck at 0", 0, 63, 255, 1'b0);
      run_mbist(cycles);
      expect_result("state l1 stuck at 0", 7'h01, 0, 63);
      unstick();

      run_mbist(cycles);
      expect_result("clean again", 7'h00, 0, 0);
    end

    if (test == "all" || test == "restart") begin
      stick("restart", 4, 3, 7, 1'b1);
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (3000) @(negedge clk);
      unstick();
      run_mbist(cycles);
      if (cycles != TEST_CYCLES) fail($sformatf("restarted mbist took %0d cycles", cycles));
      expect_result("restarted", 7'h00, 0, 0);

      @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      repeat (100) @(negedge clk);
      run_mbist(cycles);
      if (cycles != TEST_CYCLES) fail($sformatf("mbist during init took %0d cycles", cycles));
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #300us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
