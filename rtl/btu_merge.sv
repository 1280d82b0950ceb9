// Round-robin merge of the six slices' record streams onto one valid/ready port.
// Each slice sends against credits for a small queue here, and the port side is
// an output register with a skid register behind it. The queues are popped
// only while the skid register is empty, so the port's ready never reaches the
// queues or the slices.
module btu_merge #(
  parameter int WIDTH = 160
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic [btu_pkg::NUM_SLICES-1:0]                in_valid,
  input  logic [btu_pkg::NUM_SLICES-1:0][WIDTH-1:0]     in_data,
  output logic [btu_pkg::NUM_SLICES-1:0]                in_credit,

  output logic                                          out_valid,
  input  logic                                          out_ready,
  output logic [WIDTH-1:0]                              out_data,
  output logic                                          sent
);

  import btu_pkg::*;

  logic [NUM_SLICES-1:0]            in_valid_q;
  logic [NUM_SLICES-1:0][WIDTH-1:0] in_data_q;
  logic [NUM_SLICES-1:0]            waiting;
  logic [NUM_SLICES-1:0][WIDTH-1:0] queue_head;
  logic [NUM_SLICES-1:0]            pick;
  logic [NUM_SLICES-1:0]            pop;
  logic                             merge_ready;
  logic                             merge_fire;
  logic [WIDTH-1:0]                 merge_data;

  logic                             skid_valid_q;
  logic [WIDTH-1:0]                 skid_data_q;
  logic                             out_load;
  logic                             skid_load;
  logic                             out_clk;
  logic                             skid_clk;

  // Slice port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= in_valid;
    end
    in_data_q <= in_data;
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_queue
    btu_queue #(.WIDTH(WIDTH), .DEPTH(OUT_QUEUE_DEPTH)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (in_valid_q[s]),
      .push_data(in_data_q[s]),
      .pop      (pop[s]),
      .not_empty(waiting[s]),
      .head_data(queue_head[s])
    );
  end

  // Merge
  assign merge_ready = !skid_valid_q;

  btu_rr_arbiter #(.N(NUM_SLICES)) u_pick (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(waiting),
    .advance(merge_ready),
    .grant  (pick)
  );

  assign pop = merge_ready ? pick : '0;
  assign merge_fire = pop != '0;

  always_comb begin
    merge_data = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (pick[s]) begin
        merge_data = merge_data | queue_head[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= pop;
    end
  end

  // Output and skid registers
  assign sent = out_valid && out_ready;
  assign out_load = (!out_valid || out_ready) && (skid_valid_q || merge_fire);
  assign skid_load = out_valid && !out_ready && merge_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= skid_valid_q || merge_fire;
      skid_valid_q <= 1'b0;
    end else if (merge_fire) begin
      skid_valid_q <= 1'b1;
    end
  end

  btu_clock_gate u_out_gate (
    .clk    (clk),
    .en     (out_load),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid_q ? skid_data_q : merge_data;
  end

  btu_clock_gate u_skid_gate (
    .clk    (clk),
    .en     (skid_load),
    .test_en(scan_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= merge_data;
  end

endmodule
