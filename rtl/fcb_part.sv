module fcb_part
  import fcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,
  input  logic [2:0]             part_id,

  input  logic                   epoch,
  input  logic                   upd_valid,
  input  logic [127:0]           upd_data,

  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,

  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode,

  output logic [31:0]            l1_iq,
  output logic                   l1_valid,
  output logic [31:0]            l2_iq,
  output logic                   l2_valid,

  input  logic [15:0]            ring_in_data,
  input  logic                   ring_in_frame,
  output logic [15:0]            ring_out_data,
  output logic                   ring_out_frame
);

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // input registers
  logic         rst_n_q;
  logic         ring_rst_n_q;
  logic         epoch_q;
  logic         upd_valid_q;
  logic [127:0] upd_data_q;
  logic         bist_start_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      epoch_q      <= 1'b0;
      upd_valid_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      epoch_q      <= epoch;
      upd_valid_q  <= upd_valid;
      bist_start_q <= bist_start;
    end
    upd_data_q <= upd_data;
  end

  // control and mbist
  logic              bist_active;
  logic              init_end;
  logic              wide_ce;
  logic              wide_we;
  logic [5:0]        wide_addr;
  logic [255:0]      wide_wd;
  logic [1:0][255:0] wide_rd;
  logic              deep_ce;
  logic              deep_we;
  logic [7:0]        deep_addr;
  logic [63:0]       deep_wd;
  logic [4:0][63:0]  deep_rd;
  logic              engine_done;
  logic              engine_fail;
  logic [6:0]        fail_macro;
  logic [15:0]       fail_record;

  logic              parity;
  logic              restart;
  logic              run_l1;
  logic              run_l2;
  logic              l1_enabled;
  logic              l2_enabled;
  logic [9:0]        l1_cycle;
  logic [10:0]       l2_cycle;
  logic              l1_block_odd;
  logic              l2_block_odd;
  logic              visit_hold;
  logic              l1_enable;
  logic              l2_enable;

  bist_engine u_bist (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .start       (bist_start_q),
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
    .bist_done   (engine_done),
    .bist_fail   (engine_fail),
    .fail_macro  (fail_macro),
    .fail_record (fail_record)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= engine_done;
      bist_fail <= engine_fail;
    end
  end

  part_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .epoch        (epoch_q),
    .busy         (bist_active),
    .init_end     (init_end),
    .l1_enable    (l1_enable),
    .l2_enable    (l2_enable),
    .parity       (parity),
    .restart      (restart),
    .run_l1       (run_l1),
    .run_l2       (run_l2),
    .l1_enabled   (l1_enabled),
    .l2_enabled   (l2_enabled),
    .l1_cycle     (l1_cycle),
    .l2_cycle     (l2_cycle),
    .l1_block_odd (l1_block_odd),
    .l2_block_odd (l2_block_odd),
    .visit_hold   (visit_hold)
  );

  // ring node
  logic        node_req;
  logic        node_req_write;
  logic [7:0]  node_req_addr;
  logic [15:0] node_req_data;
  logic        node_ack;
  logic        node_ack_error;
  logic [15:0] node_ack_data;

  ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n_q),
    .node_id    ({1'b0, part_id}),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame),
    .req        (node_req),
    .req_write  (node_req_write),
    .req_addr   (node_req_addr),
    .req_data   (node_req_data),
    .ack        (node_ack),
    .ack_error  (node_ack_error),
    .ack_data   (node_ack_data),
    .clk_rst_n  (rst_n_q)
  );

  ring_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .part_id     (part_id),
    .req         (node_req),
    .req_write   (node_req_write),
    .req_addr    (node_req_addr),
    .req_data    (node_req_data),
    .ack         (node_ack),
    .ack_error   (node_ack_error),
    .ack_data    (node_ack_data),
    .busy        (bist_active),
    .bist_done   (engine_done),
    .bist_fail   (engine_fail),
    .l1_enabled  (l1_enabled),
    .l2_enabled  (l2_enabled),
    .fail_macro  (fail_macro),
    .fail_record (fail_record)
  );

  // scenario updates, ignored while the macros belong to mbist
  logic        upd_take;
  logic        state_l1_valid;
  logic        state_l2_valid;
  logic [5:0]  state_signal;
  logic [1:0]  state_lane;
  logic [63:0] state_payload;
  logic        state_l1_done;
  logic        state_l2_done;
  logic        upd_coef_req;
  logic        upd_bias_req;
  logic        upd_nav_req;
  logic [7:0]  shared_addr;
  logic [63:0] shared_wd;
  logic        coef_grant;
  logic        bias_grant;
  logic        nav_grant;

  assign upd_take = upd_valid_q && !bist_active;

  upd_apply u_upd (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .part_id        (part_id),
    .upd_valid      (upd_take),
    .upd_data       (upd_data_q),
    .state_l1_valid (state_l1_valid),
    .state_l2_valid (state_l2_valid),
    .state_signal   (state_signal),
    .state_lane     (state_lane),
    .state_payload  (state_payload),
    .state_l1_done  (state_l1_done),
    .state_l2_done  (state_l2_done),
    .coef_req       (upd_coef_req),
    .bias_req       (upd_bias_req),
    .nav_req        (upd_nav_req),
    .shared_addr    (shared_addr),
    .shared_wd      (shared_wd),
    .coef_grant     (coef_grant),
    .bias_grant     (bias_grant),
    .nav_grant      (nav_grant),
    .l1_enable      (l1_enable),
    .l2_enable      (l2_enable)
  );

  // shared macro ports
  logic        l1_coef_req;
  logic [7:0]  l1_coef_addr;
  logic        l2_coef_req;
  logic [7:0]  l2_coef_addr;
  logic        coef_ce;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [63:0] coef_wd;

  logic        l1_bias_req;
  logic        l1_bias_we;
  logic [7:0]  l1_bias_addr;
  logic [63:0] l1_bias_wd;
  logic        l2_bias_req;
  logic        l2_bias_we;
  logic [7:0]  l2_bias_addr;
  logic [63:0] l2_bias_wd;
  logic        bias_ce;
  logic        bias_we;
  logic [7:0]  bias_addr;
  logic [63:0] bias_wd;

  logic        l1_nav_req;
  logic [7:0]  l1_nav_addr;
  logic        l2_nav_req;
  logic [7:0]  l2_nav_addr;
  logic        nav_ce;
  logic        nav_we;
  logic [7:0]  nav_addr;
  logic [63:0] nav_wd;

  shared_port u_coef_port (
    .parity    (parity),
    .l1_req    (l1_coef_req),
    .l1_we     (1'b0),
    .l1_addr   (l1_coef_addr),
    .l1_wd     (64'd0),
    .l2_req    (l2_coef_req),
    .l2_we     (1'b0),
    .l2_addr   (l2_coef_addr),
    .l2_wd     (64'd0),
    .upd_req   (upd_coef_req),
    .upd_addr  (shared_addr),
    .upd_wd    (shared_wd),
    .upd_grant (coef_grant),
    .ce        (coef_ce),
    .we        (coef_we),
    .addr      (coef_addr),
    .wd        (coef_wd)
  );

  shared_port u_bias_port (
    .parity    (parity),
    .l1_req    (l1_bias_req),
    .l1_we     (l1_bias_we),
    .l1_addr   (l1_bias_addr),
    .l1_wd     (l1_bias_wd),
    .l2_req    (l2_bias_req),
    .l2_we     (l2_bias_we),
    .l2_addr   (l2_bias_addr),
    .l2_wd     (l2_bias_wd),
    .upd_req   (upd_bias_req),
    .upd_addr  (shared_addr),
    .upd_wd    (shared_wd),
    .upd_grant (bias_grant),
    .ce        (bias_ce),
    .we        (bias_we),
    .addr      (bias_addr),
    .wd        (bias_wd)
  );

  shared_port u_nav_port (
    .parity    (parity),
    .l1_req    (l1_nav_req),
    .l1_we     (1'b0),
    .l1_addr   (l1_nav_addr),
    .l1_wd     (64'd0),
    .l2_req    (l2_nav_req),
    .l2_we     (1'b0),
    .l2_addr   (l2_nav_addr),
    .l2_wd     (64'd0),
    .upd_req   (upd_nav_req),
    .upd_addr  (shared_addr),
    .upd_wd    (shared_wd),
    .upd_grant (nav_grant),
    .ce        (nav_ce),
    .we        (nav_we),
    .addr      (nav_addr),
    .wd        (nav_wd)
  );

  // macros, indexed as in the mbist memory map
  logic         state_l1_ce;
  logic         state_l1_we;
  logic [5:0]   state_l1_addr;
  logic [255:0] state_l1_wd;
  logic         state_l2_ce;
  logic         state_l2_we;
  logic [5:0]   state_l2_addr;
  logic [255:0] state_l2_wd;
  logic         dline_l1_ce;
  logic         dline_l1_we;
  logic [7:0]   dline_l1_addr;
  logic [63:0]  dline_l1_wd;
  logic         dline_l2_ce;
  logic         dline_l2_we;
  logic [7:0]   dline_l2_addr;
  logic [63:0]  dline_l2_wd;

  mem_64x256 u_state_l1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (state_l1_ce),
    .we          (state_l1_we),
    .addr        (state_l1_addr),
    .wd          (state_l1_wd),
    .rd_q        (wide_rd[0]),
    .bist_active (bist_active),
    .bist_ce     (wide_ce),
    .bist_we     (wide_we),
    .bist_addr   (wide_addr),
    .bist_wd     (wide_wd)
  );

  mem_64x256 u_state_l2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (state_l2_ce),
    .we          (state_l2_we),
    .addr        (state_l2_addr),
    .wd          (state_l2_wd),
    .rd_q        (wide_rd[1]),
    .bist_active (bist_active),
    .bist_ce     (wide_ce),
    .bist_we     (wide_we),
    .bist_addr   (wide_addr),
    .bist_wd     (wide_wd)
  );

  mem_256x64 u_dline_l1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (dline_l1_ce),
    .we          (dline_l1_we),
    .addr        (dline_l1_addr),
    .wd          (dline_l1_wd),
    .rd_q        (deep_rd[0]),
    .bist_active (bist_active),
    .bist_ce     (deep_ce),
    .bist_we     (deep_we),
    .bist_addr   (deep_addr),
    .bist_wd     (deep_wd)
  );

  mem_256x64 u_dline_l2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (dline_l2_ce),
    .we          (dline_l2_we),
    .addr        (dline_l2_addr),
    .wd          (dline_l2_wd),
    .rd_q        (deep_rd[1]),
    .bist_active (bist_active),
    .bist_ce     (deep_ce),
    .bist_we     (deep_we),
    .bist_addr   (deep_addr),
    .bist_wd     (deep_wd)
  );

  mem_256x64 u_coef (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (coef_ce),
    .we          (coef_we),
    .addr        (coef_addr),
    .wd          (coef_wd),
    .rd_q        (deep_rd[2]),
    .bist_active (bist_active),
    .bist_ce     (deep_ce),
    .bist_we     (deep_we),
    .bist_addr   (deep_addr),
    .bist_wd     (deep_wd)
  );

  mem_256x64 u_bias (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (bias_ce),
    .we          (bias_we),
    .addr        (bias_addr),
    .wd          (bias_wd),
    .rd_q        (deep_rd[3]),
    .bist_active (bist_active),
    .bist_ce     (deep_ce),
    .bist_we     (deep_we),
    .bist_addr   (deep_addr),
    .bist_wd     (deep_wd)
  );

  mem_256x64 u_nav (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (nav_ce),
    .we          (nav_we),
    .addr        (nav_addr),
    .wd          (nav_wd),
    .rd_q        (deep_rd[4]),
    .bist_active (bist_active),
    .bist_ce     (deep_ce),
    .bist_we     (deep_we),
    .bist_addr   (deep_addr),
    .bist_wd     (deep_wd)
  );

  // l1 band
  logic        l1_smp_valid;
  logic [3:0]  l1_smp_slot;
  logic [15:0] l1_smp_i;
  logic [15:0] l1_smp_q;
  logic        l1_smp_block_odd;
  logic        l1_acc_rd_req;
  logic [3:0]  l1_acc_rd_slot;
  logic [21:0] l1_acc_rd_i;
  logic [21:0] l1_acc_rd_q;
  logic        l1_bin_valid;
  logic [4:0]  l1_bin_idx;
  logic [15:0] l1_bin_i;
  logic [15:0] l1_bin_q;
  logic [4:0]  l1_x_addr;
  logic [15:0] l1_x_i;
  logic [15:0] l1_x_q;

  sig_gen #(.BAND(1)) u_gen_l1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .run           (run_l1),
    .enabled       (l1_enabled),
    .visit_hold    (visit_hold),
    .band_cycle    ({1'b0, l1_cycle}),
    .block_odd     (l1_block_odd),
    .state_ce      (state_l1_ce),
    .state_we      (state_l1_we),
    .state_addr    (state_l1_addr),
    .state_wd      (state_l1_wd),
    .state_rd_q    (wide_rd[0]),
    .upd_valid     (state_l1_valid),
    .upd_signal    (state_signal),
    .upd_lane      (state_lane),
    .upd_payload   (state_payload),
    .upd_done      (state_l1_done),
    .nav_req       (l1_nav_req),
    .nav_addr      (l1_nav_addr),
    .nav_rd_q      (deep_rd[4]),
    .smp_valid     (l1_smp_valid),
    .smp_slot      (l1_smp_slot),
    .smp_i         (l1_smp_i),
    .smp_q         (l1_smp_q),
    .smp_block_odd (l1_smp_block_odd)
  );

  chan_acc #(.BAND(1)) u_acc_l1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .restart       (restart),
    .cycle         (l1_cycle),
    .block_odd     (l1_block_odd),
    .smp_valid     (l1_smp_valid),
    .smp_slot      (l1_smp_slot),
    .smp_i         (l1_smp_i),
    .smp_q         (l1_smp_q),
    .smp_block_odd (l1_smp_block_odd),
    .rd_req        (l1_acc_rd_req),
    .rd_slot       (l1_acc_rd_slot),
    .rd_i          (l1_acc_rd_i),
    .rd_q          (l1_acc_rd_q)
  );

  chan_comb #(.BAND(1)) u_comb_l1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_mode   (test_mode),
    .restart     (restart),
    .run         (run_l1),
    .enabled     (l1_enabled),
    .cycle       (l1_cycle),
    .acc_rd_req  (l1_acc_rd_req),
    .acc_rd_slot (l1_acc_rd_slot),
    .acc_rd_i    (l1_acc_rd_i),
    .acc_rd_q    (l1_acc_rd_q),
    .bias_req    (l1_bias_req),
    .bias_we     (l1_bias_we),
    .bias_addr   (l1_bias_addr),
    .bias_wd     (l1_bias_wd),
    .bias_rd_q   (deep_rd[3]),
    .bin_valid   (l1_bin_valid),
    .bin_idx     (l1_bin_idx),
    .bin_i       (l1_bin_i),
    .bin_q       (l1_bin_q)
  );

  synth_ifft #(.BAND(1)) u_ifft_l1 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .test_mode (test_mode),
    .restart   (restart),
    .run       (run_l1),
    .cycle     (l1_cycle),
    .block_odd (l1_block_odd),
    .bin_valid (l1_bin_valid),
    .bin_idx   (l1_bin_idx),
    .bin_i     (l1_bin_i),
    .bin_q     (l1_bin_q),
    .fir_addr  (l1_x_addr),
    .fir_i     (l1_x_i),
    .fir_q     (l1_x_q)
  );

  synth_fir #(.BAND(1)) u_fir_l1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .test_mode  (test_mode),
    .parity     (parity),
    .restart    (restart),
    .run        (run_l1),
    .cycle      (l1_cycle),
    .x_addr     (l1_x_addr),
    .x_i        (l1_x_i),
    .x_q        (l1_x_q),
    .coef_req   (l1_coef_req),
    .coef_addr  (l1_coef_addr),
    .coef_rd_q  (deep_rd[2]),
    .dline_ce   (dline_l1_ce),
    .dline_we   (dline_l1_we),
    .dline_addr (dline_l1_addr),
    .dline_wd   (dline_l1_wd),
    .dline_rd_q (deep_rd[0]),
    .out_valid  (l1_valid),
    .out_i      (l1_iq[31:16]),
    .out_q      (l1_iq[15:0])
  );

  // l2 band
  logic        l2_smp_valid;
  logic [3:0]  l2_smp_slot;
  logic [15:0] l2_smp_i;
  logic [15:0] l2_smp_q;
  logic        l2_smp_block_odd;
  logic        l2_acc_rd_req;
  logic [3:0]  l2_acc_rd_slot;
  logic [21:0] l2_acc_rd_i;
  logic [21:0] l2_acc_rd_q;
  logic        l2_bin_valid;
  logic [4:0]  l2_bin_idx;
  logic [15:0] l2_bin_i;
  logic [15:0] l2_bin_q;
  logic [4:0]  l2_x_addr;
  logic [15:0] l2_x_i;
  logic [15:0] l2_x_q;

  sig_gen #(.BAND(2)) u_gen_l2 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .run           (run_l2),
    .enabled       (l2_enabled),
    .visit_hold    (visit_hold),
    .band_cycle    (l2_cycle),
    .block_odd     (l2_block_odd),
    .state_ce      (state_l2_ce),
    .state_we      (state_l2_we),
    .state_addr    (state_l2_addr),
    .state_wd      (state_l2_wd),
    .state_rd_q    (wide_rd[1]),
    .upd_valid     (state_l2_valid),
    .upd_signal    (state_signal),
    .upd_lane      (state_lane),
    .upd_payload   (state_payload),
    .upd_done      (state_l2_done),
    .nav_req       (l2_nav_req),
    .nav_addr      (l2_nav_addr),
    .nav_rd_q      (deep_rd[4]),
    .smp_valid     (l2_smp_valid),
    .smp_slot      (l2_smp_slot),
    .smp_i         (l2_smp_i),
    .smp_q         (l2_smp_q),
    .smp_block_odd (l2_smp_block_odd)
  );

  chan_acc #(.BAND(2)) u_acc_l2 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .restart       (restart),
    .cycle         (l2_cycle),
    .block_odd     (l2_block_odd),
    .smp_valid     (l2_smp_valid),
    .smp_slot      (l2_smp_slot),
    .smp_i         (l2_smp_i),
    .smp_q         (l2_smp_q),
    .smp_block_odd (l2_smp_block_odd),
    .rd_req        (l2_acc_rd_req),
    .rd_slot       (l2_acc_rd_slot),
    .rd_i          (l2_acc_rd_i),
    .rd_q          (l2_acc_rd_q)
  );

  chan_comb #(.BAND(2)) u_comb_l2 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_mode   (test_mode),
    .restart     (restart),
    .run         (run_l2),
    .enabled     (l2_enabled),
    .cycle       (l2_cycle),
    .acc_rd_req  (l2_acc_rd_req),
    .acc_rd_slot (l2_acc_rd_slot),
    .acc_rd_i    (l2_acc_rd_i),
    .acc_rd_q    (l2_acc_rd_q),
    .bias_req    (l2_bias_req),
    .bias_we     (l2_bias_we),
    .bias_addr   (l2_bias_addr),
    .bias_wd     (l2_bias_wd),
    .bias_rd_q   (deep_rd[3]),
    .bin_valid   (l2_bin_valid),
    .bin_idx     (l2_bin_idx),
    .bin_i       (l2_bin_i),
    .bin_q       (l2_bin_q)
  );

  synth_ifft #(.BAND(2)) u_ifft_l2 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .test_mode (test_mode),
    .restart   (restart),
    .run       (run_l2),
    .cycle     (l2_cycle),
    .block_odd (l2_block_odd),
    .bin_valid (l2_bin_valid),
    .bin_idx   (l2_bin_idx),
    .bin_i     (l2_bin_i),
    .bin_q     (l2_bin_q),
    .fir_addr  (l2_x_addr),
    .fir_i     (l2_x_i),
    .fir_q     (l2_x_q)
  );

  synth_fir #(.BAND(2)) u_fir_l2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .test_mode  (test_mode),
    .parity     (parity),
    .restart    (restart),
    .run        (run_l2),
    .cycle      (l2_cycle),
    .x_addr     (l2_x_addr),
    .x_i        (l2_x_i),
    .x_q        (l2_x_q),
    .coef_req   (l2_coef_req),
    .coef_addr  (l2_coef_addr),
    .coef_rd_q  (deep_rd[2]),
    .dline_ce   (dline_l2_ce),
    .dline_we   (dline_l2_we),
    .dline_addr (dline_l2_addr),
    .dline_wd   (dline_l2_wd),
    .dline_rd_q (deep_rd[1]),
    .out_valid  (l2_valid),
    .out_i      (l2_iq[31:16]),
    .out_q      (l2_iq[15:0])
  );

endmodule
