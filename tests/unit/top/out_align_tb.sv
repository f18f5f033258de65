`timescale 1ns/1ps

module out_align_tb;
  import fcb_pkg::*;

  localparam int PERIOD [2] = '{L1_SAMPLE_CYCLES, L2_SAMPLE_CYCLES};
  localparam int PIN    [2] = '{L1_OUT_PHASE + 1, L2_OUT_PHASE + 1};
  localparam int RESET_CYCLES = 100;

  logic clk = 1'b0;
  always #0.496 clk = !clk;

  logic        rst_n = 1'b0;
  logic        mark_restart = 1'b0;
  logic        mark_busy = 1'b1;
  logic        mark_hold = 1'b0;
  logic [31:0] l1_iq = '0;
  logic        l1_valid = 1'b0;
  logic [31:0] l2_iq = '0;
  logic        l2_valid = 1'b0;
  logic [31:0] smp_l1_iq;
  logic        smp_l1_valid;
  logic [31:0] smp_l2_iq;
  logic        smp_l2_valid;
  logic [1:0]  error;

  out_align dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .mark_restart (mark_restart),
    .mark_busy    (mark_busy),
    .mark_hold    (mark_hold),
    .l1_iq        (l1_iq),
    .l1_valid     (l1_valid),
    .l2_iq        (l2_iq),
    .l2_valid     (l2_valid),
    .smp_l1_iq    (smp_l1_iq),
    .smp_l1_valid (smp_l1_valid),
    .smp_l2_iq    (smp_l2_iq),
    .smp_l2_valid (smp_l2_valid),
    .error        (error)
  );

  // scenario tables, in partition cycles
  logic [31:0] send   [2][int];
  logic [31:0] expected [2][int];
  bit          flag   [2][int];
  bit          restart_at [int];
  bit          busy_at [int];
  bit          hold_at [int];
  bit          reset_at [int];

  int cycle = 0;
  int last_cycle = 0;
  int failures = 0;
  int released = 0;
  logic [31:0] last_iq [2];
  bit          has_released [2] = '{1'b0, 1'b0};

  // normal schedule from a restart in q, band samples from first to last (exclusive)
  function automatic void schedule(int band, int q, int first, int last);
    for (int v = q + PIN[band]; v < last; v += PERIOD[band]) begin
      if (v >= first) begin
        send[band][v]       = $urandom;
        expected[band][v + 2] = send[band][v];
      end
    end
  endfunction

  function automatic void mark_range(ref bit table_at [int], input int first, input int last);
    for (int c = first; c < last; c++) begin
      table_at[c] = 1'b1;
    end
  endfunction

  // no sample sent from cut on, and none released after it
  function automatic void stop_at(int cut);
    for (int band = 0; band < 2; band++) begin
      foreach (send[band][c]) begin
        if (c >= cut) begin
          send[band].delete(c);
        end
      end
      foreach (expected[band][c]) begin
        if (c > cut) begin
          expected[band].delete(c);
        end
      end
    end
  endfunction

  // rst_n low from r0, then busy up to the restart it returns
  function automatic int reset_from(int r0);
    int q;

    // a valid due in r0 was registered before the reset and still leaves, the strobe in r0 releases nothing
    stop_at(r0);

    q = r0 + RESET_CYCLES + 300;
    mark_range(reset_at, r0, r0 + RESET_CYCLES);
    mark_range(busy_at, r0 + 1, q - 1);
    restart_at[q] = 1'b1;
    return q;
  endfunction

  task automatic build();
    int q1;
    int e;
    int q2;
    int v;
    int q3;
    int busy_start;
    int busy_end;
    int r0;
    int q4;
    int q5;

    // reset, then busy until the first restart
    q1 = 300;
    mark_range(busy_at, 0, q1 - 1);
    restart_at[q1] = 1'b1;
    schedule(0, q1, 0, q1 + 20 * PERIOD[0]);
    schedule(1, q1, 0, q1 + 16 * PERIOD[1]);

    // a missing L1 sample: no port valid, an error after the strobe
    v = q1 + PIN[0] + 4 * PERIOD[0];
    send[0].delete(v);
    expected[0].delete(v + 2);
    flag[0][v + 2] = 1'b1;

    // an early L1 sample waits for its strobe
    v = q1 + PIN[0] + 6 * PERIOD[0];
    send[0][v - 10] = send[0][v];
    send[0].delete(v);

    // a second L2 sample in one period: the newer one leaves, with an error
    v = q1 + PIN[1] + 3 * PERIOD[1];
    send[1][v + 5]              = $urandom;
    send[1][v + PERIOD[1]]      = $urandom;
    expected[1][v + PERIOD[1] + 2] = send[1][v + PERIOD[1]];
    flag[1][v + PERIOD[1] + 1]   = 1'b1;

    // epoch in mid-period: old schedule up to the restart, then the new one
    e = q1 + 20 * PERIOD[0] + 17;
    q2 = e + EPOCH_RESTART;
    mark_range(hold_at, e + 1, q2);
    restart_at[q2] = 1'b1;
    for (int band = 0; band < 2; band++) begin
      foreach (send[band][c]) begin
        if (c >= e - 200) begin
          send[band].delete(c);
          expected[band].delete(c + 2);
        end
      end
      schedule(band, q1, e - 200, q2 + 1);
      // old samples whose strobe would fall in or after the restart are discarded
      foreach (expected[band][c]) begin
        if (c > q2) begin
          expected[band].delete(c);
        end
      end
      // a sample lost in the drain is not flagged
      foreach (send[band][c]) begin
        if (c > e + 1 && c + 1 < q2) begin
          send[band].delete(c);
          expected[band].delete(c + 2);
        end
      end
      send[band][q2] = $urandom;
      schedule(band, q2, q2 + 1, q2 + 12 * PERIOD[0]);
    end

    // MBIST: busy, no samples, then the restart after it
    busy_start = q2 + 12 * PERIOD[0] + 3;
    busy_end   = busy_start + 400;
    q3         = busy_end + 1;
    stop_at(busy_start);
    mark_range(busy_at, busy_start, busy_end);
    restart_at[q3] = 1'b1;
    schedule(0, q3, q3, q3 + 8 * PERIOD[0]);
    schedule(1, q3, q3, q3 + 8 * PERIOD[0]);

    // reset in an L1 strobe cycle with a sample held
    r0 = q3 + PIN[0] + 2 + 8 * PERIOD[0] - 1;
    schedule(0, q3, q3 + 8 * PERIOD[0], r0 + 2);
    schedule(1, q3, q3 + 8 * PERIOD[0], r0 + 2);
    q4 = reset_from(r0);
    schedule(0, q4, q4, q4 + 8 * PERIOD[0]);
    schedule(1, q4, q4, q4 + 8 * PERIOD[0]);

    // reset in an L2 strobe cycle with a sample held
    r0 = q4 + PIN[1] + 2 + 6 * PERIOD[1] - 1;
    schedule(0, q4, q4 + 8 * PERIOD[0], r0 + 2);
    schedule(1, q4, q4 + 8 * PERIOD[0], r0 + 2);
    q5 = reset_from(r0);
    schedule(0, q5, q5, q5 + 8 * PERIOD[0]);
    schedule(1, q5, q5, q5 + 8 * PERIOD[0]);
    last_cycle = q5 + 8 * PERIOD[0] + 4;
  endtask

  // inputs change and outputs are checked on the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected[0].exists(cycle) != smp_l1_valid ||
          (smp_l1_valid && smp_l1_iq !== expected[0][cycle])) begin
        $display("error: cycle %0d L1 valid %b data %h", cycle, smp_l1_valid, smp_l1_iq);
        failures++;
      end
      if (expected[1].exists(cycle) != smp_l2_valid ||
          (smp_l2_valid && smp_l2_iq !== expected[1][cycle])) begin
        $display("error: cycle %0d L2 valid %b data %h", cycle, smp_l2_valid, smp_l2_iq);
        failures++;
      end
      released += int'(smp_l1_valid) + int'(smp_l2_valid);
      if (error !== {1'(flag[1].exists(cycle)), 1'(flag[0].exists(cycle))}) begin
        $display("error: cycle %0d error flags %b", cycle, error);
        failures++;
      end
    end

    // port data keeps the last released sample, in reset too, and every valid is low in reset
    for (int band = 0; band < 2; band++) begin
      logic [31:0] port_iq;
      logic        port_valid;
      port_iq    = band ? smp_l2_iq : smp_l1_iq;
      port_valid = band ? smp_l2_valid : smp_l1_valid;
      if (!rst_n && port_valid === 1'b1) begin
        $display("error: cycle %0d L%0d valid high in reset", cycle, band + 1);
        failures++;
      end
      if (port_valid) begin
        last_iq[band]      = port_iq;
        has_released[band] = 1'b1;
      end else if (has_released[band] && port_iq !== last_iq[band]) begin
        $display("error: cycle %0d L%0d data %h changed with valid low, last released %h",
                 cycle, band + 1, port_iq, last_iq[band]);
        last_iq[band] = port_iq;
        failures++;
      end
    end

    rst_n        = (cycle >= 0) && !reset_at.exists(cycle);
    mark_restart = restart_at.exists(cycle + 1);
    mark_busy    = busy_at.exists(cycle + 1);
    mark_hold    = hold_at.exists(cycle + 1);
    l1_valid     = send[0].exists(cycle);
    l2_valid     = send[1].exists(cycle);
    if (l1_valid) l1_iq = send[0][cycle];
    if (l2_valid) l2_iq = send[1][cycle];
    cycle++;
  end

  initial begin
    int seed;
    int unused;
    if ($value$plusargs("seed=%d", seed)) begin
      unused = $urandom(seed);
    end
    build();
    cycle = -8;
    rst_n = 1'b0;
    wait (cycle == last_cycle);
    $display("samples released %0d, expected %0d", released, expected[0].num() + expected[1].num());
    if (failures == 0 && released == expected[0].num() + expected[1].num()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
