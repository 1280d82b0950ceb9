// Node request registers toward the top, one per bank, with credits for the top's request queues
module btu_req_issue
  import btu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Request of this cycle
  input  logic                  req_valid,
  input  logic [SLOT_BITS-1:0]  req_slot,
  input  logic [INDEX_BITS-1:0] req_node,
  output logic [1:0]            credit_ok,

  // Bank ports
  output logic                  rq0_valid,
  output logic [INDEX_BITS-1:0] rq0_node,
  output logic [SLOT_BITS-1:0]  rq0_slot,
  input  logic                  rq0_credit,
  output logic                  rq1_valid,
  output logic [INDEX_BITS-1:0] rq1_node,
  output logic [SLOT_BITS-1:0]  rq1_slot,
  input  logic                  rq1_credit
);

  localparam int CREDIT_BITS = $clog2(REQ_QUEUE_DEPTH + 1);

  // Credit returns
  logic [1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= {rq1_credit, rq0_credit};
    end
  end

  // Credit counters
  logic [CREDIT_BITS-1:0] credits [2];
  logic [1:0]             send;

  assign send[0] = req_valid && !req_node[0];
  assign send[1] = req_valid && req_node[0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        credits[b] <= CREDIT_BITS'(REQ_QUEUE_DEPTH);
      end else begin
        credits[b] <= credits[b] + CREDIT_BITS'(credit_return[b]) - CREDIT_BITS'(send[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      credit_ok[b] = (credits[b] != '0);
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq0_valid <= 1'b0;
      rq1_valid <= 1'b0;
    end else begin
      rq0_valid <= send[0];
      rq1_valid <= send[1];
    end
  end

  always_ff @(posedge clk) begin
    if (send[0]) begin
      rq0_node <= req_node;
      rq0_slot <= req_slot;
    end
    if (send[1]) begin
      rq1_node <= req_node;
      rq1_slot <= req_slot;
    end
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Checks
  for (genvar b = 0; b < 2; b++) begin : g_check
    a_credit_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      send[b] |-> credit_ok[b]);
    a_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      credits[b] <= CREDIT_BITS'(REQ_QUEUE_DEPTH));
  end
`endif

endmodule
