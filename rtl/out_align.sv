module out_align
  import fcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        mark_restart,
  input  logic        mark_busy,
  input  logic        mark_hold,

  input  logic [31:0] l1_iq,
  input  logic        l1_valid,
  input  logic [31:0] l2_iq,
  input  logic        l2_valid,

  output logic [31:0] smp_l1_iq,
  output logic        smp_l1_valid,
  output logic [31:0] smp_l2_iq,
  output logic        smp_l2_valid,
  output logic [1:0]  error
);

  logic restart_q;
  logic masked_q;
  logic running_q;

  // slice copy of the restart marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      masked_q  <= 1'b1;
      running_q <= 1'b0;
    end else begin
      restart_q <= mark_restart;
      masked_q  <= mark_restart || mark_busy || mark_hold;
      if (mark_restart) begin
        running_q <= 1'b1;
      end else if (mark_busy) begin
        running_q <= 1'b0;
      end
    end
  end

  logic [1:0][31:0] band_iq;
  logic [1:0]       band_valid;
  logic [1:0][31:0] out_iq;
  logic [1:0]       out_valid;

  assign band_iq    = {l2_iq, l1_iq};
  assign band_valid = {l2_valid, l1_valid};

  for (genvar band = 0; band < 2; band++) begin : g_band
    localparam int PERIOD = (band == 0) ? L1_SAMPLE_CYCLES : L2_SAMPLE_CYCLES;
    localparam int PHASE  = (band == 0) ? L1_OUT_PHASE : L2_OUT_PHASE;
    localparam int STROBE = (PHASE + 2) % PERIOD;

    logic [6:0]  count_q;
    logic        strobe;
    logic        held_q;
    logic        release_sample;
    logic [31:0] hold_iq_q;
    logic [31:0] out_iq_q;
    logic        out_valid_q;
    logic        error_q;
    logic        hold_clk;
    logic        out_clk;

    // the slice's reset in its first cycle drops the held sample: no valid and no port data load
    assign strobe         = running_q && (count_q == 7'(STROBE));
    assign release_sample = strobe && held_q && rst_n;

    // sample counter, 0 in the restart cycle
    always_ff @(posedge clk) begin
      if (!rst_n || mark_restart || (count_q == 7'(PERIOD - 1))) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    // a sample held at the restart belongs to the old schedule
    always_ff @(posedge clk) begin
      if (!rst_n || restart_q || !running_q) begin
        held_q <= 1'b0;
      end else if (band_valid[band]) begin
        held_q <= 1'b1;
      end else if (strobe) begin
        held_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
        error_q     <= 1'b0;
      end else begin
        out_valid_q <= release_sample;
        error_q     <= running_q && !masked_q &&
                       ((strobe && !held_q) || (band_valid[band] && held_q && !strobe));
      end
    end

    // hold and port data
    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (band_valid[band]),
      .test_mode (test_mode),
      .gated_clk (hold_clk)
    );

    clock_gate u_out_gate (
      .clk       (clk),
      .enable    (release_sample),
      .test_mode (test_mode),
      .gated_clk (out_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_iq_q <= band_iq[band];
    end

    always_ff @(posedge out_clk) begin
      out_iq_q <= hold_iq_q;
    end

    assign out_iq[band]    = out_iq_q;
    assign out_valid[band] = out_valid_q;
    assign error[band]     = error_q;
  end

  assign smp_l1_iq    = out_iq[0];
  assign smp_l1_valid = out_valid[0];
  assign smp_l2_iq    = out_iq[1];
  assign smp_l2_valid = out_valid[1];

endmodule
