// Scan shift of the slice netlist: a pattern through every chain at once
`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int PATTERN = 256;

  logic clk = 0;
  logic rst_n = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs rest, since shifting ignores them.
  logic [6:0] cfg_quad_limit = '0;
  logic [6:0] cfg_ray_limit = '0;
  logic bm_valid = 0;
  logic bm_last = 0;
  logic [383:0] bm_data = '0;
  logic rq0_credit = 0;
  logic rq1_credit = 0;
  logic nrsp0_valid = 0;
  logic [5:0] nrsp0_slot = '0;
  logic [511:0] nrsp0_data = '0;
  logic nrsp1_valid = 0;
  logic [5:0] nrsp1_slot = '0;
  logic [511:0] nrsp1_data = '0;
  logic lf_credit = 0;
  logic ho_credit = 0;
  wire bm_credit, rq0_valid, rq1_valid, lf_valid, ho_valid, ev_split, ev_overflow;
  wire [41:0] rq0_node, rq1_node;
  wire [5:0] rq0_slot, rq1_slot;
  wire [159:0] lf_data;
  wire [127:0] ho_data;

  btu_slice dut (.*);

  always #0.5 clk = ~clk;

  `include "scan_shift_body.svh"
endmodule
