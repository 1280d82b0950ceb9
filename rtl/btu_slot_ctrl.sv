// Slot control for the 64 beam slots of a slice. Each slot holds its current stack entry, its stack
// depth, the split decisions and queue reservations of its next visit, and a state (FREE, WAIT_REQ,
// WAIT_RSP, READY, BUSY). Visits start in round-robin order over READY slots whose reservations fit,
// and node requests leave in round-robin order over waiting slots, one per cycle, or straight from a
// retiring visit when none waits. The split decisions are taken as an entry is written, with the
// configuration of that cycle, and the visit keeps them.
module btu_slot_ctrl
  import btu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LIMIT_BITS-1:0]   cfg_quad_limit,
  input  logic [LIMIT_BITS-1:0]   cfg_ray_limit,

  // Admission
  input  logic                    admit,
  input  logic [INDEX_BITS-1:0]   admit_root,
  input  logic [MASK_BITS-1:0]    admit_mask,
  output logic [SLOT_BITS-1:0]    admit_slot,

  // Node buffer writes
  input  logic                    rsp_write,
  input  logic [SLOT_BITS-1:0]    rsp_slot,
  input  logic [2:0]              rsp_leaf_count,
  input  logic [2:0]              rsp_internal_count,

  // Queue room
  input  logic [4:0]              leaf_avail_next,
  input  logic [3:0]              job_avail_next,

  // Visit start
  output logic                    visit_start,
  output logic [SLOT_BITS-1:0]    visit_slot,
  output logic                    reserve_valid,
  output logic [2:0]              reserve_leaf,
  output logic [2:0]              reserve_job,
  output logic                    split_event,

  // Visit context
  output logic                    ctx_valid,
  output logic [SLOT_BITS-1:0]    ctx_slot,
  output logic [INDEX_BITS-1:0]   ctx_node,
  output logic [NEAR_BITS-1:0]    ctx_near,
  output logic [SUBTILE_BITS-1:0] ctx_subtile,
  output logic                    ctx_mask_nonzero,
  output logic                    ctx_ray,
  output logic [3:0]              ctx_quad_rest,
  output logic [4:0]              ctx_depth,
  output logic [2:0]              ctx_reserve_leaf,
  output logic [2:0]              ctx_reserve_job,

  // Retire
  input  logic                    retire_valid,
  input  logic                    retire_end,
  input  logic [SLOT_BITS-1:0]    retire_slot,
  input  logic [ENTRY_BITS-1:0]   retire_entry,
  input  logic [4:0]              retire_depth,

  // Node requests
  input  logic [1:0]              req_credit_ok,
  output logic                    req_valid,
  output logic                    req_direct,
  output logic [SLOT_BITS-1:0]    req_slot,
  output logic [INDEX_BITS-1:0]   req_node
);

  typedef enum logic [2:0] {
    FREE,
    WAIT_REQ,
    WAIT_RSP,
    READY,
    BUSY
  } slot_state_t;

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total += 5'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [15:0] quadrant_bits(input logic [MASK_BITS-1:0] mask, input int quadrant);
    logic [15:0] bits;
    for (int row = 0; row < 4; row++) begin
      bits[4*row +: 4] = mask[8*(row + 4*(quadrant/2)) + 4*(quadrant%2) +: 4];
    end
    return bits;
  endfunction

  function automatic logic [SLOTS-1:0] lowest_set(input logic [SLOTS-1:0] bits);
    return bits & (~bits + SLOTS'(1));
  endfunction

  function automatic logic [SLOTS-1:0] round_robin(input logic [SLOTS-1:0] request,
                                                   input logic [SLOT_BITS-1:0] last);
    logic [SLOTS-1:0] after_last;
    after_last = request & ~((SLOTS'(2) << last) - SLOTS'(1));
    return (after_last != '0) ? lowest_set(after_last) : lowest_set(request);
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] one_hot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (one_hot[s]) begin
        index |= SLOT_BITS'(s);
      end
    end
    return index;
  endfunction

  // Slot state
  slot_state_t      slot_state [SLOTS];
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] waiting_slots;
  logic [SLOTS-1:0] ready_slots;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_slots[s] = (slot_state[s] == FREE);
      waiting_slots[s] = (slot_state[s] == WAIT_REQ);
      ready_slots[s] = (slot_state[s] == READY);
    end
  end

  // Entry write port
  // A retiring visit or an admission loads the entry register, and the slot takes the entry and its
  // split decisions from there one cycle later. A retire has the port first. An admission that meets
  // one waits a cycle in the pending register, and since retires and admissions are each at least two
  // cycles apart, one register is enough.
  logic                  retire_write;
  logic [SLOTS-1:0]      admit_grant;
  logic                  pending_valid;
  logic [SLOT_BITS-1:0]  pending_slot;
  logic [INDEX_BITS-1:0] pending_root;
  logic [MASK_BITS-1:0]  pending_mask;
  logic                  pending_load;
  logic                  entry_load;
  logic [MASK_BITS-1:0]  load_mask;
  logic                  entry_valid;
  logic [SLOT_BITS-1:0]  entry_slot;
  logic [INDEX_BITS-1:0] entry_node;
  logic                  entry_level;
  logic [1:0]            entry_quad;
  logic [NEAR_BITS-1:0]  entry_near;
  logic [4:0]            entry_depth;
  logic [4:0]            entry_count [4];
  logic                  entry_requested;

  assign admit_grant = lowest_set(free_slots);
  assign admit_slot = encode(admit_grant);
  assign retire_write = retire_valid && !retire_end;
  assign pending_load = admit && (retire_write || pending_valid);
  assign entry_load = retire_write || pending_valid || admit;
  assign load_mask = retire_write ? retire_entry[ENTRY_MASK +: MASK_BITS] :
                     pending_valid ? pending_mask : admit_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load || (pending_valid && retire_write);
      entry_valid <= entry_load;
    end
  end

  logic pending_clk;
  logic entry_clk;

  btu_clock_gate u_pending_gate (
    .clk    (clk),
    .en     (pending_load),
    .test_en(scan_en),
    .gclk   (pending_clk)
  );

  btu_clock_gate u_entry_gate (
    .clk    (clk),
    .en     (entry_load),
    .test_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_slot <= admit_slot;
    pending_root <= admit_root;
    pending_mask <= admit_mask;
  end

  always_ff @(posedge entry_clk) begin
    if (retire_write) begin
      entry_slot <= retire_slot;
      entry_node <= retire_entry[ENTRY_NODE +: INDEX_BITS];
      entry_level <= retire_entry[ENTRY_SUBTILE + 4];
      entry_quad <= retire_entry[ENTRY_SUBTILE +: 2];
      entry_near <= retire_entry[ENTRY_NEAR +: NEAR_BITS];
      entry_depth <= retire_depth;
    end else begin
      entry_slot <= pending_valid ? pending_slot : admit_slot;
      entry_node <= pending_valid ? pending_root : admit_root;
      entry_level <= 1'b0;
      entry_quad <= 2'd0;
      entry_near <= '0;
      entry_depth <= '0;
    end
    for (int q = 0; q < 4; q++) begin
      entry_count[q] <= count16(quadrant_bits(load_mask, q));
    end
    entry_requested <= retire_write && req_direct;
  end

  // Split decisions
  logic [3:0] entry_nonzero;
  logic [2:0] entry_quads;
  logic [6:0] entry_rays;
  logic [1:0] entry_first;
  logic [4:0] entry_room;
  logic       split_now;
  logic [6:0] visit_rays;
  logic       ray_now;
  logic [4:0] free_now;
  logic [2:0] slack_now;
  logic [3:0] rest_now;

  always_comb begin
    entry_quads = '0;
    entry_rays = '0;
    entry_first = '0;
    for (int q = 3; q >= 0; q--) begin
      entry_nonzero[q] = (entry_count[q] != '0);
      entry_quads += 3'(entry_nonzero[q]);
      entry_rays += 7'(entry_count[q]);
      if (entry_nonzero[q]) begin
        entry_first = 2'(q);
      end
    end
    entry_room = 5'(STACK_DEPTH) - entry_depth;
    split_now = !entry_level && (entry_rays != '0) && (entry_rays <= cfg_quad_limit) &&
                (entry_room >= 5'(entry_quads) - 5'd1);
    visit_rays = split_now ? 7'(entry_count[entry_first]) : entry_rays;
    ray_now = (visit_rays <= cfg_ray_limit);
    free_now = split_now ? entry_room - 5'(entry_quads) + 5'd1 : entry_room;
    if (ray_now) begin
      slack_now = 3'd0;
    end else if (free_now >= 5'd6) begin
      slack_now = 3'd7;
    end else begin
      slack_now = 3'(free_now) + 3'd1;
    end
    rest_now = entry_nonzero & ~(4'b1 << entry_first);
  end

  // Per-slot storage
  // No ray mask is kept, because an entry's mask is always the beam mask cut to the entry's sub-tile.
  // The job reservation of a visit is its internal children minus slack, where slack is 0 for a ray
  // split and otherwise one more than the free stack entries after the quadrant pushes.
  logic [INDEX_BITS-1:0] slot_node [SLOTS];
  logic                  slot_level [SLOTS];
  logic [1:0]            slot_quad [SLOTS];
  logic [NEAR_BITS-1:0]  slot_near [SLOTS];
  logic [4:0]            slot_depth [SLOTS];
  logic                  slot_split [SLOTS];
  logic                  slot_ray [SLOTS];
  logic [2:0]            slot_slack [SLOTS];
  logic [1:0]            slot_first [SLOTS];
  logic [3:0]            slot_rest [SLOTS];
  logic                  slot_nonzero [SLOTS];
  logic [2:0]            slot_leaf_need [SLOTS];
  logic [2:0]            slot_job_need [SLOTS];
  logic [2:0]            leaf_need_now;
  logic [2:0]            job_need_now;
  logic [2:0]            rsp_slack;

  assign rsp_slack = slot_slack[rsp_slot];
  assign leaf_need_now = (rsp_leaf_count == 3'd0) ? 3'd1 : rsp_leaf_count;
  assign job_need_now = (rsp_internal_count > rsp_slack) ? rsp_internal_count - rsp_slack : 3'd0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  slot_clk;
    logic [INDEX_BITS-1:0] node_q;
    logic                  level_q;
    logic [1:0]            quad_q;
    logic [NEAR_BITS-1:0]  near_q;
    logic [4:0]            depth_q;
    logic                  split_q;
    logic                  ray_q;
    logic [2:0]            slack_q;
    logic [1:0]            first_q;
    logic [3:0]            rest_q;
    logic                  nonzero_q;
    logic [2:0]            leaf_need_q;
    logic [2:0]            job_need_q;

    btu_clock_gate u_slot_gate (
      .clk    (clk),
      .en     (entry_valid && (entry_slot == SLOT_BITS'(s))),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      node_q <= entry_node;
      level_q <= entry_level;
      quad_q <= entry_quad;
      near_q <= entry_near;
      depth_q <= entry_depth;
      split_q <= split_now;
      ray_q <= ray_now;
      slack_q <= slack_now;
      first_q <= entry_first;
      rest_q <= rest_now;
      nonzero_q <= (entry_nonzero != '0);
    end

    always_ff @(posedge clk) begin
      if (rsp_write && (rsp_slot == SLOT_BITS'(s))) begin
        leaf_need_q <= leaf_need_now;
        job_need_q <= job_need_now;
      end
    end

    assign slot_node[s] = node_q;
    assign slot_level[s] = level_q;
    assign slot_quad[s] = quad_q;
    assign slot_near[s] = near_q;
    assign slot_depth[s] = depth_q;
    assign slot_split[s] = split_q;
    assign slot_ray[s] = ray_q;
    assign slot_slack[s] = slack_q;
    assign slot_first[s] = first_q;
    assign slot_rest[s] = rest_q;
    assign slot_nonzero[s] = nonzero_q;
    assign slot_leaf_need[s] = leaf_need_q;
    assign slot_job_need[s] = job_need_q;
  end

  // Visit pick
  // Whether a slot's reservations fit is registered from the next cycle's room, so that the pick
  // starts from registers.
  logic [7:0]           leaf_fits;
  logic [7:0]           job_fits;
  logic [SLOTS-1:0]     fits;
  logic [SLOTS-1:0]     candidates;
  logic [SLOTS-1:0]     visit_grant;
  logic [VISIT_GAP-2:0] recent_starts;
  logic [SLOT_BITS-1:0] last_visit;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      leaf_fits[n] = (leaf_avail_next >= 5'(n));
      job_fits[n] = (job_avail_next >= 4'(n));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rsp_write && (rsp_slot == SLOT_BITS'(s))) begin
        fits[s] <= leaf_fits[leaf_need_now] && job_fits[job_need_now];
      end else begin
        fits[s] <= leaf_fits[slot_leaf_need[s]] && job_fits[slot_job_need[s]];
      end
    end
  end

  assign candidates = ready_slots & fits;
  assign visit_start = (candidates != '0) && (recent_starts == '0) && !rsp_write && !admit;
  assign visit_grant = round_robin(candidates, last_visit);
  assign visit_slot = encode(visit_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_starts <= '0;
      last_visit <= '0;
    end else begin
      recent_starts <= (VISIT_GAP-1)'({recent_starts, visit_start});
      if (visit_start) begin
        last_visit <= visit_slot;
      end
    end
  end

  // Visit read
  logic                    read_valid;
  logic [SLOT_BITS-1:0]    read_slot;
  logic                    read_split;
  logic [SUBTILE_BITS-1:0] read_subtile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= visit_start;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_start) begin
      read_slot <= visit_slot;
    end
  end

  assign read_split = slot_split[read_slot];

  always_comb begin
    if (read_split) begin
      read_subtile = {2'b01, 2'b00, slot_first[read_slot]};
    end else if (slot_level[read_slot]) begin
      read_subtile = {2'b01, 2'b00, slot_quad[read_slot]};
    end else begin
      read_subtile = '0;
    end
  end

  assign reserve_valid = read_valid;
  assign reserve_leaf = slot_leaf_need[read_slot];
  assign reserve_job = slot_job_need[read_slot];
  assign split_event = read_valid && read_split;

  // Context registers
  logic context_clk;

  btu_clock_gate u_context_gate (
    .clk    (clk),
    .en     (read_valid),
    .test_en(scan_en),
    .gclk   (context_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
    end else begin
      ctx_valid <= read_valid;
    end
  end

  always_ff @(posedge context_clk) begin
    ctx_slot <= read_slot;
    ctx_node <= slot_node[read_slot];
    ctx_near <= slot_near[read_slot];
    ctx_subtile <= read_subtile;
    ctx_mask_nonzero <= slot_nonzero[read_slot];
    ctx_ray <= slot_ray[read_slot];
    ctx_quad_rest <= read_split ? slot_rest[read_slot] : 4'b0;
    ctx_depth <= slot_depth[read_slot];
    ctx_reserve_leaf <= reserve_leaf;
    ctx_reserve_job <= reserve_job;
  end

  // Request pick
  logic [SLOTS-1:0]      req_candidates;
  logic [SLOTS-1:0]      req_grant;
  logic [SLOT_BITS-1:0]  req_pick;
  logic [INDEX_BITS-1:0] req_pick_node;
  logic [SLOT_BITS-1:0]  last_req;

  always_comb begin
    req_pick_node = '0;
    for (int s = 0; s < SLOTS; s++) begin
      req_candidates[s] = waiting_slots[s] && req_credit_ok[slot_node[s][0]];
      if (req_grant[s]) begin
        req_pick_node |= slot_node[s];
      end
    end
  end

  assign req_grant = round_robin(req_candidates, last_req);
  assign req_pick = encode(req_grant);
  assign req_direct = retire_write && (waiting_slots == '0) && req_credit_ok[retire_entry[ENTRY_NODE]];
  assign req_valid = req_direct || (req_candidates != '0);
  assign req_slot = req_direct ? retire_slot : req_pick;
  assign req_node = req_direct ? retire_entry[ENTRY_NODE +: INDEX_BITS] : req_pick_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_req <= '0;
    end else if (req_valid) begin
      last_req <= req_slot;
    end
  end

  // State updates
  // The events of one cycle need different states, so no slot sees two of them. A retiring slot
  // stays BUSY until its entry is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= FREE;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (admit && admit_grant[s]) begin
          slot_state[s] <= BUSY;
        end
        if (entry_valid && (entry_slot == SLOT_BITS'(s))) begin
          slot_state[s] <= entry_requested ? WAIT_RSP : WAIT_REQ;
        end
        if (!req_direct && req_grant[s]) begin
          slot_state[s] <= WAIT_RSP;
        end
        if (rsp_write && (rsp_slot == SLOT_BITS'(s))) begin
          slot_state[s] <= READY;
        end
        if (visit_start && visit_grant[s]) begin
          slot_state[s] <= BUSY;
        end
        if (retire_valid && retire_end && (retire_slot == SLOT_BITS'(s))) begin
          slot_state[s] <= FREE;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Checks
  a_admit_has_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    admit |-> (free_slots != '0));
  a_pending_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pending_load |-> !pending_valid);
  a_response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_write |-> (slot_state[rsp_slot] == WAIT_RSP));
  a_retire_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    retire_valid |-> (slot_state[retire_slot] == BUSY));

  // Coverage
  c_split_refused: cover property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    entry_valid && !entry_level && (entry_rays != '0) && (entry_rays <= cfg_quad_limit) && !split_now);
`endif

endmodule
