// Scan shift of the block netlist with its six slices: a pattern through every chain at once
`timescale 1ns/1ps

module scan_shift_top_tb #(
  parameter int PATTERN = 256
);
  `include "scan_chains.svh"

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs rest, since shifting ignores them.
  `include "block_ports.svh"

  toccoa_btu dut (.*);

  // Both clocks shift at 200 MHz, in phase, so one edge moves every chain.
  always #2.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  `include "scan_shift_body.svh"
endmodule
