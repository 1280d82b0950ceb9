// The dispatcher pairs the two beats of a beam and sends the beam to a slice
// with a free slot. The first beat waits here, and the beat that completes it
// picks a slice round-robin among those that hold a slot credit. Both beats
// then go to that slice on consecutive cycles through a send register at the
// west end, and beam_ready stays low unless a credit is sure to be left for
// every beat that may already be on its way.
module btu_dispatch (
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    scan_en,

  input  logic                                                    beam_valid,
  output logic                                                    beam_ready,
  input  logic                                                    beam_last,
  input  logic [btu_pkg::BEAT_BITS-1:0]                           beam_data,

  output logic [btu_pkg::NUM_SLICES-1:0]                          bm_valid,
  output logic [btu_pkg::NUM_SLICES-1:0]                          bm_last,
  output logic [btu_pkg::NUM_SLICES-1:0][btu_pkg::BEAT_BITS-1:0]  bm_data,
  input  logic [btu_pkg::NUM_SLICES-1:0]                          bm_credit,

  output logic                                                    beam_launch,
  output logic [btu_pkg::NUM_SLICES-1:0]                          beam_done
);

  import btu_pkg::*;

  localparam int CREDIT_BITS = $clog2(SLOTS + 1);
  localparam int TOTAL_BITS = $clog2(NUM_SLICES * SLOTS + 1);

  logic                  in_valid_q;
  logic                  in_ready_q;
  logic                  in_last_q;
  logic [BEAT_BITS-1:0]  in_data_q;
  logic                  accepted;

  logic                  held_q;
  logic                  hold_load;
  logic                  hold_clk;
  logic [BEAT_BITS-1:0]  hold_data_q;

  logic                  launch;
  logic                  second_q;
  logic [NUM_SLICES-1:0] target_q;
  logic [NUM_SLICES-1:0] has_credit;
  logic [NUM_SLICES-1:0] pick;
  logic [NUM_SLICES-1:0] load;

  logic [NUM_SLICES-1:0] send_valid_q;
  logic                  send_last_q;
  logic                  send_clk;
  logic [BEAT_BITS-1:0]  send_data_q;

  logic [NUM_SLICES-1:0][CREDIT_BITS-1:0] credit_q;
  logic [NUM_SLICES-1:0]                  credit_in_q;
  logic [TOTAL_BITS-1:0]                  total_q;
  logic [TOTAL_BITS-1:0]                  returned;
  logic                                   ready_q;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= beam_valid;
      in_ready_q <= ready_q;
    end
    in_last_q <= beam_last;
    in_data_q <= beam_data;
  end

  assign accepted = in_valid_q && in_ready_q;
  assign beam_ready = ready_q;

  // Beat pairing
  assign launch = accepted && in_last_q && held_q;
  assign hold_load = accepted && (!in_last_q || held_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else if (accepted) begin
      held_q <= !in_last_q;
    end
  end

  // At a launch the held beat leaves and the completing beat takes its place,
  // so one register serves both beats
  btu_clock_gate u_hold_gate (
    .clk    (clk),
    .en     (hold_load),
    .test_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= in_data_q;
  end

  // Slice pick
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      has_credit[s] = credit_q[s] != '0;
    end
  end

  btu_rr_arbiter #(.N(NUM_SLICES)) u_pick (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(has_credit),
    .advance(launch),
    .grant  (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      target_q <= '0;
    end else begin
      second_q <= launch;
      if (launch) begin
        target_q <= pick;
      end
    end
  end

  assign load = launch ? pick : (second_q ? target_q : '0);

  // Send register
  //
  // The pick and the held beat stay at the west end, and only registers drive
  // the long wires to the slices, so each slice's beat register can stand at
  // its pins.
  btu_clock_gate u_send_gate (
    .clk    (clk),
    .en     (load != '0),
    .test_en(scan_en),
    .gclk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data_q <= hold_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid_q <= '0;
      send_last_q <= 1'b0;
    end else begin
      send_valid_q <= load;
      send_last_q <= second_q;
    end
  end

  // Slice beat registers
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic                 slice_clk;
    logic [BEAT_BITS-1:0] data_q;

    btu_clock_gate u_beat_gate (
      .clk    (clk),
      .en     (send_valid_q[s]),
      .test_en(scan_en),
      .gclk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      data_q <= send_data_q;
    end

    assign bm_data[s] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bm_valid[s] <= 1'b0;
        bm_last[s] <= 1'b0;
      end else begin
        bm_valid[s] <= send_valid_q[s];
        bm_last[s] <= send_last_q;
      end
    end
  end

  // Slot credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
    end else begin
      credit_in_q <= bm_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_BITS'(SLOTS);
      end else begin
        credit_q[s] <= credit_q[s] - CREDIT_BITS'(launch && pick[s]) + CREDIT_BITS'(credit_in_q[s]);
      end
    end
  end

  always_comb begin
    returned = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      returned = returned + TOTAL_BITS'(credit_in_q[s]);
    end
  end

  // Ready
  //
  // A beat taken at the port is seen here one cycle later, so when we raise
  // ready we must still hold a credit after the launch in progress and after
  // the beam that the current ready may complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_q <= TOTAL_BITS'(NUM_SLICES * SLOTS);
      ready_q <= 1'b0;
    end else begin
      total_q <= total_q - TOTAL_BITS'(launch) + returned;
      ready_q <= total_q > TOTAL_BITS'(launch) + TOTAL_BITS'(ready_q);
    end
  end

  assign beam_launch = launch;
  assign beam_done = credit_in_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) launch |-> has_credit != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(launch && second_q));

endmodule
