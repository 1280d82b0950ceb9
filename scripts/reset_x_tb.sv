// Control outputs of the slice netlist after a reset, from an unknown start
`timescale 1ns/1ps

module reset_x_tb #(
  parameter int RESET_CYCLES = 16,
  parameter int ENTER_CYCLES = 8,
  parameter int IDLE_CYCLES = 200
);

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic [6:0] cfg_quad_limit = 7'd16;
  logic [6:0] cfg_ray_limit = 7'd2;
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

  wire [6:0] control = {bm_credit, rq0_valid, rq1_valid, lf_valid, ho_valid, ev_split, ev_overflow};
  localparam string NAMES [7] = '{"bm_credit", "rq0_valid", "rq1_valid", "lf_valid", "ho_valid", "ev_split", "ev_overflow"};

  int unknown = 0;
  int high = 0;

  task automatic check(int cycle, bit in_reset);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      automatic logic value = control[6 - bit_index];
      if ($isunknown(value)) begin
        if (unknown < 10) $display("cycle %0d: %s is %b", cycle, NAMES[bit_index], value);
        unknown++;
      end else if (value && in_reset) begin
        if (high < 10) $display("cycle %0d: %s is high in reset", cycle, NAMES[bit_index]);
        high++;
      end
    end
  endtask

  initial begin
    // Reset
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= ENTER_CYCLES) check(cycle, 1);
    end
    rst_n = 1;

    // Idle, with every credit held back
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check(RESET_CYCLES + cycle, 0);
    end

    if (unknown != 0 || high != 0) begin
      $error("%0d unknown control outputs, %0d high in reset", unknown, high);
    end else begin
      $display("control outputs known from cycle %0d of reset through %0d idle cycles", ENTER_CYCLES, IDLE_CYCLES);
    end
    $finish;
  end
endmodule
