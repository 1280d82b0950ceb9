// Node return buffer. The two response port registers and a one-entry backlog feed one write per
// cycle, oldest first, into two 64x256 macros that hold the low and high half of each slot's node.
// A response that is not written waits in the backlog, and the top never sends more than these three
// registers hold. A visit reads its node in a cycle without a write.
module btu_node_buf
  import btu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Response ports
  input  logic                   nrsp0_valid,
  input  logic [SLOT_BITS-1:0]   nrsp0_slot,
  input  logic [NODE_BITS-1:0]   nrsp0_data,
  input  logic                   nrsp1_valid,
  input  logic [SLOT_BITS-1:0]   nrsp1_slot,
  input  logic [NODE_BITS-1:0]   nrsp1_data,

  // Write of this cycle
  output logic                   write_valid,
  output logic [SLOT_BITS-1:0]   write_slot,
  output logic [2:0]             write_leaf_count,
  output logic [2:0]             write_internal_count,

  // Visit read
  input  logic                   read_valid,
  input  logic [SLOT_BITS-1:0]   read_slot,
  output logic [287:0]           node_boxes,
  output logic [47:0]            node_meta,
  output logic [95:0]            node_origin,
  output logic [4:0]             node_exp,
  output logic [INDEX_BITS-1:0]  node_base
);

  // Port registers
  logic                 port0_valid;
  logic [SLOT_BITS-1:0] port0_slot;
  logic [NODE_BITS-1:0] port0_data;
  logic                 port1_valid;
  logic [SLOT_BITS-1:0] port1_slot;
  logic [NODE_BITS-1:0] port1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port0_valid <= 1'b0;
      port1_valid <= 1'b0;
    end else begin
      port0_valid <= nrsp0_valid;
      port1_valid <= nrsp1_valid;
    end
  end

  always_ff @(posedge clk) begin
    port0_slot <= nrsp0_slot;
    port0_data <= nrsp0_data;
    port1_slot <= nrsp1_slot;
    port1_data <= nrsp1_data;
  end

  // Write select and backlog
  logic                 backlog_valid;
  logic [SLOT_BITS-1:0] backlog_slot;
  logic [NODE_BITS-1:0] backlog_data;
  logic [NODE_BITS-1:0] write_data;
  logic                 backlog_load;
  logic                 backlog_from_port0;
  logic                 backlog_clk;

  assign write_valid = backlog_valid || port0_valid || port1_valid;

  always_comb begin
    if (backlog_valid) begin
      write_slot = backlog_slot;
      write_data = backlog_data;
    end else if (port0_valid) begin
      write_slot = port0_slot;
      write_data = port0_data;
    end else begin
      write_slot = port1_slot;
      write_data = port1_data;
    end
  end

  assign backlog_from_port0 = backlog_valid && port0_valid;
  assign backlog_load = backlog_from_port0 || port1_valid && (backlog_valid || port0_valid);

  btu_clock_gate u_backlog_gate (
    .clk    (clk),
    .en     (backlog_load),
    .test_en(scan_en),
    .gclk   (backlog_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_valid <= 1'b0;
    end else begin
      backlog_valid <= backlog_load;
    end
  end

  always_ff @(posedge backlog_clk) begin
    backlog_slot <= backlog_from_port0 ? port0_slot : port1_slot;
    backlog_data <= backlog_from_port0 ? port0_data : port1_data;
  end

  // Child counts of the written node
  always_comb begin
    write_leaf_count = '0;
    write_internal_count = '0;
    for (int c = 0; c < CHILDREN; c++) begin
      if (write_data[NODE_META + 8*c]) begin
        if (write_data[NODE_META + 8*c + 1]) begin
          write_leaf_count += 3'd1;
        end else begin
          write_internal_count += 3'd1;
        end
      end
    end
  end

  // Macros
  logic [SLOT_BITS-1:0] macro_addr;
  logic [255:0]         low_rdata;
  logic [255:0]         high_rdata;

  assign macro_addr = write_valid ? write_slot : read_slot;

  btu_sram_64x256 u_low (
    .clk  (clk),
    .ce   (write_valid || read_valid),
    .we   (write_valid),
    .addr (macro_addr),
    .wdata(write_data[255:0]),
    .rdata(low_rdata)
  );

  btu_sram_64x256 u_high (
    .clk  (clk),
    .ce   (write_valid || read_valid),
    .we   (write_valid),
    .addr (macro_addr),
    .wdata(write_data[511:256]),
    .rdata(high_rdata)
  );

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
    node_boxes <= {high_rdata[287-256:0], low_rdata};
    node_meta <= high_rdata[NODE_META-256 +: 48];
    node_origin <= high_rdata[NODE_ORIGIN-256 +: 96];
    node_exp <= high_rdata[NODE_EXP-256 +: 5];
    node_base <= high_rdata[NODE_BASE-256 +: INDEX_BITS];
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start with it
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;

  // Checks
  a_backlog_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    32'(backlog_valid) + 32'(port0_valid) + 32'(port1_valid) <= 2);
  a_read_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(read_valid && write_valid));
`endif

endmodule
