package bench_pkg;

  import fcb_pkg::*;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $error("%s", message);
    end
  endfunction

  function automatic void finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", failures);
    end
    $finish;
  endfunction

  // A case file may hold fewer lines than the array, so it is read over two fills and counted where
  // they agree.
  localparam int UPDATE_DEPTH = 4096;

  logic [127:0] update_words[UPDATE_DEPTH];
  logic [127:0] update_words_ones[UPDATE_DEPTH];
  int           update_count = 0;

  function automatic void load_updates(input string path);
    for (int i = 0; i < UPDATE_DEPTH; i++) begin
      update_words[i] = '0;
      update_words_ones[i] = '1;
    end
    $readmemh(path, update_words);
    $readmemh(path, update_words_ones);
    update_count = 0;
    while (update_count < UPDATE_DEPTH && update_words[update_count] === update_words_ones[update_count]) begin
      update_count++;
    end
    if (update_count == 0) begin
      fail($sformatf("no update words in %s", path));
    end
  endfunction

  function automatic logic [127:0] update_word(input logic [7:0] mask, input logic [3:0] table_code,
                                               input logic [1:0] lane, input logic [7:0] address,
                                               input logic [63:0] payload);
    logic [127:0] word;
    word = '0;
    word[UPD_MASK_LSB +: 8] = mask;
    word[UPD_TABLE_LSB +: 4] = table_code;
    word[UPD_LANE_LSB +: 2] = lane;
    word[UPD_ADDR_LSB +: 8] = address;
    word[63:0] = payload;
    return word;
  endfunction

  // Clock edges in ps. Rising edge k (from 1) lies at first_ps + (k - 1) * period_ps, and ring cycle c
  // runs from the rising edge k = c up to the next one.
  typedef struct {
    longint first_ps;
    longint period_ps;
  } clock_edges_t;

  function automatic longint edges_by(input clock_edges_t clock, input longint at_ps);
    return at_ps < clock.first_ps ? 0 : (at_ps - clock.first_ps) / clock.period_ps + 1;
  endfunction

  function automatic longint edge_ps(input clock_edges_t clock, input longint number);
    return clock.first_ps + clock.period_ps * (number - 1);
  endfunction

  // the n-th rising edge after at_ps
  function automatic longint edge_after(input clock_edges_t clock, input longint at_ps, input int n);
    return edge_ps(clock, edges_by(clock, at_ps) + n);
  endfunction

  // Ring cycles f and g in which a node's clk reset register falls and rises, and the clk edge of
  // cycle f on which it falls. The register follows rst_n on the delay-th clk edge.
  typedef struct {
    longint f;
    longint g;
    int     edge_in_f;
  } clk_window_t;

  function automatic clk_window_t clk_window(input clock_edges_t clk_edges, input clock_edges_t ring_edges,
                                             input longint fall_ps, input longint rise_ps, input int delay);
    clk_window_t window;
    longint low_ps;
    low_ps = edge_after(clk_edges, fall_ps, delay);
    window.f = edges_by(ring_edges, low_ps);
    window.g = edges_by(ring_edges, edge_after(clk_edges, rise_ps, delay));
    window.edge_in_f = int'(edges_by(clk_edges, low_ps) - edges_by(clk_edges, edge_ps(ring_edges, window.f)));
    return window;
  endfunction

  function automatic string request_name(input bit read);
    if (read) begin
      return "read";
    end
    return "write";
  endfunction

  function automatic string cycle_name(input string base, input int offset);
    return offset < 0 ? $sformatf("%s-%0d", base, -offset) : $sformatf("%s+%0d", base, offset);
  endfunction

  // what became of a write or read that met a clk reset
  typedef enum int {
    PERFORMED,
    ABSORBED,
    DROPPED,
    REFUSED
  } outcome_t;

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      PERFORMED: return "performed";
      ABSORBED: return "absorbed";
      DROPPED: return "dropped";
      default: return "refused";
    endcase
  endfunction

  function automatic string outcome_names(input logic [3:0] outcomes);
    string names;
    names = "";
    for (int i = 0; i < 4; i++) begin
      if (outcomes[i]) begin
        if (names != "") begin
          names = {names, " or "};
        end
        names = {names, outcome_name(outcome_t'(i))};
      end
    end
    return names;
  endfunction

  // Outcomes allowed for a header at the node in ring cycle h, one bit per outcome. A synchronizer
  // flop that resolves late adds the second outcome in f-3 (register falling on clk edge 3 of f), f,
  // f+2 and g+2.
  function automatic logic [3:0] allowed_outcomes(input clk_window_t window, input longint h);
    logic [3:0] outcomes;
    outcomes = '0;
    if (h <= window.f - 4 || h >= window.g + 3) begin
      outcomes[PERFORMED] = 1'b1;
    end else if (h == window.f - 3) begin
      outcomes[ABSORBED] = window.edge_in_f <= 3;
      outcomes[PERFORMED] = window.edge_in_f >= 3;
    end else if (h < window.f) begin
      outcomes[ABSORBED] = 1'b1;
    end else if (h == window.f) begin
      outcomes[DROPPED] = 1'b1;
      outcomes[ABSORBED] = 1'b1;
    end else if (h == window.f + 1) begin
      outcomes[DROPPED] = 1'b1;
    end else if (h == window.f + 2) begin
      outcomes[REFUSED] = 1'b1;
      outcomes[DROPPED] = 1'b1;
    end else if (h <= window.g + 1) begin
      outcomes[REFUSED] = 1'b1;
    end else begin
      outcomes[PERFORMED] = 1'b1;
      outcomes[REFUSED] = 1'b1;
    end
    return outcomes;
  endfunction

  // Tells the outcome of a write or read from its returned header, a status frame 5 ring cycles after
  // the header (early) and one after the reset (late), and what a collect (read) or a read of the
  // register (write) gave afterwards. The request carried value, and a read found held before it. A
  // write performed before the reset is undone by it, so only the status frames tell it from a lost one.
  function automatic void judge_outcome(input string what, input clk_window_t window, input longint h,
                                        input bit read, input logic [15:0] header, input bit early,
                                        input bit late, input bit valid, input logic [15:0] data,
                                        input logic [15:0] value, input logic [15:0] held);
    logic [3:0] allowed;
    outcome_t outcome;
    string seen;
    allowed = allowed_outcomes(window, h);
    seen = $sformatf("header %h, status %0d then %0d, afterwards valid %0d data %h", header, early, late,
                     valid, data);
    if (header[RING_BUSY_BIT]) begin
      fail($sformatf("%s: refused busy (%s)", what, seen));
      return;
    end
    if (header[RING_ERROR_BIT]) begin
      outcome = REFUSED;
      if (early || late) begin
        fail($sformatf("%s: refused with error, and the lost flag set (%s)", what, seen));
      end
      if (read ? !valid || data !== held : !valid || data !== 16'h0000) begin
        fail($sformatf("%s: refused with error, but performed (%s)", what, seen));
      end
    end else if (early && late) begin
      fail($sformatf("%s: one request set the lost flag twice (%s)", what, seen));
      return;
    end else if (early || late) begin
      outcome = early ? DROPPED : ABSORBED;
      if (read ? valid : !valid || data !== 16'h0000) begin
        fail($sformatf("%s: performed, and the lost flag set (%s)", what, seen));
      end
    end else begin
      outcome = PERFORMED;
      if (!valid) begin
        fail($sformatf("%s: not performed, and the lost flag left clear (%s)", what, seen));
      end else if (h < window.f ? data !== (read ? value : 16'h0000) : data !== (read ? 16'h0000 : value)) begin
        fail($sformatf("%s: not performed where it was due, and the lost flag left clear (%s)", what, seen));
      end
    end
    if (!allowed[outcome]) begin
      fail($sformatf("%s: %s, expected %s, with f %0d, g %0d and the header in %0d (%s)", what,
                     outcome_name(outcome), outcome_names(allowed), window.f, window.g, h, seen));
    end
  endfunction

endpackage
