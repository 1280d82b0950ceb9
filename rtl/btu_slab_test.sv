// Slab test and near distance of one child box against the beam apex in the node grid
module btu_slab_test (
  input  logic [47:0] in_box,
  input  logic [35:0] in_apex,
  input  logic [5:0]  in_dir,
  input  logic [4:0]  in_exp,
  output logic        out_culled,
  output logic [11:0] out_distance,
  output logic [15:0] out_near
);

  // Per-axis cull and distance
  logic [2:0]         axis_culled;
  logic [11:0]        axis_distance [3];
  logic signed [12:0] low [3];
  logic signed [12:0] high [3];
  logic signed [12:0] apex [3];
  logic signed [12:0] ahead_distance [3];
  logic signed [12:0] behind_distance [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      low[i] = {5'b0, in_box[8*i +: 8]};
      high[i] = {5'b0, in_box[24 + 8*i +: 8]};
      apex[i] = 13'($signed(in_apex[12*i +: 12]));
      ahead_distance[i] = low[i] - apex[i] - 13'sd1;
      behind_distance[i] = apex[i] - high[i];
      axis_culled[i] = 1'b0;
      axis_distance[i] = 12'd0;
      if (in_dir[2*i +: 2] == 2'b01) begin
        axis_culled[i] = (high[i] < apex[i]);
        if (!ahead_distance[i][12]) begin
          axis_distance[i] = ahead_distance[i][11:0];
        end
      end else if (in_dir[2*i +: 2] == 2'b10) begin
        axis_culled[i] = (low[i] > apex[i]);
        if (!behind_distance[i][12]) begin
          axis_distance[i] = behind_distance[i][11:0];
        end
      end
    end
  end

  assign out_culled = |axis_culled;

  // Largest axis distance
  logic x_over_y;
  logic x_over_z;
  logic y_over_z;

  assign x_over_y = (axis_distance[0] >= axis_distance[1]);
  assign x_over_z = (axis_distance[0] >= axis_distance[2]);
  assign y_over_z = (axis_distance[1] >= axis_distance[2]);

  always_comb begin
    if (x_over_y && x_over_z) begin
      out_distance = axis_distance[0];
    end else if (!x_over_y && y_over_z) begin
      out_distance = axis_distance[1];
    end else begin
      out_distance = axis_distance[2];
    end
  end

  // Near distance in steps of 256 world units, saturated
  // Saturation is found from the distance and the exponent beside the shifter, not from its output,
  // so the shifter only needs the 24 bits below the saturation point.
  logic [11:0] overflow_mask;
  logic [23:0] distance_scaled;
  logic        saturated;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      overflow_mask[j] = ({1'b0, in_exp} + 6'(j) >= 6'd24);
    end
  end

  assign saturated = |(out_distance & overflow_mask);
  assign distance_scaled = {12'd0, out_distance} << in_exp;
  assign out_near = saturated ? 16'hffff : distance_scaled[23:8];

endmodule
