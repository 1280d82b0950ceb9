// Request arbiter for one node cache bank: six request queues, one grant per
// cycle round-robin, and the bank's in-order tag FIFO. The pick and its grant
// register stay in the spine next to the queues, and the next stage carries
// the request to the port register beside the pins, so no cycle both picks and
// crosses the north row. A grant needs a cache credit and a tag entry, counting
// the requests still on their way to the port.
module btu_node_arb (
  input  logic                                                     clk,
  input  logic                                                     rst_n,
  input  logic                                                     scan_en,

  input  logic [btu_pkg::NUM_SLICES-1:0]                           rq_valid,
  input  logic [btu_pkg::NUM_SLICES-1:0][btu_pkg::INDEX_BITS-1:0]  rq_node,
  input  logic [btu_pkg::NUM_SLICES-1:0][btu_pkg::SLOT_BITS-1:0]   rq_slot,
  output logic [btu_pkg::NUM_SLICES-1:0]                           rq_credit,

  input  logic                                                     node_req_credit,
  output logic                                                     node_req_valid,
  output logic [btu_pkg::ADDR_BITS-1:0]                            node_req_addr,

  input  logic                                                     tag_pop,
  output logic                                                     head_valid,
  output logic [btu_pkg::NUM_SLICES-1:0]                           head_slice,
  output logic [btu_pkg::SLOT_BITS-1:0]                            head_slot,
  output logic                                                     next_valid,
  output logic [btu_pkg::NUM_SLICES-1:0]                           next_slice,
  output logic [btu_pkg::SLOT_BITS-1:0]                            next_slot,
  output logic                                                     head_valid_next,
  output logic [btu_pkg::NUM_SLICES-1:0]                           head_slice_next,
  output logic                                                     next_valid_next,
  output logic [btu_pkg::NUM_SLICES-1:0]                           next_slice_next
);

  import btu_pkg::*;

  localparam int REQ_BITS = INDEX_BITS + SLOT_BITS;
  localparam int SLICE_BITS = $clog2(NUM_SLICES);
  localparam int TAG_COUNT_BITS = $clog2(TAG_DEPTH + 1);

  logic [NUM_SLICES-1:0]               in_valid_q;
  logic [NUM_SLICES-1:0][REQ_BITS-1:0] in_request_q;

  logic [NUM_SLICES-1:0]               waiting;
  logic [NUM_SLICES-1:0][REQ_BITS-1:0] queue_head;
  logic [NUM_SLICES-1:0]               pick;
  logic [NUM_SLICES-1:0]               grant;
  logic                                can_grant;
  logic                                granted;
  logic [REQ_BITS-1:0]                 granted_request;
  logic [SLICE_BITS-1:0]               granted_slice;

  logic [TAG_COUNT_BITS-1:0]           credit_q;
  logic [TAG_COUNT_BITS-1:0]           credit_next;
  logic                                credit_left_q;
  logic                                credit_in_q;
  logic [TAG_COUNT_BITS-1:0]           tag_used_q;
  logic [TAG_COUNT_BITS-1:0]           tag_used_next;
  logic                                tag_room_q;

  logic                                grant_valid_q;
  logic [REQ_BITS-1:0]                 grant_request_q;
  logic [SLICE_BITS-1:0]               grant_slice_q;
  logic                                grant_clk;

  logic [SLICE_BITS-1:0]               tag_in_slice_q;
  logic [SLOT_BITS-1:0]                tag_in_slot_q;
  logic                                port_clk;

  // Slice port registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        in_valid_q[s] <= 1'b0;
      end else begin
        in_valid_q[s] <= rq_valid[s];
      end
      in_request_q[s] <= {rq_node[s], rq_slot[s]};
    end
  end

  // Request queues
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_queue
    btu_queue #(.WIDTH(REQ_BITS), .DEPTH(REQ_QUEUE_DEPTH)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (in_valid_q[s]),
      .push_data(in_request_q[s]),
      .pop      (grant[s]),
      .not_empty(waiting[s]),
      .head_data(queue_head[s])
    );
  end

  // Pick
  assign can_grant = credit_left_q && tag_room_q;

  btu_rr_arbiter #(.N(NUM_SLICES)) u_pick (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(waiting),
    .advance(can_grant),
    .grant  (pick)
  );

  assign grant = can_grant ? pick : '0;
  assign granted = grant != '0;

  // The request is selected by the pick alone and loaded only on a grant,
  // which keeps the credit and tag checks off the 48-bit select
  always_comb begin
    granted_request = '0;
    granted_slice = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (pick[s]) begin
        granted_request = granted_request | queue_head[s];
        granted_slice = granted_slice | SLICE_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_credit <= '0;
    end else begin
      rq_credit <= grant;
    end
  end

  // Cache credits and tag entries
  //
  // A tag entry is taken at the grant and given back when its response is
  // accepted, so the requests in the grant and port registers count too.
  assign credit_next = credit_q + TAG_COUNT_BITS'(credit_in_q) - TAG_COUNT_BITS'(granted);
  assign tag_used_next = tag_used_q + TAG_COUNT_BITS'(granted) - TAG_COUNT_BITS'(tag_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q <= '0;
      credit_left_q <= 1'b0;
      tag_used_q <= '0;
      tag_room_q <= 1'b1;
    end else begin
      credit_in_q <= node_req_credit;
      credit_q <= credit_next;
      credit_left_q <= credit_next != '0;
      tag_used_q <= tag_used_next;
      tag_room_q <= tag_used_next < TAG_COUNT_BITS'(TAG_DEPTH);
    end
  end

  // Grant register
  btu_clock_gate u_grant_gate (
    .clk    (clk),
    .en     (granted),
    .test_en(scan_en),
    .gclk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_request_q <= granted_request;
    grant_slice_q <= granted_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= granted;
    end
  end

  // Request port
  btu_clock_gate u_port_gate (
    .clk    (clk),
    .en     (grant_valid_q),
    .test_en(scan_en),
    .gclk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    node_req_addr <= {grant_request_q[REQ_BITS-1:SLOT_BITS], 6'b0};
    tag_in_slice_q <= grant_slice_q;
    tag_in_slot_q <= grant_request_q[SLOT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_req_valid <= 1'b0;
    end else begin
      node_req_valid <= grant_valid_q;
    end
  end

  // Tag FIFO
  //
  // A tag enters the FIFO in the cycle its request is on the port. The cache
  // can answer no earlier than the cycle after that.
  btu_tag_fifo u_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (node_req_valid),
    .push_slice     (tag_in_slice_q),
    .push_slot      (tag_in_slot_q),
    .pop            (tag_pop),
    .head_valid     (head_valid),
    .head_slice     (head_slice),
    .head_slot      (head_slot),
    .next_valid     (next_valid),
    .next_slice     (next_slice),
    .next_slot      (next_slot),
    .head_valid_next(head_valid_next),
    .head_slice_next(head_slice_next),
    .next_valid_next(next_valid_next),
    .next_slice_next(next_slice_next)
  );

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_used_q <= TAG_COUNT_BITS'(TAG_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q <= TAG_COUNT_BITS'(NODE_CREDITS));

endmodule
