// Round-robin pick with a one-hot grant
module btu_rr_arbiter #(
  parameter int N = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above_q;
  logic [N-1:0] masked;

  // Requests above the last grant go first
  assign masked = request & above_q;

  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (advance && grant != '0) begin
      above_q <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
