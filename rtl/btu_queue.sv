// Small FIFO with clock-gated entries, written only against a credit
module btu_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   wr_q;
  logic [PTR_BITS-1:0]   rd_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [WIDTH-1:0]      entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    btu_clock_gate u_gate (
      .clk    (clk),
      .en     (push && wr_q == PTR_BITS'(e)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q <= '0;
      rd_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        wr_q <= (wr_q == PTR_BITS'(DEPTH - 1)) ? '0 : wr_q + 1'b1;
      end
      if (pop) begin
        rd_q <= (rd_q == PTR_BITS'(DEPTH - 1)) ? '0 : rd_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign not_empty = count_q != '0;

  // Head read
  //
  // A select over the entries rather than entry[rd_q], so that a depth that is
  // not a power of two has no read past the end.
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (rd_q == PTR_BITS'(e)) begin
        head_data = entry[e];
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count_q != COUNT_BITS'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> not_empty);

endmodule
