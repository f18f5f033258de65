module ring_node
  import fcb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_id,

  input  logic [15:0] in_data,
  input  logic        in_frame,
  output logic [15:0] out_data,
  output logic        out_frame,

  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [15:0] req_data,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [15:0] ack_data,
  input  logic        clk_rst_n
);

  localparam logic [1:0] BEAT_IDLE = 2'd0;
  localparam logic [1:0] BEAT_ADDR = 2'd1;
  localparam logic [1:0] BEAT_DATA = 2'd2;

  logic ack_sync;
  logic clk_ready;

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_reset_sync (
    .clk (ring_clk),
    .d   (clk_rst_n),
    .q   (clk_ready)
  );

  logic [1:0]  beat_q;
  logic        take_q;
  logic        collect_q;
  logic        held_valid_q;
  logic [15:0] held_data_q;
  logic        lost_q;

  logic        match;
  logic [1:0]  command;
  logic        request;
  logic        crossing;
  logic        accept;
  logic        launch;
  logic        status;
  logic        lost;
  logic [15:0] beat;

  // header decode
  assign match    = in_frame && (in_data[15:12] == node_id);
  assign command  = in_data[RING_CMD_LSB +: 2];
  assign request  = match && ((command == RING_CMD_WRITE) || (command == RING_CMD_READ));
  assign crossing = req || ack_sync;
  assign accept   = request && clk_ready && !crossing;
  assign launch   = take_q && (beat_q == BEAT_DATA) && !in_frame && clk_ready;
  assign status   = match && (command == RING_CMD_STATUS);

  // absorbed by the clk side in reset, or dropped before launch
  assign lost = (req && ack_sync && ack_error) || (take_q && (beat_q == BEAT_DATA) && !in_frame && !clk_ready);

  always_comb begin
    beat = in_data;
    if (request && !clk_ready) begin
      beat[RING_ERROR_BIT] = 1'b1;
    end else if (request && crossing) begin
      beat[RING_BUSY_BIT] = 1'b1;
    end
    if (match && (command == RING_CMD_COLLECT) && held_valid_q) begin
      beat[RING_VALID_BIT] = 1'b1;
    end
    if (status && lost_q) begin
      beat[RING_ERROR_BIT] = 1'b1;
    end
    if (collect_q && (beat_q == BEAT_DATA) && !in_frame) begin
      beat = held_data_q;
    end
  end

  // frame tracking
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      beat_q    <= BEAT_IDLE;
      take_q    <= 1'b0;
      collect_q <= 1'b0;
    end else if (in_frame) begin
      beat_q    <= BEAT_ADDR;
      take_q    <= accept;
      collect_q <= match && (command == RING_CMD_COLLECT) && held_valid_q;
    end else if (beat_q == BEAT_ADDR) begin
      beat_q <= BEAT_DATA;
    end else begin
      beat_q    <= BEAT_IDLE;
      take_q    <= 1'b0;
      collect_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_write <= (command == RING_CMD_WRITE);
    end
    if (take_q && (beat_q == BEAT_ADDR) && !in_frame) begin
      req_addr <= in_data[7:0];
    end
    if (launch) begin
      req_data <= in_data;
    end
  end

  // handshake and held read value
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req          <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      if (launch) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
      end
      if (accept && (command == RING_CMD_READ)) begin
        held_valid_q <= 1'b0;
      end else if (req && ack_sync && !req_write && !ack_error) begin
        held_valid_q <= 1'b1;
      end
    end
    if (req && ack_sync && !req_write) begin
      held_data_q <= ack_data;
    end
  end

  // lost request flag
  // A ring reset sets the flag, because it can drop a request whose frame has already left with clean
  // flags. A loss in the cycle of a status header wins over its clear and is reported by the next one.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      lost_q <= 1'b1;
    end else if (lost) begin
      lost_q <= 1'b1;
    end else if (status) begin
      lost_q <= 1'b0;
    end
  end

  // output beat
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end else begin
      out_data  <= beat;
      out_frame <= in_frame;
    end
  end

endmodule
