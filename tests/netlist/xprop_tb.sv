`timescale 1ns/1ps

module xprop_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime CLK_HALF = 0.496ns;
  localparam realtime RING_HALF = 5ns;
  localparam int RESET_CYCLES = 100;
  localparam int SETTLE_CYCLES = 40;
  localparam int EPOCH_CYCLE = 320;
  localparam int RUN_CYCLES = 1200;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              epoch = 1'b0;
  logic [CHAINS-1:0] scan_out;

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

`ifdef TOP_LEVEL
  localparam int VALIDS = 16;

  logic       scen_ready;
  logic [7:0] smp_l1_valid;
  logic [7:0] smp_l2_valid;
  logic       ring_out_frame;

  fcb_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scen_valid     (1'b0),
    .scen_data      ('0),
    .scen_ready     (scen_ready),
    .smp_l1_iq      (),
    .smp_l1_valid   (smp_l1_valid),
    .smp_l2_iq      (),
    .smp_l2_valid   (smp_l2_valid),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (ring_out_frame),
    .epoch          (epoch),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_sel       (4'd0)
  );

  wire [VALIDS-1:0] valids = {smp_l2_valid, smp_l1_valid};
  wire [1:0] control = {scen_ready, 1'b0};
  string control_names = "scen_ready";
`else
  localparam int VALIDS = 2;

  logic l1_valid;
  logic l2_valid;
  logic bist_done;
  logic bist_fail;
  logic ring_out_frame;

  fcb_part dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .part_id        (3'd5),
    .epoch          (epoch),
    .upd_valid      (1'b0),
    .upd_data       ('0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .l1_iq          (),
    .l1_valid       (l1_valid),
    .l2_iq          (),
    .l2_valid       (l2_valid),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (ring_out_frame)
  );

  wire [VALIDS-1:0] valids = {l2_valid, l1_valid};
  wire [1:0] control = {bist_done, bist_fail};
  string control_names = "bist_done, bist_fail";
`endif

  // SRAM clocks and the enables of their gates, listed from the design under test
  logic watch_unknown;
  xprop_watch u_watch (.unknown (watch_unknown));

  int cycle = 0;
  int watch_cycles = 0;
  int unknown_cycles = 0;
  int first_unknown = -1;
  int valid_pulses = 0;
  int ring_unknown = 0;
  bit checking = 1'b0;
  bit ring_checking = 1'b0;

  // clk-side outputs
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown(valids) || $isunknown(control)) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("unknown control output in cycle %0d: valids %b, %s %b", cycle, valids,
                   control_names, control);
        end
        unknown_cycles++;
      end
      valid_pulses += $countones(valids);
      if (watch_unknown) begin
        if (watch_cycles == 0) begin
          $display("unknown SRAM clock or gate enable in cycle %0d", cycle);
        end
        watch_cycles++;
      end
    end
  end

  // ring side
  always @(negedge ring_clk) begin
    if (ring_checking && $isunknown(ring_out_frame)) begin
      if (ring_unknown == 0) begin
        $display("unknown ring_out_frame at %0t", $realtime);
      end
      ring_unknown++;
    end
  end

  initial begin
    // both resets for RESET_CYCLES clk cycles, more than 8 ring periods
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_checking = 1'b1;
    wait (cycle >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // one epoch after the clearing pass, then the new schedule
    wait (cycle >= RESET_CYCLES + EPOCH_CYCLE);
    @(negedge clk);
    epoch = 1'b1;
    @(negedge clk);
    epoch = 1'b0;
    wait (cycle >= RESET_CYCLES + RUN_CYCLES);
    @(negedge clk);

    $display("xprop: %0d cycles checked, %0d valid pulses, %0d cycles with an unknown control output, %0d ring cycles with an unknown frame flag, %0d cycles with an unknown SRAM clock or gate enable",
             cycle - SETTLE_CYCLES, valid_pulses, unknown_cycles, ring_unknown, watch_cycles);
    if (unknown_cycles != 0 || ring_unknown != 0 || watch_cycles != 0 || valid_pulses == 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
