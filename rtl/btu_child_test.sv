// Child-test array. LANES lanes test the node's six children in PASSES passes, lane l taking child
// pass * LANES + l. In its first stage a lane picks the child and the p-vertex of each plane, and in
// the second it tests the four planes and runs the slab test beside them. The first pass takes its
// child from the inputs and the later passes from a copy that we keep from the in_valid cycle.
module btu_child_test
  import btu_pkg::*;
(
  input  logic         clk,
  input  logic         in_valid,
  input  logic [239:0] in_normal,
  input  logic [123:0] in_offset,
  input  logic [35:0]  in_apex,
  input  logic [5:0]   in_dir,
  input  logic [4:0]   in_exp,
  input  logic [15:0]  in_tmax,
  input  logic [287:0] in_boxes,
  input  logic [47:0]  in_meta,
  input  logic         in_mask_nonzero,
  output logic         out_valid,
  output logic [5:0]   out_survive,
  output logic [95:0]  out_near
);

  // Pass sequence
  logic [TEST_LAT-1:0] valid_delay;
  logic [TEST_LAT:0]   visit_stage;

  always_ff @(posedge clk) begin
    valid_delay <= (valid_delay << 1) | TEST_LAT'(in_valid);
  end

  assign visit_stage = {valid_delay, in_valid};
  assign out_valid = valid_delay[TEST_LAT-1];

  // Visit copy
  // The second stage of every pass, the first one's included, reads this copy. The next in_valid can
  // overwrite it no earlier than the last pass's second stage, because visits come VISIT_GAP >= PASSES
  // cycles apart.
  logic [239:0]       store_normal;
  logic [123:0]       store_offset;
  logic [35:0]        store_apex;
  logic [5:0]         store_dir;
  logic [4:0]         store_exp;
  logic [23:0]        store_near_limit;
  logic               store_no_limit;
  logic [287:0]       store_boxes;
  logic [5:0]         store_child_valid;
  logic               store_mask_nonzero;
  logic signed [21:0] store_sum_xy [4];
  logic signed [21:0] store_sum_xz [4];
  logic signed [21:0] store_sum_yz [4];
  logic signed [21:0] store_sum_xyz [4];

  // Near limit in grid steps
  // A child passes near <= tmax exactly when its grid distance is at most ({tmax, 8'hff} >> e), or
  // when tmax is 65535. We compare in grid steps so that the shifter stays off the survive path.
  logic [23:0] near_limit;

  assign near_limit = {in_tmax, 8'hff} >> in_exp;

  // Sums of normal components
  logic signed [19:0] in_component [4][3];
  logic signed [21:0] sum_xy [4];
  logic signed [21:0] sum_xz [4];
  logic signed [21:0] sum_yz [4];
  logic signed [21:0] sum_xyz [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) begin
        in_component[p][i] = in_normal[(3*p + i)*20 +: 20];
      end
      sum_xy[p] = 22'(in_component[p][0]) + 22'(in_component[p][1]);
      sum_xz[p] = 22'(in_component[p][0]) + 22'(in_component[p][2]);
      sum_yz[p] = 22'(in_component[p][1]) + 22'(in_component[p][2]);
      sum_xyz[p] = 22'(in_component[p][0]) + 22'(in_component[p][1]) + 22'(in_component[p][2]);
    end
  end

  // Copy registers
  always_ff @(posedge clk) begin
    if (in_valid) begin
      store_normal <= in_normal;
      store_offset <= in_offset;
      store_apex <= in_apex;
      store_dir <= in_dir;
      store_exp <= in_exp;
      store_near_limit <= near_limit;
      store_no_limit <= (in_tmax == 16'hffff);
      store_boxes <= in_boxes;
      for (int c = 0; c < CHILDREN; c++) begin
        store_child_valid[c] <= in_meta[8*c];
      end
      store_mask_nonzero <= in_mask_nonzero;
      store_sum_xy <= sum_xy;
      store_sum_xz <= sum_xz;
      store_sum_yz <= sum_yz;
      store_sum_xyz <= sum_xyz;
    end
  end

  // Plane tables
  // Entry m of a plane's table is the sum of the normal components whose axis bit is set in m
  // (bit 0 x, bit 1 y, bit 2 z).
  logic signed [21:0] plane_table [4][1:7];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_table[p][1] = 22'($signed(store_normal[(3*p + 0)*20 +: 20]));
      plane_table[p][2] = 22'($signed(store_normal[(3*p + 1)*20 +: 20]));
      plane_table[p][3] = store_sum_xy[p];
      plane_table[p][4] = 22'($signed(store_normal[(3*p + 2)*20 +: 20]));
      plane_table[p][5] = store_sum_xz[p];
      plane_table[p][6] = store_sum_yz[p];
      plane_table[p][7] = store_sum_xyz[p];
    end
  end

  // Normal signs of the first stage's pass
  logic [11:0] normal_sign;

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      normal_sign[n] = in_valid ? in_normal[20*n + 19] : store_normal[20*n + 19];
    end
  end

  // Lanes
  logic        lane_survive [LANES];
  logic [15:0] lane_near [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Child of this pass
    // At most one later pass is active at a time, so the stored children are merged with a plain AND-OR.
    logic [47:0] stored_box;
    logic        stored_child_valid;
    logic [47:0] box;
    logic        child_valid;

    always_comb begin
      stored_box = '0;
      stored_child_valid = 1'b0;
      for (int k = 1; k < PASSES; k++) begin
        if (k*LANES + l < CHILDREN) begin
          stored_box |= {48{visit_stage[k]}} & store_boxes[48*(k*LANES + l) +: 48];
          stored_child_valid |= visit_stage[k] & store_child_valid[k*LANES + l];
        end
      end
    end

    assign box = in_valid ? in_boxes[48*l +: 48] : stored_box;
    assign child_valid = in_valid ? in_meta[8*l] : stored_child_valid;

    // P-vertices and row selects
    // Row b of a plane test adds the table entry named by bit b of the p-vertex's x, y and z. The entry
    // is decoded here into a one-hot select so that the decode stays out of the second stage.
    logic [7:0] vertex [4][3];
    logic [7:1] row_select [4][8];

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 3; i++) begin
          vertex[p][i] = normal_sign[3*p + i] ? box[8*i +: 8] : box[24 + 8*i +: 8];
        end
        for (int b = 0; b < 8; b++) begin
          for (int m = 1; m < 8; m++) begin
            row_select[p][b][m] = ({vertex[p][2][b], vertex[p][1][b], vertex[p][0][b]} == 3'(m));
          end
        end
      end
    end

    // Lane stage registers
    logic [7:1]  stage_row_select [4][8];
    logic [47:0] stage_box;
    logic        stage_child_valid;

    always_ff @(posedge clk) begin
      stage_row_select <= row_select;
      stage_box <= box;
      stage_child_valid <= child_valid;
    end

    // Plane tests
    // Summing the vertex coordinates bit by bit across the three axes gives 9 rows against 16 for three
    // radix-4 products, which keeps the test inside one cycle.
    logic signed [21:0] row [4][8];
    logic signed [31:0] plane_value [4];
    logic [3:0]         plane_pass;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        plane_value[p] = 32'($signed(store_offset[31*p +: 31]));
        for (int b = 0; b < 8; b++) begin
          row[p][b] = '0;
          for (int m = 1; m < 8; m++) begin
            row[p][b] |= {22{stage_row_select[p][b][m]}} & plane_table[p][m];
          end
          plane_value[p] += 32'(row[p][b]) <<< b;
        end
        plane_pass[p] = ~plane_value[p][31];
      end
    end

    // Slab test
    logic        slab_culled;
    logic [11:0] distance;
    logic [15:0] near;

    btu_slab_test u_slab_test (
      .in_box       (stage_box),
      .in_apex      (store_apex),
      .in_dir       (store_dir),
      .in_exp       (store_exp),
      .out_culled   (slab_culled),
      .out_distance (distance),
      .out_near     (near)
    );

    logic near_pass;

    assign near_pass = store_no_limit | ({12'd0, distance} <= store_near_limit);
    assign lane_survive[l] = stage_child_valid & store_mask_nonzero & (&plane_pass) & ~slab_culled & near_pass;
    assign lane_near[l] = near;

  end

  // Results by child
  // The second stage of pass k runs one cycle after its first.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHILDREN; c++) begin
      if (visit_stage[c / LANES + 1]) begin
        out_survive[c] <= lane_survive[c % LANES];
        out_near[16*c +: 16] <= lane_near[c % LANES];
      end
    end
  end

endmodule
