// One traversal slice with 64 beam slots. Beams enter through the beam table and node responses
// through the node buffer. Each visit then runs a pipeline of fixed length through the node
// transform, the child tests and the split-and-descend unit, and retires with its next stack entry
// and node request. Every port has a register on the slice side.
module btu_slice
  import btu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Configuration
  input  logic [LIMIT_BITS-1:0]        cfg_quad_limit,
  input  logic [LIMIT_BITS-1:0]        cfg_ray_limit,

  // Beams
  input  logic                         bm_valid,
  input  logic                         bm_last,
  input  logic [BEAT_BITS-1:0]         bm_data,
  output logic                         bm_credit,

  // Node requests
  output logic                         rq0_valid,
  output logic [INDEX_BITS-1:0]        rq0_node,
  output logic [SLOT_BITS-1:0]         rq0_slot,
  input  logic                         rq0_credit,
  output logic                         rq1_valid,
  output logic [INDEX_BITS-1:0]        rq1_node,
  output logic [SLOT_BITS-1:0]         rq1_slot,
  input  logic                         rq1_credit,

  // Node responses
  input  logic                         nrsp0_valid,
  input  logic [SLOT_BITS-1:0]         nrsp0_slot,
  input  logic [NODE_BITS-1:0]         nrsp0_data,
  input  logic                         nrsp1_valid,
  input  logic [SLOT_BITS-1:0]         nrsp1_slot,
  input  logic [NODE_BITS-1:0]         nrsp1_data,

  // Leaf records and hand-offs
  output logic                         lf_valid,
  output logic [LEAF_BITS-1:0]         lf_data,
  input  logic                         lf_credit,
  output logic                         ho_valid,
  output logic [HANDOFF_BITS-1:0]      ho_data,
  input  logic                         ho_credit,

  // Events
  output logic                         ev_split,
  output logic                         ev_overflow
);

  localparam int CONTEXT_AT = 2;
  localparam int TEST_AT = CONTEXT_AT + XFORM_LAT;
  localparam int TEST_STAGE = (TEST_AT - CONTEXT_AT) / VISIT_GAP;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Port registers
  logic [LIMIT_BITS-1:0] quad_limit;
  logic [LIMIT_BITS-1:0] ray_limit;
  logic                  beat_valid;
  logic                  beat_last;
  logic [BEAT_BITS-1:0]  beat_data;

  always_ff @(posedge clk) begin
    quad_limit <= cfg_quad_limit;
    ray_limit <= cfg_ray_limit;
    beat_last <= bm_last;
    beat_data <= bm_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bm_valid;
    end
  end

  // Beam table
  logic                    admit;
  logic [SLOT_BITS-1:0]    admit_slot;
  logic                    visit_start;
  logic [SLOT_BITS-1:0]    visit_slot;
  logic [BEAT_BITS-1:0]    beam_planes;
  logic [95:0]             beam_apex;
  logic [MASK_BITS-1:0]    beam_mask;
  logic [BEAM_ID_BITS-1:0] beam_id;
  logic [15:0]             beam_tmax;
  logic [5:0]              beam_dir;

  btu_beam_table u_beam_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .admit      (admit),
    .admit_slot (admit_slot),
    .read_valid (visit_start),
    .read_slot  (visit_slot),
    .beam_planes(beam_planes),
    .beam_apex  (beam_apex),
    .beam_mask  (beam_mask),
    .beam_id    (beam_id),
    .beam_tmax  (beam_tmax),
    .beam_dir   (beam_dir)
  );

  // Node buffer
  logic                  rsp_write;
  logic [SLOT_BITS-1:0]  rsp_slot;
  logic [2:0]            rsp_leaf_count;
  logic [2:0]            rsp_internal_count;
  logic [287:0]          node_boxes;
  logic [47:0]           node_meta;
  logic [95:0]           node_origin;
  logic [4:0]            node_exp;
  logic [INDEX_BITS-1:0] node_base;

  btu_node_buf u_node_buf (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .nrsp0_valid         (nrsp0_valid),
    .nrsp0_slot          (nrsp0_slot),
    .nrsp0_data          (nrsp0_data),
    .nrsp1_valid         (nrsp1_valid),
    .nrsp1_slot          (nrsp1_slot),
    .nrsp1_data          (nrsp1_data),
    .write_valid         (rsp_write),
    .write_slot          (rsp_slot),
    .write_leaf_count    (rsp_leaf_count),
    .write_internal_count(rsp_internal_count),
    .read_valid          (visit_start),
    .read_slot           (visit_slot),
    .node_boxes          (node_boxes),
    .node_meta           (node_meta),
    .node_origin         (node_origin),
    .node_exp            (node_exp),
    .node_base           (node_base)
  );

  // Slot control
  logic [4:0]              leaf_avail_next;
  logic [3:0]              job_avail_next;
  logic                    reserve_valid;
  logic [2:0]              reserve_leaf;
  logic [2:0]              reserve_job;
  logic                    split_event;
  logic                    ctx_valid;
  logic [SLOT_BITS-1:0]    ctx_slot;
  logic [INDEX_BITS-1:0]   ctx_node;
  logic [NEAR_BITS-1:0]    ctx_near;
  logic [SUBTILE_BITS-1:0] ctx_subtile;
  logic                    ctx_mask_nonzero;
  logic                    ctx_ray;
  logic [3:0]              ctx_quad_rest;
  logic [4:0]              ctx_depth;
  logic [2:0]              ctx_reserve_leaf;
  logic [2:0]              ctx_reserve_job;
  logic                    retire_valid;
  logic                    retire_end;
  logic [SLOT_BITS-1:0]    retire_slot;
  logic [ENTRY_BITS-1:0]   retire_entry;
  logic [4:0]              retire_depth;
  logic [1:0]              req_credit_ok;
  logic                    req_valid;
  logic                    req_direct;
  logic [SLOT_BITS-1:0]    req_slot;
  logic [INDEX_BITS-1:0]   req_node;

  btu_slot_ctrl u_slot_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_quad_limit    (quad_limit),
    .cfg_ray_limit     (ray_limit),
    .admit             (admit),
    .admit_root        (beat_data[BEAM_ROOT-BEAT_BITS +: INDEX_BITS]),
    .admit_mask        (beat_data[BEAM_MASK-BEAT_BITS +: MASK_BITS]),
    .admit_slot        (admit_slot),
    .rsp_write         (rsp_write),
    .rsp_slot          (rsp_slot),
    .rsp_leaf_count    (rsp_leaf_count),
    .rsp_internal_count(rsp_internal_count),
    .leaf_avail_next   (leaf_avail_next),
    .job_avail_next    (job_avail_next),
    .visit_start       (visit_start),
    .visit_slot        (visit_slot),
    .reserve_valid     (reserve_valid),
    .reserve_leaf      (reserve_leaf),
    .reserve_job       (reserve_job),
    .split_event       (split_event),
    .ctx_valid         (ctx_valid),
    .ctx_slot          (ctx_slot),
    .ctx_node          (ctx_node),
    .ctx_near          (ctx_near),
    .ctx_subtile       (ctx_subtile),
    .ctx_mask_nonzero  (ctx_mask_nonzero),
    .ctx_ray           (ctx_ray),
    .ctx_quad_rest     (ctx_quad_rest),
    .ctx_depth         (ctx_depth),
    .ctx_reserve_leaf  (ctx_reserve_leaf),
    .ctx_reserve_job   (ctx_reserve_job),
    .retire_valid      (retire_valid),
    .retire_end        (retire_end),
    .retire_slot       (retire_slot),
    .retire_entry      (retire_entry),
    .retire_depth      (retire_depth),
    .req_credit_ok     (req_credit_ok),
    .req_valid         (req_valid),
    .req_direct        (req_direct),
    .req_slot          (req_slot),
    .req_node          (req_node)
  );

  // Node transform
  logic [239:0] xform_normal;
  logic [123:0] xform_offset;
  logic [35:0]  xform_apex;

  btu_node_xform u_node_xform (
    .clk       (clk),
    .in_valid  (ctx_valid),
    .in_planes (beam_planes),
    .in_subtile(ctx_subtile),
    .in_apex   (beam_apex),
    .in_origin (node_origin),
    .in_exp    (node_exp),
    .out_valid (),
    .out_normal(xform_normal),
    .out_offset(xform_offset),
    .out_apex  (xform_apex)
  );

  // Child-test operands
  // The node and beam fields wait for the transform in registers that each hold a visit for
  // VISIT_GAP cycles.
  typedef struct packed {
    logic [287:0] boxes;
    logic [47:0]  meta;
    logic [4:0]   exp;
    logic [15:0]  tmax;
    logic [5:0]   dir;
    logic         mask_nonzero;
  } test_operands_t;

  logic [TEST_AT:CONTEXT_AT] visit_at;
  test_operands_t            operands [TEST_STAGE+1];

  assign visit_at[CONTEXT_AT] = ctx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_at[TEST_AT:CONTEXT_AT+1] <= '0;
    end else begin
      visit_at[TEST_AT:CONTEXT_AT+1] <= visit_at[TEST_AT-1:CONTEXT_AT];
    end
  end

  assign operands[0] = '{boxes: node_boxes, meta: node_meta, exp: node_exp, tmax: beam_tmax,
                         dir: beam_dir, mask_nonzero: ctx_mask_nonzero};

  for (genvar k = 1; k <= TEST_STAGE; k++) begin : g_operands
    logic           stage_clk;
    test_operands_t stage_q;

    btu_clock_gate u_gate (
      .clk    (clk),
      .en     (visit_at[CONTEXT_AT - 1 + k*VISIT_GAP]),
      .test_en(scan_en),
      .gclk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= operands[k-1];
    end

    assign operands[k] = stage_q;
  end

  // Child tests
  logic [5:0]  test_survive;
  logic [95:0] test_near;

  btu_child_test u_child_test (
    .clk            (clk),
    .in_valid       (visit_at[TEST_AT]),
    .in_normal      (xform_normal),
    .in_offset      (xform_offset),
    .in_apex        (xform_apex),
    .in_dir         (operands[TEST_STAGE].dir),
    .in_exp         (operands[TEST_STAGE].exp),
    .in_tmax        (operands[TEST_STAGE].tmax),
    .in_boxes       (operands[TEST_STAGE].boxes),
    .in_meta        (operands[TEST_STAGE].meta),
    .in_mask_nonzero(operands[TEST_STAGE].mask_nonzero),
    .out_valid      (),
    .out_survive    (test_survive),
    .out_near       (test_near)
  );

  // Split and descend
  logic                    leaf_write;
  logic [2:0]              leaf_count;
  logic [2:0]              leaf_release;
  logic [INDEX_BITS-1:0]   leaf_base;
  logic [MASK_BITS-1:0]    leaf_mask;
  logic [BEAM_ID_BITS-1:0] leaf_beam;
  logic [SUBTILE_BITS-1:0] leaf_subtile;
  logic [17:0]             leaf_child;
  logic [17:0]             leaf_tris;
  logic [95:0]             leaf_near;
  logic                    leaf_last;
  logic                    leaf_empty;
  logic                    job_write;
  logic [2:0]              job_count;
  logic [2:0]              job_release;
  logic [INDEX_BITS-1:0]   job_base;
  logic [MASK_BITS-1:0]    job_mask;
  logic [BEAM_ID_BITS-1:0] job_beam;
  logic                    job_cause;
  logic [17:0]             job_child;
  logic [95:0]             job_near;
  logic                    stack_window;
  logic [SLOT_BITS-1:0]    stack_slot;
  logic [3:0]              stack_write;
  logic [15:0]             stack_write_index;
  logic [4*ENTRY_BITS-1:0] stack_write_entry;
  logic                    stack_read;
  logic [3:0]              stack_read_index;
  logic [ENTRY_BITS-1:0]   stack_read_entry;

  btu_split_descend u_split_descend (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ctx_valid        (ctx_valid),
    .ctx_slot         (ctx_slot),
    .ctx_node         (ctx_node),
    .ctx_near         (ctx_near),
    .ctx_subtile      (ctx_subtile),
    .ctx_ray          (ctx_ray),
    .ctx_quad_rest    (ctx_quad_rest),
    .ctx_depth        (ctx_depth),
    .ctx_reserve_leaf (ctx_reserve_leaf),
    .ctx_reserve_job  (ctx_reserve_job),
    .node_base        (node_base),
    .node_meta        (node_meta),
    .beam_mask        (beam_mask),
    .beam_id          (beam_id),
    .test_survive     (test_survive),
    .test_near        (test_near),
    .leaf_write       (leaf_write),
    .leaf_count       (leaf_count),
    .leaf_release     (leaf_release),
    .leaf_base        (leaf_base),
    .leaf_mask        (leaf_mask),
    .leaf_beam        (leaf_beam),
    .leaf_subtile     (leaf_subtile),
    .leaf_child       (leaf_child),
    .leaf_tris        (leaf_tris),
    .leaf_near        (leaf_near),
    .leaf_last        (leaf_last),
    .leaf_empty       (leaf_empty),
    .job_write        (job_write),
    .job_count        (job_count),
    .job_release      (job_release),
    .job_base         (job_base),
    .job_mask         (job_mask),
    .job_beam         (job_beam),
    .job_cause        (job_cause),
    .job_child        (job_child),
    .job_near         (job_near),
    .stack_window     (stack_window),
    .stack_slot       (stack_slot),
    .stack_write      (stack_write),
    .stack_write_index(stack_write_index),
    .stack_write_entry(stack_write_entry),
    .stack_read       (stack_read),
    .stack_read_index (stack_read_index),
    .stack_read_entry (stack_read_entry),
    .retire_valid     (retire_valid),
    .retire_end       (retire_end),
    .retire_slot      (retire_slot),
    .retire_entry     (retire_entry),
    .retire_depth     (retire_depth)
  );

  // Stack
  btu_stack u_stack (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot       (stack_slot),
    .write      (stack_write),
    .write_index(stack_write_index),
    .write_entry(stack_write_entry),
    .read       (stack_read),
    .read_index (stack_read_index),
    .read_entry (stack_read_entry)
  );

  // Node requests
  btu_req_issue u_req_issue (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_slot  (req_slot),
    .req_node  (req_node),
    .credit_ok (req_credit_ok),
    .rq0_valid (rq0_valid),
    .rq0_node  (rq0_node),
    .rq0_slot  (rq0_slot),
    .rq0_credit(rq0_credit),
    .rq1_valid (rq1_valid),
    .rq1_node  (rq1_node),
    .rq1_slot  (rq1_slot),
    .rq1_credit(rq1_credit)
  );

  // Output queues
  logic overflow_event;

  btu_out_queue u_out_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reserve_valid  (reserve_valid),
    .reserve_leaf   (reserve_leaf),
    .reserve_job    (reserve_job),
    .leaf_avail_next(leaf_avail_next),
    .job_avail_next (job_avail_next),
    .leaf_write     (leaf_write),
    .leaf_count     (leaf_count),
    .leaf_release   (leaf_release),
    .leaf_base      (leaf_base),
    .leaf_mask      (leaf_mask),
    .leaf_beam      (leaf_beam),
    .leaf_subtile   (leaf_subtile),
    .leaf_child     (leaf_child),
    .leaf_tris      (leaf_tris),
    .leaf_near      (leaf_near),
    .leaf_last      (leaf_last),
    .leaf_empty     (leaf_empty),
    .job_write      (job_write),
    .job_count      (job_count),
    .job_release    (job_release),
    .job_base       (job_base),
    .job_mask       (job_mask),
    .job_beam       (job_beam),
    .job_cause      (job_cause),
    .job_child      (job_child),
    .job_near       (job_near),
    .lf_valid       (lf_valid),
    .lf_data        (lf_data),
    .lf_credit      (lf_credit),
    .ho_valid       (ho_valid),
    .ho_data        (ho_data),
    .ho_credit      (ho_credit),
    .overflow_event (overflow_event)
  );

  // Credit and event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_credit <= 1'b0;
      ev_split <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      bm_credit <= retire_valid && retire_end;
      ev_split <= split_event;
      ev_overflow <= overflow_event;
    end
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Visit loop bound
  // A visit is uncontended when its response is written into the node buffer in the cycle it sits in
  // the port register, the visit starts in the next cycle, and at retire its next request goes
  // straight into a request register because no other slot waits for one and the bank has a credit.
  // For such a visit, the cycles from the response in the port register to the next request in the
  // request register must not exceed 12 + PASSES.
  localparam int LOOP_BOUND = 12 + PASSES;

  int unsigned          cycle;
  int unsigned          arrival [SLOTS];
  logic [SLOTS-1:0]     uncontended;
  logic [1:0]           port_seen;
  logic [SLOT_BITS-1:0] port_slot [2];
  logic [1:0]           direct_sent;
  int unsigned          loop_checks;
  int unsigned          loop_longest;

  always_ff @(posedge clk) begin
    port_slot[0] <= nrsp0_slot;
    port_slot[1] <= nrsp1_slot;
    if (!rst_n) begin
      cycle <= 0;
      port_seen <= '0;
      direct_sent <= '0;
      uncontended <= '0;
    end else begin
      cycle <= cycle + 1;
      port_seen <= {nrsp1_valid, nrsp0_valid};
      direct_sent[0] <= req_valid && req_direct && !req_node[0];
      direct_sent[1] <= req_valid && req_direct && req_node[0];
      for (int b = 0; b < 2; b++) begin
        if (port_seen[b]) begin
          arrival[port_slot[b]] <= cycle;
          uncontended[port_slot[b]] <= rsp_write && (rsp_slot == port_slot[b]);
        end
      end
      if (visit_start && (arrival[visit_slot] != cycle - 1)) begin
        uncontended[visit_slot] <= 1'b0;
      end
      if (req_valid && !req_direct) begin
        uncontended[req_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_checks <= 0;
      loop_longest <= 0;
    end else begin
      if (rq0_valid && direct_sent[0] && uncontended[rq0_slot]) begin
        loop_checks <= loop_checks + 1;
        if (cycle - arrival[rq0_slot] > loop_longest) begin
          loop_longest <= cycle - arrival[rq0_slot];
        end
      end else if (rq1_valid && direct_sent[1] && uncontended[rq1_slot]) begin
        loop_checks <= loop_checks + 1;
        if (cycle - arrival[rq1_slot] > loop_longest) begin
          loop_longest <= cycle - arrival[rq1_slot];
        end
      end
    end
  end

  a_visit_loop_bank0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rq0_valid && direct_sent[0] && uncontended[rq0_slot] |-> cycle - arrival[rq0_slot] <= LOOP_BOUND);
  a_visit_loop_bank1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rq1_valid && direct_sent[1] && uncontended[rq1_slot] |-> cycle - arrival[rq1_slot] <= LOOP_BOUND);

  // Stack use
  a_push_or_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (stack_read || $past(stack_read)) |-> (stack_write == '0));
  a_windows_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    stack_window |=> !stack_window);
  a_access_in_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (stack_read || (stack_write != '0)) |-> stack_window || $past(stack_window));
`endif

endmodule
