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

  // Every chain gets its own pseudo-random stream, driven and sampled on the
  // falling edge, clear of the flops' rising edge.
  function automatic logic stream(int chain, int cycle);
    logic [31:0] value = 32'h9e37_79b9 * (chain + 1) ^ (cycle * 32'h85eb_ca6b);
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    return value[7];
  endfunction

  int longest = 0;
  int checked [CHAINS];
  int failed [CHAINS];
  int errors = 0;

  initial begin
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      failed[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - CHAIN_LENGTH[chain];
        if (sent >= 0 && sent < PATTERN) begin
          automatic logic expected = stream(chain, sent) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failed[chain] == 0) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, sent, scan_out[chain], expected);
            end
            failed[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN ? stream(chain, cycle) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], failed[chain], checked[chain]);
      if (failed[chain] != 0 || checked[chain] != PATTERN) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("%0d of %0d chains failed", errors, CHAINS);
    end else begin
      $display("all %0d chains shifted %0d bits intact", CHAINS, PATTERN);
    end
    $finish;
  end
endmodule
