// The node response path takes each cache bank through five register stages to
// the slice ports, with no queue and no stall. Stage 1 is the port register,
// stage 2 pops the tag and decodes slice and slot, stage 3 sits at the spine
// centre, stage 4 has one register set per slice column, and stage 5 is the
// slice port register. nodeb_rsp_ready is worked out a cycle ahead for each of
// the four ways the two banks' stage 1 can be filled, and the port picks one of
// the four registered values, so that no slice is sent more than it can take.
module btu_node_ret (
  input  logic                                                                      clk,
  input  logic                                                                      rst_n,
  input  logic                                                                      scan_en,

  input  logic [1:0]                                                                node_rsp_valid,
  output logic [1:0]                                                                node_rsp_ready,
  input  logic [1:0][btu_pkg::NODE_BITS-1:0]                                        node_rsp_data,

  input  logic [1:0]                                                                head_valid,
  input  logic [1:0][btu_pkg::NUM_SLICES-1:0]                                       head_slice,
  input  logic [1:0][btu_pkg::SLOT_BITS-1:0]                                        head_slot,
  input  logic [1:0]                                                                next_valid,
  input  logic [1:0][btu_pkg::NUM_SLICES-1:0]                                       next_slice,
  input  logic [1:0][btu_pkg::SLOT_BITS-1:0]                                        next_slot,
  input  logic [1:0]                                                                head_valid_next,
  input  logic [1:0][btu_pkg::NUM_SLICES-1:0]                                       head_slice_next,
  input  logic [1:0]                                                                next_valid_next,
  input  logic [1:0][btu_pkg::NUM_SLICES-1:0]                                       next_slice_next,
  output logic [1:0]                                                                tag_pop,

  output logic [1:0][btu_pkg::NUM_SLICES-1:0]                                       nrsp_valid,
  output logic [1:0][btu_pkg::NUM_SLICES-1:0][btu_pkg::SLOT_BITS-1:0]               nrsp_slot,
  output logic [1:0][btu_pkg::NUM_SLICES-1:0][btu_pkg::NODE_BITS-1:0]               nrsp_data,

  output logic [1:0]                                                                rsp_accepted
);

  import btu_pkg::*;

  // Slice s stands in column s % 3, and the two slices of a column share stage 4
  localparam int COLUMNS = 3;
  localparam int ROWS = NUM_SLICES / COLUMNS;

  logic                              running_q;
  logic [1:0]                        rsp_valid_q;
  logic [1:0]                        ready_q;
  logic [1:0][NODE_BITS-1:0]         rsp_data_q;
  logic [1:0]                        stage1_valid;

  logic [1:0]                        candidate_present;
  logic [1:0][NUM_SLICES-1:0]        candidate_slice;
  logic [1:0][SLOT_BITS-1:0]         candidate_slot;
  logic [1:0][NUM_SLICES-1:0]        arrived;
  logic [NUM_SLICES-1:0]             backlog_q;
  logic [NUM_SLICES-1:0]             backlog;
  logic                              conflict;
  logic                              turn_q;
  logic                              turn_next;

  logic [3:0]                        conflict_ahead;
  logic [1:0][3:0]                   ready_ahead;
  logic [1:0][3:0]                   ready_by_valid;
  logic [1:0][3:0]                   ready_ahead_q;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      rsp_valid_q <= '0;
      ready_q <= '0;
    end else begin
      running_q <= 1'b1;
      rsp_valid_q <= node_rsp_valid;
      ready_q <= node_rsp_ready;
    end
    rsp_data_q <= node_rsp_data;
  end

  assign stage1_valid = rsp_valid_q & ready_q;
  assign tag_pop = stage1_valid;
  assign rsp_accepted = stage1_valid;

  // The response that can be accepted now belongs to the FIFO head, or to the
  // entry behind it while stage 1 still holds the head's response
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      candidate_present[b] = stage1_valid[b] ? next_valid[b] : head_valid[b];
      candidate_slice[b] = stage1_valid[b] ? next_slice[b] : head_slice[b];
      candidate_slot[b] = stage1_valid[b] ? next_slot[b] : head_slot[b];
      arrived[b] = stage1_valid[b] ? head_slice[b] : '0;
    end
  end

  // Copy of each slice's backlog, which grows when two responses arrive together
  // and drains by one per cycle
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (backlog_q[s]) begin
        backlog[s] = arrived[0][s] || arrived[1][s];
      end else begin
        backlog[s] = arrived[0][s] && arrived[1][s];
      end
    end
  end

  // Ready
  //
  // The ready of this cycle was chosen a cycle ago from the FIFOs' next heads,
  // the next backlog and the next turn, once for each value that stage1_valid
  // can take now. Since ready_q is known a cycle ahead too, the registers are
  // indexed by rsp_valid_q alone, so the port sees one 4:1 mux of registers.
  // Exactly one bank is held on a conflict, so the two readies also tell
  // whether this cycle had one and the turn must pass.
  assign node_rsp_ready[0] = ready_ahead_q[0][rsp_valid_q];
  assign node_rsp_ready[1] = ready_ahead_q[1][rsp_valid_q];
  assign conflict = running_q && !(node_rsp_ready[0] && node_rsp_ready[1]);
  assign turn_next = turn_q ^ conflict;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0]                 ahead_present;
      logic [1:0][NUM_SLICES-1:0] ahead_slice;
      logic [1:0][NUM_SLICES-1:0] ahead_arrived;
      logic [NUM_SLICES-1:0]      ahead_backlog;

      for (int b = 0; b < 2; b++) begin
        ahead_present[b] = k[b] ? next_valid_next[b] : head_valid_next[b];
        ahead_slice[b] = k[b] ? next_slice_next[b] : head_slice_next[b];
        ahead_arrived[b] = k[b] ? head_slice_next[b] : '0;
      end

      for (int s = 0; s < NUM_SLICES; s++) begin
        if (backlog[s]) begin
          ahead_backlog[s] = ahead_arrived[0][s] || ahead_arrived[1][s];
        end else begin
          ahead_backlog[s] = ahead_arrived[0][s] && ahead_arrived[1][s];
        end
      end

      conflict_ahead[k] = ahead_present[0] && ahead_present[1] &&
                          (ahead_slice[0] & ahead_slice[1] & ahead_backlog) != '0;
      ready_ahead[0][k] = !(conflict_ahead[k] && turn_next);
      ready_ahead[1][k] = !(conflict_ahead[k] && !turn_next);
    end

    for (int v = 0; v < 4; v++) begin
      for (int b = 0; b < 2; b++) begin
        ready_by_valid[b][v] = ready_ahead[b][2'(v) & node_rsp_ready];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_q <= '0;
      turn_q <= 1'b0;
      ready_ahead_q <= '0;
    end else begin
      backlog_q <= backlog;
      turn_q <= turn_next;
      ready_ahead_q <= ready_by_valid;
    end
  end

  // Stages 2 to 4
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                  stage2_valid_q;
    logic [NUM_SLICES-1:0] stage2_slice_q;
    logic [SLOT_BITS-1:0]  stage2_slot_q;
    logic [NODE_BITS-1:0]  stage2_data_q;
    logic                  stage2_clk;
    logic                  stage3_valid_q;
    logic [NUM_SLICES-1:0] stage3_slice_q;
    logic [SLOT_BITS-1:0]  stage3_slot_q;
    logic [NODE_BITS-1:0]  stage3_data_q;
    logic                  stage3_clk;

    btu_clock_gate u_stage2_gate (
      .clk    (clk),
      .en     (stage1_valid[b]),
      .test_en(scan_en),
      .gclk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      stage2_slice_q <= head_slice[b];
      stage2_slot_q <= head_slot[b];
      stage2_data_q <= rsp_data_q[b];
    end

    btu_clock_gate u_stage3_gate (
      .clk    (clk),
      .en     (stage2_valid_q),
      .test_en(scan_en),
      .gclk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
      stage3_slice_q <= stage2_slice_q;
      stage3_slot_q <= stage2_slot_q;
      stage3_data_q <= stage2_data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage2_valid_q <= 1'b0;
        stage3_valid_q <= 1'b0;
      end else begin
        stage2_valid_q <= stage1_valid[b];
        stage3_valid_q <= stage2_valid_q;
      end
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic [ROWS-1:0]      stage4_valid_q;
      logic [SLOT_BITS-1:0] stage4_slot_q;
      logic [NODE_BITS-1:0] stage4_data_q;
      logic [ROWS-1:0]      column_hit;
      logic                 stage4_clk;

      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign column_hit[r] = stage3_valid_q && stage3_slice_q[r * COLUMNS + c];
      end

      btu_clock_gate u_stage4_gate (
        .clk    (clk),
        .en     (column_hit != '0),
        .test_en(scan_en),
        .gclk   (stage4_clk)
      );

      always_ff @(posedge stage4_clk) begin
        stage4_slot_q <= stage3_slot_q;
        stage4_data_q <= stage3_data_q;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage4_valid_q <= '0;
        end else begin
          stage4_valid_q <= column_hit;
        end
      end

      for (genvar r = 0; r < ROWS; r++) begin : g_slice
        assign nrsp_valid[b][r * COLUMNS + c] = stage4_valid_q[r];
        assign nrsp_slot[b][r * COLUMNS + c] = stage4_slot_q;
        assign nrsp_data[b][r * COLUMNS + c] = stage4_data_q;
      end
    end
  end

  // Checks

  // A response taken at the block port in cycle t is on the slice outputs here
  // in cycle t + 4. We count stage 5 as the next edge, because the slice port
  // register takes these outputs at every edge with no enable.
  for (genvar b = 0; b < 2; b++) begin : g_check_bank
    logic accept;

    assign accept = node_rsp_valid[b] && node_rsp_ready[b];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> candidate_present[b]);

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check_slice
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) |->
          nrsp_valid[b][s] == $past(accept && candidate_slice[b][s], 4));

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        nrsp_valid[b][s] |-> nrsp_slot[b][s] == $past(candidate_slot[b], 4) &&
                             nrsp_data[b][s] == $past(node_rsp_data[b], 4));
    end
  end

  // The ready chosen a cycle ahead must hold a bank exactly when the two
  // candidates of this cycle meet at a slice that can take one response
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    conflict == (candidate_present[0] && candidate_present[1] &&
                 (candidate_slice[0] & candidate_slice[1] & backlog) != '0));

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check_take
    logic [1:0] taken;

    assign taken = 2'(node_rsp_valid[0] && node_rsp_ready[0] && candidate_slice[0][s]) +
                   2'(node_rsp_valid[1] && node_rsp_ready[1] && candidate_slice[1][s]);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) taken <= 2'd2 - 2'(backlog[s]));
  end

endmodule
