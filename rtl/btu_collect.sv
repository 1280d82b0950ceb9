// Collector of leaf records for the east port and hand-offs for the west port
module btu_collect (
  input  logic                                                        clk,
  input  logic [btu_pkg::SLICE_COLUMNS-1:0]                           leaf_rst_n,
  input  logic [btu_pkg::SLICE_COLUMNS-1:0]                           handoff_rst_n,
  input  logic                                                        scan_en,

  input  logic [btu_pkg::NUM_SLICES-1:0]                              lf_valid,
  input  logic [btu_pkg::NUM_SLICES-1:0][btu_pkg::LEAF_BITS-1:0]      lf_data,
  output logic [btu_pkg::NUM_SLICES-1:0]                              lf_credit,
  input  logic [btu_pkg::NUM_SLICES-1:0]                              ho_valid,
  input  logic [btu_pkg::NUM_SLICES-1:0][btu_pkg::HANDOFF_BITS-1:0]   ho_data,
  output logic [btu_pkg::NUM_SLICES-1:0]                              ho_credit,

  output logic                                                        leaf_valid,
  input  logic                                                        leaf_ready,
  output logic [btu_pkg::LEAF_BITS-1:0]                               leaf_data,
  output logic                                                        handoff_valid,
  input  logic                                                        handoff_ready,
  output logic [btu_pkg::HANDOFF_BITS-1:0]                            handoff_data,

  output logic                                                        leaf_sent,
  output logic                                                        handoff_sent
);

  import btu_pkg::*;

  btu_merge #(.WIDTH(LEAF_BITS), .EAST(1'b1)) u_leaf (
    .clk      (clk),
    .rst_n    (leaf_rst_n),
    .scan_en  (scan_en),
    .in_valid (lf_valid),
    .in_data  (lf_data),
    .in_credit(lf_credit),
    .out_valid(leaf_valid),
    .out_ready(leaf_ready),
    .out_data (leaf_data),
    .sent     (leaf_sent)
  );

  btu_merge #(.WIDTH(HANDOFF_BITS), .EAST(1'b0)) u_handoff (
    .clk      (clk),
    .rst_n    (handoff_rst_n),
    .scan_en  (scan_en),
    .in_valid (ho_valid),
    .in_data  (ho_data),
    .in_credit(ho_credit),
    .out_valid(handoff_valid),
    .out_ready(handoff_ready),
    .out_data (handoff_data),
    .sent     (handoff_sent)
  );

endmodule
