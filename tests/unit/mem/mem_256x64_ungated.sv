// release 1.1 wrapper with an ungated macro clock, the reference for the gated one
module mem_256x64_ungated (
  input  logic         clk,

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

  // bist collar
  assign ram_ce   = bist_active ? bist_ce   : ce;
  assign ram_we   = bist_active ? bist_we   : we;
  assign ram_addr = bist_active ? bist_addr : addr;
  assign ram_wd   = bist_active ? bist_wd   : wd;

  fakeram_256x64 u_ram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  always_ff @(posedge clk) begin
    rd_q <= ram_rd;
  end

endmodule
