`timescale 1ns/1ps

module mem_64x256_tb;

  localparam int ADDR_BITS = 6;
  localparam int DATA_BITS = 256;

  `include "mem_bench.svh"

  mem_64x256 dut (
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

  mem_64x256_ungated ungated (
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
