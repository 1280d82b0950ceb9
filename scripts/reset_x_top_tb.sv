// Control outputs of the block netlist with its six slices after both resets, from an unknown start
`timescale 1ns/100fs

module reset_x_top_tb #(
  parameter int RESET_CYCLES = 48,
  parameter int ENTER_CYCLES = 8,
  parameter int IDLE_CYCLES = 240,
  parameter int APB_RESET_CYCLES = 8,
  parameter int APB_ENTER_CYCLES = 4,
  parameter int APB_IDLE_CYCLES = 40
);

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic scan_en = 0;
  logic [143:0] scan_in = '0;
  wire [143:0] scan_out;

  // Inputs idle, with every credit held back
  `include "block_ports.svh"

  toccoa_btu dut (.*);

  always #0.4235 clk = ~clk;
  always #2.5 pclk = ~pclk;

  wire [6:0] core_control = {beam_ready, handoff_valid, leaf_valid, node0_req_valid, node0_rsp_ready,
                             node1_req_valid, node1_rsp_ready};
  localparam string CORE_NAMES [7] = '{"beam_ready", "handoff_valid", "leaf_valid", "node0_req_valid",
                                       "node0_rsp_ready", "node1_req_valid", "node1_rsp_ready"};
  wire [33:0] apb_control = {apb_pready, apb_pslverr, apb_prdata};

  int unknown = 0;
  int high = 0;
  bit core_done = 0;
  bit apb_done = 0;

  task automatic report(string clock, int cycle, string name, logic value, bit in_reset);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("%s cycle %0d: %s is %b", clock, cycle, name, value);
      unknown++;
    end else if (value && in_reset) begin
      if (high < 10) $display("%s cycle %0d: %s is high in reset", clock, cycle, name);
      high++;
    end
  endtask

  task automatic check_core(int cycle, bit in_reset);
    for (int index = 0; index < 7; index++) begin
      report("clk", cycle, CORE_NAMES[index], core_control[6 - index], in_reset);
    end
  endtask

  task automatic check_apb(int cycle, bit in_reset);
    report("pclk", cycle, "apb_pready", apb_pready, in_reset);
    report("pclk", cycle, "apb_pslverr", apb_pslverr, in_reset);
    for (int index = 0; index < 32; index++) begin
      report("pclk", cycle, $sformatf("apb_prdata[%0d]", index), apb_prdata[index], in_reset);
    end
  endtask

  // Core reset, then idle
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= ENTER_CYCLES) check_core(cycle, 1);
    end
    rst_n = 1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_core(RESET_CYCLES + cycle, 0);
    end
    core_done = 1;
  end

  // APB reset, then idle
  initial begin
    for (int cycle = 0; cycle < APB_RESET_CYCLES; cycle++) begin
      @(negedge pclk);
      if (cycle >= APB_ENTER_CYCLES) check_apb(cycle, 1);
    end
    presetn = 1;
    for (int cycle = 0; cycle < APB_IDLE_CYCLES; cycle++) begin
      @(negedge pclk);
      check_apb(APB_RESET_CYCLES + cycle, 0);
    end
    apb_done = 1;
  end

  initial begin
    wait (core_done && apb_done);
    if (unknown != 0 || high != 0) begin
      $error("%0d unknown control outputs, %0d high in reset", unknown, high);
    end else begin
      $display("control outputs known from clk cycle %0d and pclk cycle %0d of reset through %0d and %0d idle cycles",
               ENTER_CYCLES, APB_ENTER_CYCLES, IDLE_CYCLES, APB_IDLE_CYCLES);
    end
    $finish;
  end
endmodule
