// Request arbiter for one node cache bank: six request queues, one grant per
// cycle round-robin, and the bank's in-order tag FIFO. A grant needs a cache
// credit and a free tag entry, because the cache returns credits long before
// it answers. The FIFO keeps its first two entries in registers so that the
// response path can form nodeb_rsp_ready in a few gates.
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
  output logic [btu_pkg::SLOT_BITS-1:0]                            next_slot
);

  import btu_pkg::*;

  localparam int REQ_BITS = INDEX_BITS + SLOT_BITS;
  localparam int SLICE_BITS = $clog2(NUM_SLICES);
  localparam int TAG_BITS = SLICE_BITS + SLOT_BITS;
  localparam int TAG_PTR_BITS = $clog2(TAG_DEPTH);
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
  logic                                credit_in_q;
  logic                                addr_clk;

  logic [TAG_BITS-1:0]                 tag_q [TAG_DEPTH];
  logic [TAG_BITS-1:0]                 tag_in_q;
  logic [TAG_PTR_BITS-1:0]             tag_wr_q;
  logic [TAG_PTR_BITS-1:0]             tag_third_q;
  logic [TAG_COUNT_BITS-1:0]           tag_count_q;
  logic [TAG_COUNT_BITS-1:0]           tag_count_next;
  logic                                tag_push;
  logic                                tag_room_q;
  logic [NUM_SLICES-1:0]               head_slice_next;
  logic [SLOT_BITS-1:0]                head_slot_next;
  logic [NUM_SLICES-1:0]               next_slice_next;
  logic [SLOT_BITS-1:0]                next_slot_next;
  logic [TAG_BITS-1:0]                 third_tag;
  logic [NUM_SLICES-1:0]               pushed_slice;
  logic [NUM_SLICES-1:0]               third_slice;

  function automatic logic [NUM_SLICES-1:0] slice_onehot(input logic [SLICE_BITS-1:0] slice);
    logic [NUM_SLICES-1:0] onehot;
    for (int s = 0; s < NUM_SLICES; s++) begin
      onehot[s] = slice == SLICE_BITS'(s);
    end
    return onehot;
  endfunction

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

  // Grant
  assign can_grant = credit_q != '0 && tag_room_q;

  btu_rr_arbiter #(.N(NUM_SLICES)) u_pick (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(waiting),
    .advance(can_grant),
    .grant  (pick)
  );

  assign grant = can_grant ? pick : '0;
  assign granted = grant != '0;

  always_comb begin
    granted_request = '0;
    granted_slice = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (grant[s]) begin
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

  // Cache credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q <= '0;
    end else begin
      credit_in_q <= node_req_credit;
      credit_q <= credit_q + TAG_COUNT_BITS'(credit_in_q) - TAG_COUNT_BITS'(granted);
    end
  end

  // Request port
  btu_clock_gate u_addr_gate (
    .clk    (clk),
    .en     (granted),
    .test_en(scan_en),
    .gclk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    node_req_addr <= {granted_request[REQ_BITS-1:SLOT_BITS], 6'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_req_valid <= 1'b0;
    end else begin
      node_req_valid <= granted;
    end
  end

  // Tag FIFO
  //
  // A tag enters the FIFO in the cycle its request is on the port, one cycle
  // after the grant, which keeps the grant out of the refill logic below. The
  // cache can answer no earlier than the cycle after that.
  assign tag_push = node_req_valid;
  assign third_tag = tag_q[tag_third_q];
  assign pushed_slice = slice_onehot(tag_in_q[TAG_BITS-1:SLOT_BITS]);
  assign third_slice = slice_onehot(third_tag[TAG_BITS-1:SLOT_BITS]);
  assign tag_count_next = tag_count_q + TAG_COUNT_BITS'(tag_push) - TAG_COUNT_BITS'(tag_pop);

  always_ff @(posedge clk) begin
    if (granted) begin
      tag_in_q <= {granted_slice, granted_request[SLOT_BITS-1:0]};
    end
    if (tag_push) begin
      tag_q[tag_wr_q] <= tag_in_q;
    end
  end

  // The head and the entry behind it are kept in registers, with the slice
  // decoded. After a pop they refill from the next stored entry, or from the
  // tag pushed in the same cycle.
  always_comb begin
    if (tag_pop) begin
      head_slice_next = (tag_count_q >= TAG_COUNT_BITS'(2)) ? next_slice : pushed_slice;
      head_slot_next = (tag_count_q >= TAG_COUNT_BITS'(2)) ? next_slot : tag_in_q[SLOT_BITS-1:0];
      next_slice_next = (tag_count_q >= TAG_COUNT_BITS'(3)) ? third_slice : pushed_slice;
      next_slot_next = (tag_count_q >= TAG_COUNT_BITS'(3)) ? third_tag[SLOT_BITS-1:0] : tag_in_q[SLOT_BITS-1:0];
    end else begin
      head_slice_next = (tag_count_q >= TAG_COUNT_BITS'(1)) ? head_slice : pushed_slice;
      head_slot_next = (tag_count_q >= TAG_COUNT_BITS'(1)) ? head_slot : tag_in_q[SLOT_BITS-1:0];
      next_slice_next = (tag_count_q >= TAG_COUNT_BITS'(2)) ? next_slice : pushed_slice;
      next_slot_next = (tag_count_q >= TAG_COUNT_BITS'(2)) ? next_slot : tag_in_q[SLOT_BITS-1:0];
    end
  end

  // Room is judged a cycle ahead and counts the grant that is not pushed yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wr_q <= '0;
      tag_third_q <= TAG_PTR_BITS'(2);
      tag_count_q <= '0;
      tag_room_q <= 1'b1;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      tag_wr_q <= tag_wr_q + TAG_PTR_BITS'(tag_push);
      tag_third_q <= tag_third_q + TAG_PTR_BITS'(tag_pop);
      tag_count_q <= tag_count_next;
      tag_room_q <= tag_count_next + TAG_COUNT_BITS'(granted) < TAG_COUNT_BITS'(TAG_DEPTH);
      head_valid <= tag_count_next >= TAG_COUNT_BITS'(1);
      next_valid <= tag_count_next >= TAG_COUNT_BITS'(2);
    end
    head_slice <= head_slice_next;
    head_slot <= head_slot_next;
    next_slice <= next_slice_next;
    next_slot <= next_slot_next;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_pop |-> head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_count_q <= TAG_COUNT_BITS'(TAG_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q <= TAG_COUNT_BITS'(NODE_CREDITS));

endmodule
