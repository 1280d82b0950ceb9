// Round-robin merge of the six slices' record streams onto one valid/ready port
// at one end of the spine. Each slice sends against credits for a small queue
// here, through a register at its own column's pins and, from the column two
// pitches away, a second one at the middle column. The port side is an output
// register with a skid register behind it, and the queues are popped only while
// the skid register is empty, so the port's ready never reaches the slices.
module btu_merge #(
  parameter int WIDTH = 160,
  parameter bit EAST = 1'b1
) (
  input  logic                                          clk,
  input  logic [btu_pkg::SLICE_COLUMNS-1:0]             rst_n,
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

  localparam int COLUMNS = SLICE_COLUMNS;
  localparam int ROWS = NUM_SLICES / COLUMNS;
  localparam int FAR = EAST ? 0 : COLUMNS - 1;
  localparam int NEAR = EAST ? COLUMNS - 1 : 0;
  localparam int FAR_DEPTH = OUT_QUEUE_DEPTH + 1;
  localparam int OWED_BITS = $clog2(OUT_QUEUE_DEPTH + 1);

  logic                                    end_rst_n;
  logic [COLUMNS-1:0][ROWS-1:0]            column_valid;
  logic [COLUMNS-1:0][ROWS-1:0][WIDTH-1:0] column_data;
  logic [NUM_SLICES-1:0]                   push;
  logic [NUM_SLICES-1:0][WIDTH-1:0]        push_data;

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

  // One reset copy per column, each standing with the column's registers. The
  // column next to the merge end shares its copy with the queues and the port
  // side.
  assign end_rst_n = rst_n[NEAR];

  // Column registers
  //
  // The record pins of a column's north and south slice face each other across
  // the spine, and the column's register stands between them. A column within
  // one pitch of the merge writes its queues from there. The far column's
  // records go on through a pass register at the middle column, so no wire
  // spans more than one pitch in a cycle. Each slice's credit register stands
  // with the register that writes its queue, which keeps the credit's wires
  // within one pitch too.
  //
  // The column's data flops run on the free clock. A clock gate opened by
  // in_valid would need the valid port ahead of the data ports by the gate's
  // earlier clock, which would split the slice outputs' timing contexts.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int DISTANCE = EAST ? COLUMNS - 1 - c : c;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam int SLICE = r * COLUMNS + c;

      logic             valid_q;
      logic [WIDTH-1:0] data_q;

      always_ff @(posedge clk) begin
        if (!rst_n[c]) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= in_valid[SLICE];
        end
        data_q <= in_data[SLICE];
      end

      assign column_valid[c][r] = valid_q;
      assign column_data[c][r] = data_q;

      if (DISTANCE <= 1) begin : g_credit
        logic credit_q;

        always_ff @(posedge clk) begin
          if (!rst_n[c]) begin
            credit_q <= 1'b0;
          end else begin
            credit_q <= pop[SLICE];
          end
        end

        assign push[SLICE] = valid_q;
        assign push_data[SLICE] = data_q;
        assign in_credit[SLICE] = credit_q;
      end
    end

    // The pass register adds a cycle to the far slices' credit loop, which four
    // credits no longer cover at one record per cycle. So their queues get one
    // entry more, and a credit goes back as soon as a record comes in while an
    // entry is spare, instead of when one frees. owed_q counts the slice's
    // records whose credit is still here, and spare_q is set while an entry is
    // promised to no credit. The queue's records plus that entry always equal
    // the owed credits plus one, so at most one entry is ever spare.
    if (DISTANCE == 1) begin : g_pass
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        localparam int SLICE = r * COLUMNS + FAR;

        logic                   pass_clk;
        logic                   valid_q;
        logic [WIDTH-1:0]       data_q;
        logic [OWED_BITS-1:0]   owed_q;
        logic                   spare_q;
        logic                   credit;
        logic                   credit_q;

        btu_clock_gate u_gate (
          .clk    (clk),
          .en     (column_valid[FAR][r]),
          .test_en(scan_en),
          .gclk   (pass_clk)
        );

        always_ff @(posedge pass_clk) begin
          data_q <= column_data[FAR][r];
        end

        assign credit = (owed_q != '0 || valid_q) && (spare_q || pop[SLICE]);

        // spare_q + pop - credit, which stays 0 or 1
        always_ff @(posedge clk) begin
          if (!rst_n[c]) begin
            valid_q <= 1'b0;
            owed_q <= '0;
            spare_q <= 1'b1;
            credit_q <= 1'b0;
          end else begin
            valid_q <= column_valid[FAR][r];
            owed_q <= owed_q + OWED_BITS'(valid_q) - OWED_BITS'(credit);
            spare_q <= spare_q ^ pop[SLICE] ^ credit;
            credit_q <= credit;
          end
        end

        assign push[SLICE] = valid_q;
        assign push_data[SLICE] = data_q;
        assign in_credit[SLICE] = credit_q;

        // A pop that returns no credit finds no entry spare, and every owed
        // credit stands for a record in the queue
        assert property (@(posedge clk) disable iff (rst_n[c] !== 1'b1) pop[SLICE] && !credit |-> !spare_q);
        assert property (@(posedge clk) disable iff (rst_n[c] !== 1'b1) owed_q <= OWED_BITS'(OUT_QUEUE_DEPTH));
        assert property (@(posedge clk) disable iff (rst_n[c] !== 1'b1) owed_q != '0 |-> waiting[SLICE]);
      end
    end
  end

  // Queues
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_queue
    localparam int DEPTH = (s % COLUMNS == FAR) ? FAR_DEPTH : OUT_QUEUE_DEPTH;

    btu_queue #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_queue (
      .clk      (clk),
      .rst_n    (end_rst_n),
      .scan_en  (scan_en),
      .push     (push[s]),
      .push_data(push_data[s]),
      .pop      (pop[s]),
      .not_empty(waiting[s]),
      .head_data(queue_head[s])
    );
  end

  // Merge
  assign merge_ready = !skid_valid_q;

  btu_rr_arbiter #(.N(NUM_SLICES)) u_pick (
    .clk    (clk),
    .rst_n  (end_rst_n),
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

  // Output and skid registers
  assign out_load = (!out_valid || out_ready) && (skid_valid_q || merge_fire);
  assign skid_load = out_valid && !out_ready && merge_fire;

  always_ff @(posedge clk) begin
    if (!end_rst_n) begin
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

  // The event counters stand by the APB registers, up to the spine's length
  // away, so they count a record sent from a register here rather than from
  // the port's ready
  always_ff @(posedge clk) begin
    if (!end_rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= out_valid && out_ready;
    end
  end

  // Checks
  //
  // A record on a slice's port reaches its queue unchanged and in order one
  // cycle later, or two from the far column. The window has at most two cycles,
  // so the two past samples of the reset cover it.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check_slice
    localparam int DELAY = (s % COLUMNS == FAR) ? 2 : 1;

    assert property (@(posedge clk) disable iff (end_rst_n !== 1'b1)
      $past(end_rst_n) && $past(end_rst_n, DELAY) |-> push[s] == $past(in_valid[s], DELAY));

    assert property (@(posedge clk) disable iff (end_rst_n !== 1'b1)
      push[s] |-> push_data[s] == $past(in_data[s], DELAY));
  end

endmodule
