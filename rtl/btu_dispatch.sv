// The dispatcher pairs the two beats of a beam and sends the beam to a slice
// with a free slot. The first beat waits here, and the beat that completes it
// picks a slice round-robin among those that hold a slot credit. Both beats
// then leave on consecutive cycles through a send register at the west end and
// run east along the spine through one register per slice column, so a beam
// reaches column c of the slices c cycles after column 0. beam_ready stays low
// unless a credit is sure to be left for every beat that may be on its way.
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

  localparam int COLUMNS = 3;
  localparam int ROWS = NUM_SLICES / COLUMNS;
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

  logic [COLUMNS-1:0][COLUMNS-1:0][ROWS-1:0] feed_valid;
  logic [COLUMNS-1:0]                        feed_last;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]         feed_data;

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
  // the wires along the spine.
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

  // Column registers
  //
  // A beat for the slice in row r of column c + d sits in feed_valid[c][d][r]
  // on its way into column c. Column c keeps the bits of its own slices and of
  // those further east, and its register loads only when one of them is set.
  assign feed_data[0] = send_data_q;
  assign feed_last[0] = send_last_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_send_column
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign feed_valid[0][c][r] = send_valid_q[r * COLUMNS + c];
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int REACH = COLUMNS - c;

    logic                       column_clk;
    logic [BEAT_BITS-1:0]       data_q;
    logic [REACH-1:0][ROWS-1:0] valid_q;
    logic                       last_q;

    btu_clock_gate u_column_gate (
      .clk    (clk),
      .en     (feed_valid[c] != '0),
      .test_en(scan_en),
      .gclk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      data_q <= feed_data[c];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        last_q <= 1'b0;
      end else begin
        valid_q <= feed_valid[c][REACH-1:0];
        last_q <= feed_last[c];
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign bm_valid[r * COLUMNS + c] = valid_q[0][r];
      assign bm_last[r * COLUMNS + c] = last_q;
      assign bm_data[r * COLUMNS + c] = data_q;
    end

    if (c + 1 < COLUMNS) begin : g_next
      assign feed_valid[c + 1] = (COLUMNS * ROWS)'(valid_q[REACH-1:1]);
      assign feed_last[c + 1] = last_q;
      assign feed_data[c + 1] = data_q;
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

  // A beam launched for slice s in cycle t shows its first beat on the slice
  // outputs in cycle t + 2 + (s mod 3) and its second beat in the cycle after.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check_slice
    localparam int DELAY = 2 + s % COLUMNS;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, DELAY + 1) |->
        bm_valid[s] == ($past(launch && pick[s], DELAY) || $past(launch && pick[s], DELAY + 1)));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      bm_valid[s] |-> bm_last[s] == $past(launch && pick[s], DELAY + 1) &&
                      bm_data[s] == $past(hold_data_q, DELAY));
  end

endmodule
