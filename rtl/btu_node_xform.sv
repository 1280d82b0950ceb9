// Node transform. Moves the visit's four sub-tile planes and the beam apex into the node's quantized grid.
// Every sub-tile plane is 8 times one beam plane, or 4 times the difference of two opposite ones, so we
// work out each beam plane's offset at the node origin (d + n.o) and build the sub-tile offsets from
// those. The first stage forms the three origin products, the second adds them into the sub-tile
// offsets, and the third applies the exponent and saturates. The apex is moved in the first stage.
module btu_node_xform
  import btu_pkg::*;
(
  input  logic         clk,
  input  logic         in_valid,
  input  logic [383:0] in_planes,
  input  logic [5:0]   in_subtile,
  input  logic [95:0]  in_apex,
  input  logic [95:0]  in_origin,
  input  logic [4:0]   in_exp,
  output logic         out_valid,
  output logic [239:0] out_normal,
  output logic [123:0] out_offset,
  output logic [35:0]  out_apex
);

  // Beam planes, origin and apex
  logic signed [15:0] beam_normal [4][3];
  logic signed [47:0] beam_d [4];
  logic signed [31:0] origin [3];
  logic signed [31:0] apex [3];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 3; i++) begin
        beam_normal[b][i] = in_planes[96*b + 16*i +: 16];
      end
      beam_d[b] = in_planes[96*b + 48 +: 48];
    end
    for (int i = 0; i < 3; i++) begin
      origin[i] = in_origin[32*i +: 32];
      apex[i] = in_apex[32*i +: 32];
    end
  end

  // Sub-tile decode
  // A plane is split when its sub-tile edge lies in the middle of the tile (x0 = 4, x1 = 4, y0 = 4 or y1 = 4).
  logic       quadrant;
  logic [1:0] quadrant_index;
  logic [3:0] split;

  assign quadrant = (in_subtile[5:4] != 2'd0);
  assign quadrant_index = in_subtile[1:0];
  assign split[0] = quadrant & quadrant_index[0];
  assign split[1] = quadrant & ~quadrant_index[0];
  assign split[2] = quadrant & quadrant_index[1];
  assign split[3] = quadrant & ~quadrant_index[1];

  // Origin products
  // The three products stay apart in the first stage, because the whole dot product does not fit in
  // one cycle. The offset d is added to the x product.
  logic signed [48:0] product_x [4];
  logic signed [47:0] product_y [4];
  logic signed [47:0] product_z [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      product_x[b] = beam_d[b] + beam_normal[b][0] * origin[0];
      product_y[b] = beam_normal[b][1] * origin[1];
      product_z[b] = beam_normal[b][2] * origin[2];
    end
  end

  // Apex in the grid
  logic signed [32:0] apex_delta [3];
  logic signed [32:0] apex_scaled [3];
  logic [11:0]        apex_grid [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      apex_delta[i] = apex[i] - origin[i];
      apex_scaled[i] = apex_delta[i] >>> in_exp;
      if (apex_scaled[i] > 33'sd2047) begin
        apex_grid[i] = 12'h7ff;
      end else if (apex_scaled[i] < -33'sd2048) begin
        apex_grid[i] = 12'h800;
      end else begin
        apex_grid[i] = apex_scaled[i][11:0];
      end
    end
  end

  // First stage registers
  logic               stage1_valid;
  logic signed [15:0] stage1_normal [4][3];
  logic signed [48:0] stage1_product_x [4];
  logic signed [47:0] stage1_product_y [4];
  logic signed [47:0] stage1_product_z [4];
  logic [3:0]         stage1_split;
  logic [4:0]         stage1_exp;
  logic [35:0]        stage1_apex;

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_normal <= beam_normal;
    stage1_product_x <= product_x;
    stage1_product_y <= product_y;
    stage1_product_z <= product_z;
    stage1_split <= split;
    stage1_exp <= in_exp;
    stage1_apex <= {apex_grid[2], apex_grid[1], apex_grid[0]};
  end

  // Sub-tile offsets
  // Plane p pairs with the opposite beam plane p ^ 1 (left with right, top with bottom).
  logic signed [50:0] own_offset [4];
  logic signed [51:0] offset_difference [4];
  logic signed [53:0] offset_full [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      own_offset[p] = 51'(stage1_product_x[p]) + 51'(stage1_product_y[p]) + 51'(stage1_product_z[p]);
      offset_difference[p] = 52'(own_offset[p]) - 52'(stage1_product_x[p ^ 1]) - 52'(stage1_product_y[p ^ 1])
                           - 52'(stage1_product_z[p ^ 1]);
      if (stage1_split[p]) begin
        offset_full[p] = 54'(offset_difference[p]) <<< 2;
      end else begin
        offset_full[p] = 54'(own_offset[p]) <<< 3;
      end
    end
  end

  // Second stage registers
  logic               stage2_valid;
  logic signed [15:0] stage2_normal [4][3];
  logic signed [53:0] stage2_offset [4];
  logic [3:0]         stage2_split;
  logic [4:0]         stage2_exp;
  logic [35:0]        stage2_apex;

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
    stage2_normal <= stage1_normal;
    stage2_offset <= offset_full;
    stage2_split <= stage1_split;
    stage2_exp <= stage1_exp;
    stage2_apex <= stage1_apex;
  end

  // Sub-tile normals
  logic signed [16:0] normal_difference [4][3];
  logic signed [19:0] normal [4][3];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) begin
        normal_difference[p][i] = stage2_normal[p][i] - stage2_normal[p ^ 1][i];
        if (stage2_split[p]) begin
          normal[p][i] = 20'(normal_difference[p][i]) <<< 2;
        end else begin
          normal[p][i] = 20'(stage2_normal[p][i]) <<< 3;
        end
      end
    end
  end

  // Offsets in the grid, saturated
  logic signed [53:0] offset_scaled [4];
  logic [30:0]        offset [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offset_scaled[p] = stage2_offset[p] >>> stage2_exp;
      if (offset_scaled[p] > 54'sd1073741823) begin
        offset[p] = 31'h3fff_ffff;
      end else if (offset_scaled[p] < -54'sd1073741824) begin
        offset[p] = 31'h4000_0000;
      end else begin
        offset[p] = offset_scaled[p][30:0];
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    out_valid <= stage2_valid;
    out_apex <= stage2_apex;
    for (int p = 0; p < 4; p++) begin
      out_offset[31*p +: 31] <= offset[p];
      for (int i = 0; i < 3; i++) begin
        out_normal[(3*p + i)*20 +: 20] <= normal[p][i];
      end
    end
  end

endmodule
