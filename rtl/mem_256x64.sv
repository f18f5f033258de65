module mem_256x64 (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wd,
  output logic [63:0]  rd_q,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wd
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wd;
  logic [63:0]  ram_rd;
  logic         ram_clk;
  logic         rd_sel_q;
  logic         rd_clk;

  // bist collar
  assign ram_ce   = bist_active ? bist_ce   : ce;
  assign ram_we   = bist_active ? bist_we   : we;
  assign ram_addr = bist_active ? bist_addr : addr;
  assign ram_wd   = bist_active ? bist_wd   : wd;

  // macro clock: one edge for each cycle in which the macro is selected. The enable comes from registers
  // through the collar, and the gate's latch holds it through the high phase.
  clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (ram_ce),
    .test_mode (test_mode),
    .gated_clk (ram_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wd),
    .clk     (ram_clk),
    .ce_in   (ram_ce)
  );

  // read data register: loads in the cycle after a read and holds the last read word otherwise. The macro's
  // output changes only at a read, so the register holds what it held in release 1.1.
  always_ff @(posedge clk) begin
    rd_sel_q <= ram_ce & ~ram_we;
  end

  clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (rd_sel_q),
    .test_mode (test_mode),
    .gated_clk (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_q <= ram_rd;
  end

endmodule
