// One bank of the node cache as the block's contract describes it
`timescale 1ns/1ps

module btu_tb_node_cache #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_open,
  input  logic         req_valid,
  input  logic [47:0]  req_addr,
  output logic         req_credit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [511:0] rsp_data,
  input  int           latency_min,
  input  int           latency_max,
  input  int           service_max,
  input  bit           credit_on_answer,
  input  bit           fast_first,
  input  bit           hold,
  input  bit           credit_hold,
  input  int unsigned  seed,
  output longint       accepted,
  output int           outstanding,
  output int           outstanding_peak
);
  import btu_pkg::*;
  import btu_tb_case_pkg::*;

  localparam int LIST_DEPTH = 256;

  longint now;
  int unsigned random_state;

  logic [41:0] entry_index [LIST_DEPTH];
  longint entry_ready [LIST_DEPTH];
  longint entry_free_at [LIST_DEPTH];
  int head;
  int tail;
  int free_pointer;
  int initial_credits;
  int pending_credits;
  int credits_available;
  bit first_after_reset;
  int empty_cycles;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  initial begin
    now = 0;
    random_state = 1;
    head = 0;
    tail = 0;
    free_pointer = 0;
    initial_credits = NODE_CREDITS;
    pending_credits = 0;
    credits_available = 0;
    first_after_reset = 1;
    empty_cycles = 0;
    accepted = 0;
    outstanding = 0;
    outstanding_peak = 0;
    req_credit = 0;
    rsp_valid = 0;
    rsp_data = '0;
  end

  always @(posedge clk) begin
    logic [41:0] index;
    int latency;
    bit taken;
    now <= now + 1;

    // Reset drops everything
    if (!rst_n) begin
      random_state = 32'h9E37_79B9 ^ (seed * 32'd2654435761) ^ (BANK + 1);
      head = 0;
      tail = 0;
      free_pointer = 0;
      initial_credits = NODE_CREDITS;
      pending_credits = 0;
      credits_available = 0;
      first_after_reset = 1;
      accepted <= 0;
      outstanding <= 0;
      req_credit <= 0;
      rsp_valid <= 0;
    end else begin

      // Response taken
      taken = rsp_valid && rsp_ready;
      if (taken) begin
        head = (head + 1) % LIST_DEPTH;
        accepted <= accepted + 1;
        if (credit_on_answer)
          pending_credits++;
      end

      // Request check and entry
      if (req_valid) begin
        index = req_addr[47:6];
        if (credits_available <= 0)
          bench_error($sformatf("bank %0d: request for node %0h without a credit", BANK, index));
        credits_available--;
        if (req_addr[5:0] != 6'd0 || req_addr[6] != 1'(BANK))
          bench_error($sformatf("bank %0d: request address %012h is not a node of this bank", BANK, req_addr));
        if (longint'(index) >= longint'(node_count))
          bench_error($sformatf("bank %0d: request for node %0h outside the image of %0d nodes", BANK, index, node_count));
        if ((tail - head + LIST_DEPTH) % LIST_DEPTH >= TAG_DEPTH)
          bench_error($sformatf("bank %0d: more than %0d requests outstanding", BANK, TAG_DEPTH));
        if ((tail + 1) % LIST_DEPTH != head) begin
          latency = (fast_first && first_after_reset) ? 0 : pick(latency_min, latency_max);
          entry_index[tail] = index;
          entry_ready[tail] = now + longint'(latency);
          entry_free_at[tail] = now + longint'(pick(1, service_max));
          tail = (tail + 1) % LIST_DEPTH;
        end
        first_after_reset = 0;
      end
      if (req_credit)
        credits_available++;

      // Queue entries freed ahead of the answer, one per cycle
      if (!credit_on_answer && free_pointer != tail) begin
        if (now >= entry_free_at[free_pointer]) begin
          free_pointer = (free_pointer + 1) % LIST_DEPTH;
          pending_credits++;
        end
      end
      if (credit_on_answer)
        free_pointer = head;

      // Credit pulses, the first sixteen only while the block is ready
      if (credit_hold) begin
        req_credit <= 0;
      end else if (initial_credits > 0) begin
        req_credit <= rsp_ready;
        if (rsp_ready)
          initial_credits--;
      end else if (pending_credits > 0) begin
        req_credit <= 1;
        pending_credits--;
      end else begin
        req_credit <= 0;
      end

      // Response held until taken, then the next in request order
      if (rsp_valid && !taken) begin
        rsp_valid <= 1;
      end else if (head != tail && now >= entry_ready[head] && !hold) begin
        rsp_valid <= 1;
        rsp_data <= (longint'(entry_index[head]) < longint'(node_count)) ? nodes[entry_index[head][15:0]] : '0;
      end else begin
        rsp_valid <= 0;
      end

      outstanding <= (tail - head + LIST_DEPTH) % LIST_DEPTH;
      if ((tail - head + LIST_DEPTH) % LIST_DEPTH > outstanding_peak)
        outstanding_peak <= (tail - head + LIST_DEPTH) % LIST_DEPTH;
    end
  end

  // Ready while idle after reset
  always @(posedge clk) begin
    if (!core_open || head != tail || rsp_valid)
      empty_cycles <= 0;
    else
      empty_cycles <= empty_cycles + 1;
  end

  property ready_when_idle;
    @(posedge clk) (empty_cycles >= 4) |-> rsp_ready;
  endproperty
  assert property (ready_when_idle)
    else bench_error($sformatf("bank %0d: nodeb_rsp_ready low with no request outstanding", BANK));

  property response_held;
    @(posedge clk) disable iff (!rst_n) (rsp_valid && !rsp_ready) |=> (rsp_valid && $stable(rsp_data));
  endproperty
  assert property (response_held)
    else bench_error($sformatf("bank %0d: cache model dropped a held response", BANK));

endmodule
