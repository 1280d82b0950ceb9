// In-order FIFO of (slice, slot) tags for one node cache bank. The first three
// entries are kept in registers with the slice decoded, and their next-state
// values are outputs too, so that the response path can work out its ready one
// cycle ahead from registers alone.
module btu_tag_fifo (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               push,
  input  logic [$clog2(btu_pkg::NUM_SLICES)-1:0]     push_slice,
  input  logic [btu_pkg::SLOT_BITS-1:0]      push_slot,
  input  logic                               pop,

  output logic                               head_valid,
  output logic [btu_pkg::NUM_SLICES-1:0]     head_slice,
  output logic [btu_pkg::SLOT_BITS-1:0]      head_slot,
  output logic                               next_valid,
  output logic [btu_pkg::NUM_SLICES-1:0]     next_slice,
  output logic [btu_pkg::SLOT_BITS-1:0]      next_slot,

  output logic                               head_valid_next,
  output logic [btu_pkg::NUM_SLICES-1:0]     head_slice_next,
  output logic                               next_valid_next,
  output logic [btu_pkg::NUM_SLICES-1:0]     next_slice_next
);

  import btu_pkg::*;

  localparam int SLICE_BITS = $clog2(NUM_SLICES);
  localparam int TAG_BITS = SLICE_BITS + SLOT_BITS;
  localparam int PTR_BITS = $clog2(TAG_DEPTH);
  localparam int COUNT_BITS = $clog2(TAG_DEPTH + 1);

  logic [TAG_BITS-1:0]   entry_q [TAG_DEPTH];
  logic [PTR_BITS-1:0]   write_q;
  logic [PTR_BITS-1:0]   fourth_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;

  logic [NUM_SLICES-1:0] pushed_slice;
  logic [NUM_SLICES-1:0] fourth_slice;
  logic [TAG_BITS-1:0]   fourth_tag;
  logic [NUM_SLICES-1:0] third_slice;
  logic [SLOT_BITS-1:0]  third_slot;

  logic [SLOT_BITS-1:0]  head_slot_next;
  logic [SLOT_BITS-1:0]  next_slot_next;
  logic [NUM_SLICES-1:0] third_slice_next;
  logic [SLOT_BITS-1:0]  third_slot_next;

  function automatic logic [NUM_SLICES-1:0] slice_onehot(input logic [SLICE_BITS-1:0] slice);
    logic [NUM_SLICES-1:0] onehot;
    for (int i = 0; i < NUM_SLICES; i++) begin
      onehot[i] = slice == SLICE_BITS'(i);
    end
    return onehot;
  endfunction

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= {push_slice, push_slot};
    end
  end

  assign fourth_tag = entry_q[fourth_q];
  assign fourth_slice = slice_onehot(fourth_tag[TAG_BITS-1:SLOT_BITS]);
  assign pushed_slice = slice_onehot(push_slice);
  assign count_next = count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // Register refill
  //
  // Every tag is also written into the storage, and a register whose entry is
  // not there yet takes the tag pushed in this cycle.
  always_comb begin
    if (pop) begin
      head_slice_next = (count_q >= COUNT_BITS'(2)) ? next_slice : pushed_slice;
      head_slot_next = (count_q >= COUNT_BITS'(2)) ? next_slot : push_slot;
      next_slice_next = (count_q >= COUNT_BITS'(3)) ? third_slice : pushed_slice;
      next_slot_next = (count_q >= COUNT_BITS'(3)) ? third_slot : push_slot;
      third_slice_next = (count_q >= COUNT_BITS'(4)) ? fourth_slice : pushed_slice;
      third_slot_next = (count_q >= COUNT_BITS'(4)) ? fourth_tag[SLOT_BITS-1:0] : push_slot;
    end else begin
      head_slice_next = (count_q >= COUNT_BITS'(1)) ? head_slice : pushed_slice;
      head_slot_next = (count_q >= COUNT_BITS'(1)) ? head_slot : push_slot;
      next_slice_next = (count_q >= COUNT_BITS'(2)) ? next_slice : pushed_slice;
      next_slot_next = (count_q >= COUNT_BITS'(2)) ? next_slot : push_slot;
      third_slice_next = (count_q >= COUNT_BITS'(3)) ? third_slice : pushed_slice;
      third_slot_next = (count_q >= COUNT_BITS'(3)) ? third_slot : push_slot;
    end
  end

  assign head_valid_next = count_next >= COUNT_BITS'(1);
  assign next_valid_next = count_next >= COUNT_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      fourth_q <= PTR_BITS'(3);
      count_q <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      write_q <= write_q + PTR_BITS'(push);
      fourth_q <= fourth_q + PTR_BITS'(pop);
      count_q <= count_next;
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
    end
    head_slice <= head_slice_next;
    head_slot <= head_slot_next;
    next_slice <= next_slice_next;
    next_slot <= next_slot_next;
    third_slice <= third_slice_next;
    third_slot <= third_slot_next;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count_q < COUNT_BITS'(TAG_DEPTH) || pop);

endmodule
