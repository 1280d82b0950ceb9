// Traversal stack on four 256x128 macros. Entry i of slot s is in macro i mod 4 at address
// 4s + i/4, so four consecutive entries fall in four different macros and a visit writes up to
// eight entries in its two-cycle window. A pop reads one entry, and its data is registered as it
// leaves the macro.
module btu_stack
  import btu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLOT_BITS-1:0]    slot,

  // Pushes, one entry per macro
  input  logic [3:0]              write,
  input  logic [15:0]             write_index,
  input  logic [4*ENTRY_BITS-1:0] write_entry,

  // Pop
  input  logic                    read,
  input  logic [3:0]              read_index,
  output logic [ENTRY_BITS-1:0]   read_entry
);

  // Macros
  logic [ENTRY_BITS-1:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       macro_read;
    logic [7:0] macro_addr;

    assign macro_read = read && (read_index[1:0] == 2'(m));
    assign macro_addr = write[m] ? {slot, write_index[4*m + 2 +: 2]} : {slot, read_index[3:2]};

    btu_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (write[m] || macro_read),
      .we   (write[m]),
      .addr (macro_addr),
      .wdata(write_entry[ENTRY_BITS*m +: ENTRY_BITS]),
      .rdata(macro_rdata[m])
    );
  end

  // Read register
  logic       read_done;
  logic [1:0] read_macro;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_macro <= read_index[1:0];
    end
  end

  btu_clock_gate u_read_gate (
    .clk    (clk),
    .en     (read_done),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= macro_rdata[read_macro];
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Checks
  for (genvar m = 0; m < 4; m++) begin : g_check
    a_write_macro: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      write[m] |-> (write_index[4*m +: 2] == 2'(m)));
  end
  a_read_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read |-> (write == '0));
`endif

endmodule
