// Beam table. Beat 0 of a beam waits in flops, and beat 1 writes all 768 bits of the slot's entry
// into three 64x256 macros at once, because the macros have no write mask. A visit reads the entry
// once, and the fields it uses are registered as they leave the macros. A beat 1 with no beat 0
// held is dropped, and a second beat 0 replaces the first.
module btu_beam_table
  import btu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Beam beats from the port register
  input  logic                     beat_valid,
  input  logic                     beat_last,
  input  logic [BEAT_BITS-1:0]     beat_data,

  // Admission write
  output logic                     admit,
  input  logic [SLOT_BITS-1:0]     admit_slot,

  // Visit read
  input  logic                     read_valid,
  input  logic [SLOT_BITS-1:0]     read_slot,
  output logic [BEAT_BITS-1:0]     beam_planes,
  output logic [95:0]              beam_apex,
  output logic [MASK_BITS-1:0]     beam_mask,
  output logic [BEAM_ID_BITS-1:0]  beam_id,
  output logic [15:0]              beam_tmax,
  output logic [5:0]               beam_dir
);

  // Beat 0 register
  logic                 first_held;
  logic [BEAT_BITS-1:0] first_beat;
  logic                 first_load;
  logic                 first_clk;

  assign first_load = beat_valid && !beat_last;
  assign admit = beat_valid && beat_last && first_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else if (first_load) begin
      first_held <= 1'b1;
    end else if (admit) begin
      first_held <= 1'b0;
    end
  end

  btu_clock_gate u_first_gate (
    .clk    (clk),
    .en     (first_load),
    .test_en(scan_en),
    .gclk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= beat_data;
  end

  // Macros
  logic [BEAM_BITS-1:0] write_data;
  logic [SLOT_BITS-1:0] macro_addr;
  logic [BEAM_BITS-1:0] read_data;

  assign write_data = {beat_data, first_beat};
  assign macro_addr = admit ? admit_slot : read_slot;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    btu_sram_64x256 u_sram (
      .clk  (clk),
      .ce   (admit || read_valid),
      .we   (admit),
      .addr (macro_addr),
      .wdata(write_data[256*m +: 256]),
      .rdata(read_data[256*m +: 256])
    );
  end

  // Output registers
  logic read_done;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid;
    end
  end

  btu_clock_gate u_output_gate (
    .clk    (clk),
    .en     (read_done),
    .test_en(scan_en),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    beam_planes <= read_data[BEAT_BITS-1:0];
    beam_apex <= read_data[BEAM_APEX +: 96];
    beam_mask <= read_data[BEAM_MASK +: MASK_BITS];
    beam_id <= read_data[BEAM_ID +: BEAM_ID_BITS];
    beam_tmax <= read_data[BEAM_TMAX +: 16];
    beam_dir <= read_data[BEAM_DIR +: 6];
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Checks
  a_read_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(read_valid && admit));
`endif

endmodule
