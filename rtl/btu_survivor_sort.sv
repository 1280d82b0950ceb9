// Survivor ordering. The six children are ranked by near distance and then child index, with every
// survivor ahead of every non-survivor, and the non-survivors among themselves in child index order.
// Every pair of children is compared once, and the number of children that go ahead of a child is its
// rank. The child's fields are moved to that rank and registered.
module btu_survivor_sort
  import btu_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic [5:0]  in_survive,
  input  logic [5:0]  in_leaf,
  input  logic [95:0] in_near,
  output logic        out_valid,
  output logic [5:0]  out_valid_sorted,
  output logic [17:0] out_child,
  output logic [5:0]  out_leaf_sorted,
  output logic [95:0] out_near_sorted
);

  // Pairwise order
  // ahead[a][b] (a < b) is set when child a goes before child b.
  logic [CHILDREN-1:0] ahead [CHILDREN];

  always_comb begin
    for (int a = 0; a < CHILDREN; a++) begin
      ahead[a] = '0;
      for (int b = a + 1; b < CHILDREN; b++) begin
        if (in_survive[a] && in_survive[b]) begin
          ahead[a][b] = (in_near[16*a +: 16] <= in_near[16*b +: 16]);
        end else begin
          ahead[a][b] = in_survive[a] | ~in_survive[b];
        end
      end
    end
  end

  // Rank of each child
  logic [2:0] rank [CHILDREN];

  always_comb begin
    for (int c = 0; c < CHILDREN; c++) begin
      rank[c] = 3'd0;
      for (int j = 0; j < CHILDREN; j++) begin
        if (j < c) begin
          rank[c] += {2'b0, ahead[j][c]};
        end else if (j > c) begin
          rank[c] += {2'b0, ~ahead[c][j]};
        end
      end
    end
  end

  // Fields by rank
  logic [5:0]  sorted_valid;
  logic [17:0] sorted_child;
  logic [5:0]  sorted_leaf;
  logic [95:0] sorted_near;

  always_comb begin
    sorted_valid = '0;
    sorted_child = '0;
    sorted_leaf = '0;
    sorted_near = '0;
    for (int r = 0; r < CHILDREN; r++) begin
      for (int c = 0; c < CHILDREN; c++) begin
        if (rank[c] == 3'(r)) begin
          sorted_valid[r] |= in_survive[c];
          sorted_child[3*r +: 3] |= 3'(c);
          sorted_leaf[r] |= in_leaf[c];
          sorted_near[16*r +: 16] |= in_near[16*c +: 16];
        end
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_valid_sorted <= sorted_valid;
    out_child <= sorted_child;
    out_leaf_sorted <= sorted_leaf;
    out_near_sorted <= sorted_near;
  end

endmodule
