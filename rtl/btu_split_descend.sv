// Split and descend. The survivor sort ranks a visit's surviving children, and in the next cycle we
// split the ranking into a leaf list and an internal list and take all of the visit's decisions:
// leaf records, hand-off jobs, pushes, and whether the next entry is the nearest survivor, a quadrant
// entry, a pop or the end of the beam. The pushes or the pop fall in a fixed two-cycle stack window
// after that, and the visit retires one cycle later with its next entry.
module btu_split_descend
  import btu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Visit context from slot control
  input  logic                    ctx_valid,
  input  logic [SLOT_BITS-1:0]    ctx_slot,
  input  logic [INDEX_BITS-1:0]   ctx_node,
  input  logic [NEAR_BITS-1:0]    ctx_near,
  input  logic [SUBTILE_BITS-1:0] ctx_subtile,
  input  logic                    ctx_ray,
  input  logic [3:0]              ctx_quad_rest,
  input  logic [4:0]              ctx_depth,
  input  logic [2:0]              ctx_reserve_leaf,
  input  logic [2:0]              ctx_reserve_job,

  // Node and beam fields, in the same cycle as the context
  input  logic [INDEX_BITS-1:0]   node_base,
  input  logic [47:0]             node_meta,
  input  logic [MASK_BITS-1:0]    beam_mask,
  input  logic [BEAM_ID_BITS-1:0] beam_id,

  // Child test results
  input  logic [5:0]              test_survive,
  input  logic [95:0]             test_near,

  // Leaf records
  output logic                    leaf_write,
  output logic [2:0]              leaf_count,
  output logic [2:0]              leaf_release,
  output logic [INDEX_BITS-1:0]   leaf_base,
  output logic [MASK_BITS-1:0]    leaf_mask,
  output logic [BEAM_ID_BITS-1:0] leaf_beam,
  output logic [SUBTILE_BITS-1:0] leaf_subtile,
  output logic [17:0]             leaf_child,
  output logic [17:0]             leaf_tris,
  output logic [95:0]             leaf_near,
  output logic                    leaf_last,
  output logic                    leaf_empty,

  // Hand-off jobs
  output logic                    job_write,
  output logic [2:0]              job_count,
  output logic [2:0]              job_release,
  output logic [INDEX_BITS-1:0]   job_base,
  output logic [MASK_BITS-1:0]    job_mask,
  output logic [BEAM_ID_BITS-1:0] job_beam,
  output logic                    job_cause,
  output logic [17:0]             job_child,
  output logic [95:0]             job_near,

  // Stack
  output logic                    stack_window,
  output logic [SLOT_BITS-1:0]    stack_slot,
  output logic [3:0]              stack_write,
  output logic [15:0]             stack_write_index,
  output logic [4*ENTRY_BITS-1:0] stack_write_entry,
  output logic                    stack_read,
  output logic [3:0]              stack_read_index,
  input  logic [ENTRY_BITS-1:0]   stack_read_entry,

  // Retire
  output logic                    retire_valid,
  output logic                    retire_end,
  output logic [SLOT_BITS-1:0]    retire_slot,
  output logic [ENTRY_BITS-1:0]   retire_entry,
  output logic [4:0]              retire_depth
);

  // Visit stages, counted from the visit start
  localparam int CONTEXT_AT = 2;
  localparam int SORT_AT = CONTEXT_AT + XFORM_LAT + TEST_LAT;
  localparam int DECIDE_AT = SORT_AT + SORT_LAT;
  localparam int WINDOW_AT = DECIDE_AT + 1;
  localparam int RETIRE_AT = WINDOW_AT + 2;
  localparam int HOLD_STAGES = (WINDOW_AT + 1 - CONTEXT_AT) / VISIT_GAP + 1;
  localparam int SORT_STAGE = (SORT_AT - CONTEXT_AT) / VISIT_GAP;
  localparam int DECIDE_STAGE = (DECIDE_AT - CONTEXT_AT) / VISIT_GAP;
  localparam int WINDOW_STAGE = (WINDOW_AT - CONTEXT_AT) / VISIT_GAP;
  localparam int SECOND_STAGE = (WINDOW_AT + 1 - CONTEXT_AT) / VISIT_GAP;

  localparam logic [5:0] QUADRANT_LEVEL = 6'b01_00_00;

  function automatic logic [MASK_BITS-1:0] quadrant_mask(input logic [1:0] quadrant);
    logic [31:0] half;
    half = quadrant[0] ? 32'hf0f0_f0f0 : 32'h0f0f_0f0f;
    return quadrant[1] ? {half, 32'h0} : {32'h0, half};
  endfunction

  // A visit's rays are the beam's rays in its sub-tile.
  function automatic logic [MASK_BITS-1:0] visit_mask(input logic [MASK_BITS-1:0] beam,
                                                      input logic [SUBTILE_BITS-1:0] subtile);
    return subtile[4] ? beam & quadrant_mask(subtile[1:0]) : beam;
  endfunction

  function automatic logic [INDEX_BITS-1:0] child_index(input logic [INDEX_BITS-1:0] base,
                                                        input logic [2:0] child);
    return base + INDEX_BITS'(child);
  endfunction

  // Visit stage valids
  logic [RETIRE_AT:CONTEXT_AT] visit_at;

  assign visit_at[CONTEXT_AT] = ctx_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_at[RETIRE_AT:CONTEXT_AT+1] <= '0;
    end else begin
      visit_at[RETIRE_AT:CONTEXT_AT+1] <= visit_at[RETIRE_AT-1:CONTEXT_AT];
    end
  end

  // Context hold chain
  // Stage k is loaded in the last cycle that stage k-1 holds the visit, and holds it for the
  // next VISIT_GAP cycles, before the next visit can arrive.
  typedef struct packed {
    logic [SLOT_BITS-1:0]    slot;
    logic [INDEX_BITS-1:0]   node;
    logic [MASK_BITS-1:0]    beam_mask;
    logic [NEAR_BITS-1:0]    near_distance;
    logic [SUBTILE_BITS-1:0] subtile;
    logic                    ray;
    logic [3:0]              quad_rest;
    logic [4:0]              depth;
    logic [2:0]              reserve_leaf;
    logic [2:0]              reserve_job;
    logic [INDEX_BITS-1:0]   base;
    logic [BEAM_ID_BITS-1:0] beam;
    logic [17:0]             tris;
    logic [5:0]              leaf;
  } visit_context_t;

  visit_context_t hold [HOLD_STAGES];
  visit_context_t hold_in;

  always_comb begin
    hold_in.slot = ctx_slot;
    hold_in.node = ctx_node;
    hold_in.beam_mask = beam_mask;
    hold_in.near_distance = ctx_near;
    hold_in.subtile = ctx_subtile;
    hold_in.ray = ctx_ray;
    hold_in.quad_rest = ctx_quad_rest;
    hold_in.depth = ctx_depth;
    hold_in.reserve_leaf = ctx_reserve_leaf;
    hold_in.reserve_job = ctx_reserve_job;
    hold_in.base = node_base;
    hold_in.beam = beam_id;
    for (int c = 0; c < CHILDREN; c++) begin
      hold_in.tris[3*c +: 3] = node_meta[8*c + 2 +: 3];
      hold_in.leaf[c] = node_meta[8*c + 1];
    end
  end

  assign hold[0] = hold_in;

  for (genvar k = 1; k < HOLD_STAGES; k++) begin : g_hold
    logic           stage_clk;
    visit_context_t stage_q;

    btu_clock_gate u_gate (
      .clk    (clk),
      .en     (visit_at[CONTEXT_AT - 1 + k*VISIT_GAP]),
      .test_en(scan_en),
      .gclk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= hold[k-1];
    end

    assign hold[k] = stage_q;
  end

  // Survivor sort
  logic [5:0]  sorted_valid;
  logic [17:0] sorted_child;
  logic [5:0]  sorted_leaf;
  logic [95:0] sorted_near;

  btu_survivor_sort u_sort (
    .clk             (clk),
    .in_valid        (visit_at[SORT_AT]),
    .in_survive      (test_survive),
    .in_leaf         (hold[SORT_STAGE].leaf),
    .in_near         (test_near),
    .out_valid       (),
    .out_valid_sorted(sorted_valid),
    .out_child       (sorted_child),
    .out_leaf_sorted (sorted_leaf),
    .out_near_sorted (sorted_near)
  );

  // Leaf and internal lists
  // Every survivor's place in its list is a count of the ranks before it, or for internal survivors
  // without a ray split, of those after it. That list then runs farthest first, which is the order
  // of overflow jobs and of pushes.
  visit_context_t decide_ctx;
  logic [5:0]     leaf_ranks;
  logic [5:0]     inner_ranks;
  logic [2:0]     leaf_place [CHILDREN];
  logic [2:0]     inner_place [CHILDREN];
  logic [2:0]     list_leaf_count;
  logic [17:0]    list_leaf_child;
  logic [95:0]    list_leaf_near;
  logic [2:0]     list_inner_count;
  logic [17:0]    list_inner_child;
  logic [95:0]    list_inner_near;

  assign decide_ctx = hold[DECIDE_STAGE];
  assign leaf_ranks = sorted_valid & sorted_leaf;
  assign inner_ranks = sorted_valid & ~sorted_leaf;

  always_comb begin
    for (int r = 0; r < CHILDREN; r++) begin
      logic [2:0] inner_before;
      logic [2:0] inner_after;

      leaf_place[r] = '0;
      inner_before = '0;
      inner_after = '0;
      for (int o = 0; o < CHILDREN; o++) begin
        if (o < r) begin
          leaf_place[r] += 3'(leaf_ranks[o]);
          inner_before += 3'(inner_ranks[o]);
        end
        if (o > r) begin
          inner_after += 3'(inner_ranks[o]);
        end
      end
      inner_place[r] = decide_ctx.ray ? inner_before : inner_after;
    end

    list_leaf_count = '0;
    list_inner_count = '0;
    for (int r = 0; r < CHILDREN; r++) begin
      list_leaf_count += 3'(leaf_ranks[r]);
      list_inner_count += 3'(inner_ranks[r]);
    end

    list_leaf_child = '0;
    list_leaf_near = '0;
    list_inner_child = '0;
    list_inner_near = '0;
    for (int i = 0; i < CHILDREN; i++) begin
      for (int r = 0; r < CHILDREN; r++) begin
        if (leaf_ranks[r] && (leaf_place[r] == 3'(i))) begin
          list_leaf_child[3*i +: 3] |= sorted_child[3*r +: 3];
          list_leaf_near[16*i +: 16] |= sorted_near[16*r +: 16];
        end
        if (inner_ranks[r] && (inner_place[r] == 3'(i))) begin
          list_inner_child[3*i +: 3] |= sorted_child[3*r +: 3];
          list_inner_near[16*i +: 16] |= sorted_near[16*r +: 16];
        end
      end
    end
  end

  // Visit decisions
  logic [1:0] quad_count;
  logic [4:0] free_entries;
  logic       take_inner;
  logic       take_quad;
  logic       take_pop;
  logic       beam_end;
  logic [2:0] pushed;
  logic [2:0] jobs;
  logic [3:0] push_length;
  logic [2:0] push_skip;
  logic [2:0] records;
  logic [4:0] next_depth;

  always_comb begin
    quad_count = '0;
    for (int q = 0; q < 4; q++) begin
      quad_count += 2'(decide_ctx.quad_rest[q]);
    end
    free_entries = 5'(STACK_DEPTH) - decide_ctx.depth - 5'(quad_count);
    take_inner = !decide_ctx.ray && (list_inner_count != '0);
    take_quad = !take_inner && (quad_count != '0);
    take_pop = !take_inner && !take_quad && (decide_ctx.depth != '0);
    beam_end = !take_inner && !take_quad && (decide_ctx.depth == '0);
    pushed = '0;
    if (take_inner) begin
      pushed = (5'(list_inner_count) - 5'd1 > free_entries) ? 3'(free_entries) : list_inner_count - 3'd1;
    end
    if (decide_ctx.ray) begin
      jobs = list_inner_count;
    end else if (take_inner) begin
      jobs = list_inner_count - 3'd1 - pushed;
    end else begin
      jobs = '0;
    end
    if (take_inner) begin
      push_length = 4'(quad_count) + 4'(pushed);
    end else if (take_quad) begin
      push_length = 4'(quad_count) - 4'd1;
    end else begin
      push_length = '0;
    end
    push_skip = jobs - 3'(quad_count);
    records = list_leaf_count + 3'(beam_end && (list_leaf_count == '0));
    next_depth = take_pop ? decide_ctx.depth - 5'd1 : decide_ctx.depth + 5'(push_length);
  end

  // Window registers
  // These hold from the window's first cycle until the next visit's decisions, which is at least
  // VISIT_GAP cycles, so both window cycles read them.
  logic        window_clk;
  logic [2:0]  w_leaf_count;
  logic [17:0] w_leaf_child;
  logic [95:0] w_leaf_near;
  logic [2:0]  w_inner_count;
  logic [17:0] w_inner_child;
  logic [95:0] w_inner_near;
  logic [1:0]  w_quad_count;
  logic        w_take_inner;
  logic        w_pop;
  logic        w_end;
  logic [2:0]  w_jobs;
  logic [3:0]  w_push_length;
  logic [2:0]  w_push_skip;
  logic [2:0]  w_records;
  logic [4:0]  w_next_depth;

  btu_clock_gate u_window_gate (
    .clk    (clk),
    .en     (visit_at[DECIDE_AT]),
    .test_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    w_leaf_count <= list_leaf_count;
    w_leaf_child <= list_leaf_child;
    w_leaf_near <= list_leaf_near;
    w_inner_count <= list_inner_count;
    w_inner_child <= list_inner_child;
    w_inner_near <= list_inner_near;
    w_quad_count <= quad_count;
    w_take_inner <= take_inner;
    w_pop <= take_pop;
    w_end <= beam_end;
    w_jobs <= jobs;
    w_push_length <= push_length;
    w_push_skip <= push_skip;
    w_records <= records;
    w_next_depth <= next_depth;
  end

  // Leaf records
  visit_context_t       window_ctx;
  logic [MASK_BITS-1:0] window_mask;

  assign window_ctx = hold[WINDOW_STAGE];
  assign window_mask = visit_mask(window_ctx.beam_mask, window_ctx.subtile);

  assign leaf_write = visit_at[WINDOW_AT];
  assign leaf_count = w_records;
  assign leaf_release = window_ctx.reserve_leaf - w_records;
  assign leaf_empty = w_end && (w_leaf_count == '0);
  assign leaf_last = w_end;
  assign leaf_base = leaf_empty ? '0 : window_ctx.base;
  assign leaf_mask = leaf_empty ? '0 : window_mask;
  assign leaf_beam = window_ctx.beam;
  assign leaf_subtile = leaf_empty ? '0 : window_ctx.subtile;
  assign leaf_child = w_leaf_child;
  assign leaf_near = w_leaf_near;

  // Lists are padded to eight places so that every 3-bit index reads a defined value.
  logic [23:0]  window_tris;
  logic [23:0]  inner_child;
  logic [127:0] inner_near;

  assign window_tris = {6'b0, window_ctx.tris};
  assign inner_child = {6'b0, w_inner_child};
  assign inner_near = {32'b0, w_inner_near};

  always_comb begin
    for (int r = 0; r < CHILDREN; r++) begin
      if (3'(r) < w_leaf_count) begin
        leaf_tris[3*r +: 3] = window_tris[3*w_leaf_child[3*r +: 3] +: 3];
      end else begin
        leaf_tris[3*r +: 3] = '0;
      end
    end
  end

  // Hand-off jobs
  // The internal list is already in job order: nearest first for a ray split, farthest first for
  // an overflow.
  assign job_write = visit_at[WINDOW_AT];
  assign job_count = w_jobs;
  assign job_release = window_ctx.reserve_job - w_jobs;
  assign job_base = window_ctx.base;
  assign job_mask = window_mask;
  assign job_beam = window_ctx.beam;
  assign job_cause = !window_ctx.ray;
  assign job_child = w_inner_child;
  assign job_near = w_inner_near;

  // Stack window
  // Push position n goes to entry depth + n. The quadrant entries come first, highest quadrant
  // first, and then the pushed survivors farthest first, so the nearest ends on top.
  visit_context_t       stack_ctx;
  logic                 window_second;
  logic [MASK_BITS-1:0] stack_mask;

  assign window_second = visit_at[WINDOW_AT + 1];
  assign stack_ctx = window_second ? hold[SECOND_STAGE] : hold[WINDOW_STAGE];
  assign stack_mask = visit_mask(stack_ctx.beam_mask, stack_ctx.subtile);
  assign stack_window = visit_at[WINDOW_AT];
  assign stack_slot = stack_ctx.slot;
  assign stack_read = visit_at[WINDOW_AT] && w_pop;
  assign stack_read_index = 4'(stack_ctx.depth - 5'd1);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [2:0]            position;
      logic [1:0]            quadrant;
      logic [1:0]            higher;
      logic [2:0]            place;
      logic [ENTRY_BITS-1:0] entry;

      position = {window_second, 2'(m) - stack_ctx.depth[1:0]};
      stack_write[m] = (visit_at[WINDOW_AT] || window_second) && (4'(position) < w_push_length);
      stack_write_index[4*m +: 4] = stack_ctx.depth[3:0] + 4'(position);

      quadrant = '0;
      higher = '0;
      for (int q = 3; q >= 0; q--) begin
        if (stack_ctx.quad_rest[q]) begin
          if (3'(higher) == position) begin
            quadrant = 2'(q);
          end
          higher += 2'd1;
        end
      end
      place = position + w_push_skip;

      if (position < 3'(w_quad_count)) begin
        entry = {stack_ctx.near_distance, QUADRANT_LEVEL | 6'(quadrant),
                 stack_ctx.beam_mask & quadrant_mask(quadrant), stack_ctx.node};
      end else begin
        entry = {inner_near[16*place +: 16], stack_ctx.subtile, stack_mask,
                 child_index(stack_ctx.base, inner_child[3*place +: 3])};
      end
      stack_write_entry[ENTRY_BITS*m +: ENTRY_BITS] = entry;
    end
  end

  // Next entry
  // The nearest survivor, last in the internal list, or the lowest remaining quadrant is formed in
  // the window's second cycle, and a popped entry arrives from the stack in the retire cycle.
  logic [2:0]            nearest;
  logic [1:0]            lowest_quad;
  logic [ENTRY_BITS-1:0] next_entry;

  always_comb begin
    nearest = w_inner_count - 3'd1;
    lowest_quad = '0;
    for (int q = 3; q >= 0; q--) begin
      if (stack_ctx.quad_rest[q]) begin
        lowest_quad = 2'(q);
      end
    end
    if (w_take_inner) begin
      next_entry = {inner_near[16*nearest +: 16], stack_ctx.subtile, stack_mask,
                    child_index(stack_ctx.base, inner_child[3*nearest +: 3])};
    end else begin
      next_entry = {stack_ctx.near_distance, QUADRANT_LEVEL | 6'(lowest_quad),
                    stack_ctx.beam_mask & quadrant_mask(lowest_quad), stack_ctx.node};
    end
  end

  // Retire registers
  logic                  retire_clk;
  logic                  r_pop;
  logic                  r_end;
  logic [SLOT_BITS-1:0]  r_slot;
  logic [ENTRY_BITS-1:0] r_entry;
  logic [4:0]            r_depth;

  btu_clock_gate u_retire_gate (
    .clk    (clk),
    .en     (window_second),
    .test_en(scan_en),
    .gclk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    r_pop <= w_pop;
    r_end <= w_end;
    r_slot <= stack_ctx.slot;
    r_entry <= next_entry;
    r_depth <= w_next_depth;
  end

  assign retire_valid = visit_at[RETIRE_AT];
  assign retire_end = r_end;
  assign retire_slot = r_slot;
  assign retire_entry = r_pop ? stack_read_entry : r_entry;
  assign retire_depth = r_depth;

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Checks
  a_push_or_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    visit_at[WINDOW_AT] |-> !(w_pop && (w_push_length != '0)));
  a_push_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    visit_at[WINDOW_AT] |-> 5'(w_push_length) <= 5'(STACK_DEPTH) - window_ctx.depth);
  a_leaf_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    visit_at[WINDOW_AT] |-> (w_records <= window_ctx.reserve_leaf));
  a_job_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    visit_at[WINDOW_AT] |-> (w_jobs <= window_ctx.reserve_job));
`endif

endmodule
