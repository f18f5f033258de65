`timescale 1ns/1ps

module ring_host #(
  parameter int LATENCY = 10
) (
  input  logic        ring_clk,
  output logic [15:0] in_data,
  output logic        in_frame,
  input  logic [15:0] out_data,
  input  logic        out_frame
);

  import fcb_pkg::*;
  import bench_pkg::*;

  localparam int HISTORY = 64;

  typedef struct {
    logic        frame;
    logic [15:0] data;
    int          id;
    int          beat;
    longint      start;
  } beat_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] header_out;
    logic [15:0] address_out;
    logic [15:0] data_out;
    longint      sent_cycle;
    longint      return_cycle;
    bit          returned;
    bit          lost;
  } frame_t;

  beat_t  queue[$];
  beat_t  history[HISTORY];
  bit     history_valid[HISTORY];
  frame_t frames[int];
  int     next_id;
  longint cycle;

  // the bench clears this while a ring reset may drop or alter beats
  bit     checking;
  longint checked_from;

  initial begin
    in_data = '0;
    in_frame = 1'b0;
    next_id = 0;
    cycle = 0;
    checking = 1'b0;
    checked_from = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = 1'b0;
    end
  end

  // beats in flight when a ring reset strikes are lost or replaced by idle beats
  function automatic void suspend();
    checking = 1'b0;
    checked_from = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = 1'b0;
    end
  endfunction

  // checks beats from ring cycle first on
  function automatic void resume(input longint first = 0);
    checking = 1'b1;
    checked_from = first;
  endfunction

  function automatic logic [15:0] header(input logic [3:0] node, input logic [1:0] command,
                                         input logic [6:0] tag);
    header = '0;
    header[RING_NODE_LSB +: 4] = node;
    header[RING_CMD_LSB +: 2] = command;
    header[6:0] = tag;
  endfunction

  // The tag of a frame is its id modulo 128.
  function automatic int post(input logic [3:0] node, input logic [1:0] command,
                              input logic [15:0] address, input logic [15:0] data);
    return post_at(-1, node, command, address, data);
  endfunction

  // header at ring_in in ring cycle start
  function automatic int post_at(input longint start, input logic [3:0] node,
                                 input logic [1:0] command, input logic [15:0] address,
                                 input logic [15:0] data);
    int id;
    frame_t f;
    id = next_id;
    next_id++;
    f.header = header(node, command, id[6:0]);
    f.address = address;
    f.data = data;
    f.header_out = '0;
    f.address_out = '0;
    f.data_out = '0;
    f.sent_cycle = -1;
    f.return_cycle = -1;
    f.returned = 1'b0;
    f.lost = 1'b0;
    frames[id] = f;
    queue.push_back('{1'b1, f.header, id, 0, start});
    queue.push_back('{1'b0, address, id, 1, -1});
    queue.push_back('{1'b0, data, id, 2, -1});
    return id;
  endfunction

  function automatic void gap(input int beats);
    for (int i = 0; i < beats; i++) begin
      queue.push_back('{1'b0, 16'($urandom), -1, 0, -1});
    end
  endfunction

  // the ring cycle after the last queued beat
  function automatic longint queue_end();
    longint t;
    t = cycle + 1;
    foreach (queue[i]) begin
      if (queue[i].start > t) begin
        t = queue[i].start;
      end
      t++;
    end
    return t;
  endfunction

  task automatic wait_frame(input int id, input int limit = 200);
    int waited;
    waited = 0;
    while (!frames[id].returned && !frames[id].lost) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring frame %0d (header %h) did not return", id, frames[id].header));
        frames[id].lost = 1'b1;
      end
    end
  endtask

  function automatic bit busy_flag(input int id);
    return frames[id].header_out[RING_BUSY_BIT];
  endfunction

  function automatic bit error_flag(input int id);
    return frames[id].header_out[RING_ERROR_BIT];
  endfunction

  function automatic bit valid_flag(input int id);
    return frames[id].header_out[RING_VALID_BIT];
  endfunction

  function automatic bit accepted(input int id);
    return frames[id].returned && !busy_flag(id) && !error_flag(id);
  endfunction

  task automatic write(input logic [3:0] node, input logic [7:0] address, input logic [15:0] data,
                       output int id);
    id = post(node, RING_CMD_WRITE, {8'h00, address}, data);
    wait_frame(id);
  endtask

  // reads and clears the lost flag of a node
  task automatic status(input logic [3:0] node, output bit lost);
    int id;
    id = post(node, RING_CMD_STATUS, 16'h0, 16'h0);
    wait_frame(id);
    lost = error_flag(id);
  endtask

  // read, then collect until the value is there
  task automatic read(input logic [3:0] node, input logic [7:0] address, output logic [15:0] value,
                      output bit ok);
    int id;
    int tries;
    ok = 1'b0;
    value = 'x;
    tries = 0;
    id = post(node, RING_CMD_READ, {8'h00, address}, 16'h0);
    wait_frame(id);
    if (!accepted(id)) begin
      return;
    end
    while (!ok && tries < 16) begin
      id = post(node, RING_CMD_COLLECT, {8'h00, address}, 16'h0);
      wait_frame(id);
      if (frames[id].returned && valid_flag(id)) begin
        ok = 1'b1;
        value = frames[id].data_out;
      end
      tries++;
    end
  endtask

  // drive at the falling edge
  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge ring_clk) begin
    beat_t b;
    if (queue.size() != 0 && queue[0].start <= cycle) begin
      b = queue.pop_front();
      if (b.frame) begin
        frames[b.id].sent_cycle = cycle;
        if (b.start >= 0 && b.start != cycle) begin
          fail($sformatf("ring frame %0d was due in ring cycle %0d but leaves in %0d", b.id, b.start,
                         cycle));
        end
      end
    end else begin
      b = '{1'b0, 16'($urandom), -1, 0, -1};
    end
    in_frame = b.frame;
    in_data = b.data;
    history[cycle % HISTORY] = b;
    history_valid[cycle % HISTORY] = checking && cycle >= checked_from;
  end

  // Every beat returns LATENCY stages later, unchanged unless the addressed node marks it.
  always @(posedge ring_clk) begin
    longint sent;
    beat_t b;
    sent = cycle - LATENCY;
    if (sent >= 0 && history_valid[sent % HISTORY] && checking) begin
      b = history[sent % HISTORY];
      if (out_frame !== b.frame) begin
        fail($sformatf("ring beat sent in cycle %0d: frame flag %b returned as %b", sent, b.frame, out_frame));
      end else if (b.id < 0) begin
        if (out_data !== b.data) begin
          fail($sformatf("idle ring beat %h changed to %h", b.data, out_data));
        end
      end else begin
        check_frame_beat(b, out_data);
      end
    end else if (sent >= 0 && history[sent % HISTORY].id >= 0 && history[sent % HISTORY].beat == 2) begin
      frames[history[sent % HISTORY].id].lost = 1'b1;
    end
  end

  function automatic void check_frame_beat(input beat_t b, input logic [15:0] value);
    frame_t f;
    f = frames[b.id];
    case (b.beat)
      0: begin
        f.header_out = value;
        if (value[15:10] !== f.header[15:10] || value[6:0] !== f.header[6:0]) begin
          fail($sformatf("ring header %h returned as %h", f.header, value));
        end
        if (value[RING_VALID_BIT] && f.header[RING_CMD_LSB +: 2] != RING_CMD_COLLECT) begin
          fail($sformatf("ring header %h: valid set outside a collect", value));
        end
        if (value[RING_BUSY_BIT] && f.header[RING_CMD_LSB +: 2] == RING_CMD_COLLECT) begin
          fail($sformatf("ring header %h: a collect was refused busy", value));
        end
        if (value[RING_BUSY_BIT] && f.header[RING_CMD_LSB +: 2] == RING_CMD_STATUS) begin
          fail($sformatf("ring header %h: a status frame was refused busy", value));
        end
      end
      1: begin
        f.address_out = value;
        if (value !== f.address) begin
          fail($sformatf("ring frame %h: address %h returned as %h", f.header, f.address, value));
        end
      end
      default: begin
        f.data_out = value;
        f.return_cycle = cycle;
        f.returned = 1'b1;
        if (!f.header_out[RING_VALID_BIT] && value !== f.data) begin
          fail($sformatf("ring frame %h: data %h returned as %h without valid", f.header_out, f.data, value));
        end
      end
    endcase
    frames[b.id] = f;
  endfunction

endmodule
