`timescale 1ns/1ps

module mem_256x64_tb;

  localparam int ADDR_BITS = 8;
  localparam int DATA_BITS = 64;

  `include "mem_bench.svh"

  mem_256x64 dut (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wd          (wd),
    .rd_q        (dut_rd_q),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

  mem_256x64_ungated ungated (
    .clk         (clk),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wd          (wd),
    .rd_q        (ungated_rd_q),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     (bist_wd)
  );

endmodule
