// Output queues of the slice. A visit writes all its leaf records into the 16-record leaf queue and
// all its hand-off jobs into the 8-job queue in one cycle after its decisions, into room that it
// reserved at visit start. The leaf queue sends one record per cycle, and the hand-off sequencer
// sends the rays of one job at a time in ascending order, one per cycle, both against credits for
// the top's queues.
module btu_out_queue
  import btu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Reservations at visit start
  input  logic                    reserve_valid,
  input  logic [2:0]              reserve_leaf,
  input  logic [2:0]              reserve_job,
  output logic [4:0]              leaf_avail_next,
  output logic [3:0]              job_avail_next,

  // Leaf records of a visit
  input  logic                    leaf_write,
  input  logic [2:0]              leaf_count,
  input  logic [2:0]              leaf_release,
  input  logic [INDEX_BITS-1:0]   leaf_base,
  input  logic [MASK_BITS-1:0]    leaf_mask,
  input  logic [BEAM_ID_BITS-1:0] leaf_beam,
  input  logic [SUBTILE_BITS-1:0] leaf_subtile,
  input  logic [17:0]             leaf_child,
  input  logic [17:0]             leaf_tris,
  input  logic [95:0]             leaf_near,
  input  logic                    leaf_last,
  input  logic                    leaf_empty,

  // Hand-off jobs of a visit
  input  logic                    job_write,
  input  logic [2:0]              job_count,
  input  logic [2:0]              job_release,
  input  logic [INDEX_BITS-1:0]   job_base,
  input  logic [MASK_BITS-1:0]    job_mask,
  input  logic [BEAM_ID_BITS-1:0] job_beam,
  input  logic                    job_cause,
  input  logic [17:0]             job_child,
  input  logic [95:0]             job_near,

  // Ports
  output logic                    lf_valid,
  output logic [LEAF_BITS-1:0]    lf_data,
  input  logic                    lf_credit,
  output logic                    ho_valid,
  output logic [HANDOFF_BITS-1:0] ho_data,
  input  logic                    ho_credit,
  output logic                    overflow_event
);

  localparam int LEAF_PTR_BITS = $clog2(LEAF_QUEUE_DEPTH);
  localparam int JOB_PTR_BITS = $clog2(JOB_QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(OUT_QUEUE_DEPTH + 1);

  // Credit returns
  logic leaf_credit_return;
  logic job_credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_credit_return <= 1'b0;
      job_credit_return <= 1'b0;
    end else begin
      leaf_credit_return <= lf_credit;
      job_credit_return <= ho_credit;
    end
  end

  // Write ports
  // The records and jobs of a visit are padded to eight places so that every queue entry reads a
  // defined value.
  logic [23:0]  leaf_child_pad;
  logic [23:0]  leaf_tris_pad;
  logic [127:0] leaf_near_pad;
  logic [23:0]  job_child_pad;
  logic [127:0] job_near_pad;

  assign leaf_child_pad = {6'b0, leaf_child};
  assign leaf_tris_pad = {6'b0, leaf_tris};
  assign leaf_near_pad = {32'b0, leaf_near};
  assign job_child_pad = {6'b0, job_child};
  assign job_near_pad = {32'b0, job_near};

  // Leaf queue storage
  logic [INDEX_BITS-1:0]   leaf_q_base [LEAF_QUEUE_DEPTH];
  logic [MASK_BITS-1:0]    leaf_q_mask [LEAF_QUEUE_DEPTH];
  logic [BEAM_ID_BITS-1:0] leaf_q_beam [LEAF_QUEUE_DEPTH];
  logic [SUBTILE_BITS-1:0] leaf_q_subtile [LEAF_QUEUE_DEPTH];
  logic [2:0]              leaf_q_child [LEAF_QUEUE_DEPTH];
  logic [2:0]              leaf_q_tris [LEAF_QUEUE_DEPTH];
  logic [NEAR_BITS-1:0]    leaf_q_near [LEAF_QUEUE_DEPTH];
  logic                    leaf_q_last [LEAF_QUEUE_DEPTH];
  logic                    leaf_q_empty [LEAF_QUEUE_DEPTH];
  logic [LEAF_PTR_BITS-1:0] leaf_head;
  logic [LEAF_PTR_BITS-1:0] leaf_tail;
  logic [LEAF_PTR_BITS:0]   leaf_fill;

  for (genvar e = 0; e < LEAF_QUEUE_DEPTH; e++) begin : g_leaf_entry
    logic [LEAF_PTR_BITS-1:0] offset;
    logic                     load;
    logic                     entry_clk;
    logic [INDEX_BITS-1:0]    base_q;
    logic [MASK_BITS-1:0]     mask_q;
    logic [BEAM_ID_BITS-1:0]  beam_q;
    logic [SUBTILE_BITS-1:0]  subtile_q;
    logic [2:0]               child_q;
    logic [2:0]               tris_q;
    logic [NEAR_BITS-1:0]     near_q;
    logic                     last_q;
    logic                     empty_q;

    assign offset = LEAF_PTR_BITS'(e) - leaf_tail;
    assign load = leaf_write && ((LEAF_PTR_BITS+1)'(offset) < (LEAF_PTR_BITS+1)'(leaf_count));

    btu_clock_gate u_gate (
      .clk    (clk),
      .en     (load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base_q <= leaf_base;
      mask_q <= leaf_mask;
      beam_q <= leaf_beam;
      subtile_q <= leaf_subtile;
      child_q <= leaf_child_pad[3*offset[2:0] +: 3];
      tris_q <= leaf_tris_pad[3*offset[2:0] +: 3];
      near_q <= leaf_near_pad[16*offset[2:0] +: 16];
      last_q <= leaf_last && ((LEAF_PTR_BITS+1)'(offset) == (LEAF_PTR_BITS+1)'(leaf_count) - 1'b1);
      empty_q <= leaf_empty;
    end

    assign leaf_q_base[e] = base_q;
    assign leaf_q_mask[e] = mask_q;
    assign leaf_q_beam[e] = beam_q;
    assign leaf_q_subtile[e] = subtile_q;
    assign leaf_q_child[e] = child_q;
    assign leaf_q_tris[e] = tris_q;
    assign leaf_q_near[e] = near_q;
    assign leaf_q_last[e] = last_q;
    assign leaf_q_empty[e] = empty_q;
  end

  // Leaf sending
  logic [CREDIT_BITS-1:0] leaf_credits;
  logic [4:0]             leaf_avail;
  logic                   leaf_send;
  logic [LEAF_BITS-1:0]   leaf_record;

  assign leaf_send = (leaf_fill != '0) && (leaf_credits != '0);

  always_comb begin
    leaf_record = '0;
    leaf_record[LEAF_INDEX +: INDEX_BITS] = leaf_q_base[leaf_head] + INDEX_BITS'(leaf_q_child[leaf_head]);
    leaf_record[LEAF_TRIS +: 3] = leaf_q_tris[leaf_head];
    leaf_record[LEAF_LAST] = leaf_q_last[leaf_head];
    leaf_record[LEAF_EMPTY] = leaf_q_empty[leaf_head];
    leaf_record[LEAF_MASK +: MASK_BITS] = leaf_q_mask[leaf_head];
    leaf_record[LEAF_NEAR +: NEAR_BITS] = leaf_q_near[leaf_head];
    leaf_record[LEAF_BEAM +: BEAM_ID_BITS] = leaf_q_beam[leaf_head];
    leaf_record[LEAF_SUBTILE +: SUBTILE_BITS] = leaf_q_subtile[leaf_head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_head <= '0;
      leaf_tail <= '0;
      leaf_fill <= '0;
      leaf_credits <= CREDIT_BITS'(OUT_QUEUE_DEPTH);
      leaf_avail <= 5'(LEAF_QUEUE_DEPTH);
      lf_valid <= 1'b0;
    end else begin
      if (leaf_write) begin
        leaf_tail <= leaf_tail + LEAF_PTR_BITS'(leaf_count);
      end
      if (leaf_send) begin
        leaf_head <= leaf_head + 1'b1;
      end
      leaf_fill <= leaf_fill + (leaf_write ? (LEAF_PTR_BITS+1)'(leaf_count) : '0) -
                   (LEAF_PTR_BITS+1)'(leaf_send);
      leaf_credits <= leaf_credits + CREDIT_BITS'(leaf_credit_return) - CREDIT_BITS'(leaf_send);
      leaf_avail <= leaf_avail_next;
      lf_valid <= leaf_send;
    end
  end

  // Room not yet reserved
  assign leaf_avail_next = leaf_avail - (reserve_valid ? 5'(reserve_leaf) : 5'd0) +
                           (leaf_write ? 5'(leaf_release) : 5'd0) + 5'(leaf_send);

  always_ff @(posedge clk) begin
    if (leaf_send) begin
      lf_data <= leaf_record;
    end
  end

  // Job queue storage
  logic [INDEX_BITS-1:0]   job_q_base [JOB_QUEUE_DEPTH];
  logic [MASK_BITS-1:0]    job_q_mask [JOB_QUEUE_DEPTH];
  logic [BEAM_ID_BITS-1:0] job_q_beam [JOB_QUEUE_DEPTH];
  logic                    job_q_cause [JOB_QUEUE_DEPTH];
  logic [2:0]              job_q_child [JOB_QUEUE_DEPTH];
  logic [NEAR_BITS-1:0]    job_q_near [JOB_QUEUE_DEPTH];
  logic [JOB_PTR_BITS-1:0] job_head;
  logic [JOB_PTR_BITS-1:0] job_tail;
  logic [JOB_PTR_BITS:0]   job_fill;

  for (genvar e = 0; e < JOB_QUEUE_DEPTH; e++) begin : g_job_entry
    logic [JOB_PTR_BITS-1:0] offset;
    logic                    load;
    logic                    entry_clk;
    logic [INDEX_BITS-1:0]   base_q;
    logic [MASK_BITS-1:0]    mask_q;
    logic [BEAM_ID_BITS-1:0] beam_q;
    logic                    cause_q;
    logic [2:0]              child_q;
    logic [NEAR_BITS-1:0]    near_q;

    assign offset = JOB_PTR_BITS'(e) - job_tail;
    assign load = job_write && ((JOB_PTR_BITS+1)'(offset) < (JOB_PTR_BITS+1)'(job_count));

    btu_clock_gate u_gate (
      .clk    (clk),
      .en     (load),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base_q <= job_base;
      mask_q <= job_mask;
      beam_q <= job_beam;
      cause_q <= job_cause;
      child_q <= job_child_pad[3*offset +: 3];
      near_q <= job_near_pad[16*offset +: 16];
    end

    assign job_q_base[e] = base_q;
    assign job_q_mask[e] = mask_q;
    assign job_q_beam[e] = beam_q;
    assign job_q_cause[e] = cause_q;
    assign job_q_child[e] = child_q;
    assign job_q_near[e] = near_q;
  end

  // Hand-off sequencer
  // The sequencer copies the head job into its own registers in one cycle and sends one ray per
  // cycle from there, so the queue's read mux and the node index adder stay off the send path.
  logic [CREDIT_BITS-1:0]  job_credits;
  logic [3:0]              job_avail;
  logic                    ray_active;
  logic [MASK_BITS-1:0]    rays_left;
  logic [MASK_BITS-1:0]    rays_after;
  logic [INDEX_BITS-1:0]   ray_node;
  logic [NEAR_BITS-1:0]    ray_near;
  logic [BEAM_ID_BITS-1:0] ray_beam;
  logic                    ray_cause;
  logic [5:0]              ray;
  logic                    job_load;
  logic                    ray_send;
  logic                    job_done;
  logic [HANDOFF_BITS-1:0] handoff_record;

  assign job_load = !ray_active && (job_fill != '0);
  assign rays_after = rays_left & (rays_left - 1'b1);
  assign ray_send = ray_active && (job_credits != '0);
  assign job_done = ray_send && (rays_after == '0);
  assign job_avail_next = job_avail - (reserve_valid ? 4'(reserve_job) : 4'd0) +
                          (job_write ? 4'(job_release) : 4'd0) + 4'(job_done);

  always_comb begin
    ray = '0;
    for (int r = MASK_BITS - 1; r >= 0; r--) begin
      if (rays_left[r]) begin
        ray = 6'(r);
      end
    end
  end

  always_comb begin
    handoff_record = '0;
    handoff_record[HANDOFF_INDEX +: INDEX_BITS] = ray_node;
    handoff_record[HANDOFF_RAY +: 6] = ray;
    handoff_record[HANDOFF_NEAR +: NEAR_BITS] = ray_near;
    handoff_record[HANDOFF_BEAM +: BEAM_ID_BITS] = ray_beam;
    handoff_record[HANDOFF_CAUSE] = ray_cause;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_fill <= '0;
      job_credits <= CREDIT_BITS'(OUT_QUEUE_DEPTH);
      job_avail <= 4'(JOB_QUEUE_DEPTH);
      ray_active <= 1'b0;
      ho_valid <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      if (job_write) begin
        job_tail <= job_tail + JOB_PTR_BITS'(job_count);
      end
      if (job_done) begin
        job_head <= job_head + 1'b1;
      end
      ray_active <= job_load || (ray_active && !job_done);
      job_fill <= job_fill + (job_write ? (JOB_PTR_BITS+1)'(job_count) : '0) -
                  (JOB_PTR_BITS+1)'(job_done);
      job_credits <= job_credits + CREDIT_BITS'(job_credit_return) - CREDIT_BITS'(ray_send);
      job_avail <= job_avail_next;
      ho_valid <= ray_send;
      overflow_event <= job_done && ray_cause;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      rays_left <= job_q_mask[job_head];
      ray_node <= job_q_base[job_head] + INDEX_BITS'(job_q_child[job_head]);
      ray_near <= job_q_near[job_head];
      ray_beam <= job_q_beam[job_head];
      ray_cause <= job_q_cause[job_head];
    end else if (ray_send) begin
      rays_left <= rays_after;
    end
    if (ray_send) begin
      ho_data <= handoff_record;
    end
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Checks
  a_leaf_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    leaf_write |-> 32'(leaf_fill) + 32'(leaf_count) <= LEAF_QUEUE_DEPTH);
  a_job_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    job_write |-> 32'(job_fill) + 32'(job_count) <= JOB_QUEUE_DEPTH);
  a_job_rays: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ray_send |-> (rays_left != '0));
  a_leaf_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    leaf_credits <= CREDIT_BITS'(OUT_QUEUE_DEPTH));
  a_job_credits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    job_credits <= CREDIT_BITS'(OUT_QUEUE_DEPTH));
`endif

endmodule
