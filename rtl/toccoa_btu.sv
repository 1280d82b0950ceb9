// Top level of toccoa-btu with its six slices and the shared units
module toccoa_btu (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     pclk,
  input  logic                                     presetn,

  input  logic                                     beam_valid,
  output logic                                     beam_ready,
  input  logic                                     beam_last,
  input  logic [383:0]                             beam_data,

  output logic                                     handoff_valid,
  input  logic                                     handoff_ready,
  output logic [127:0]                             handoff_data,

  output logic                                     node0_req_valid,
  output logic [47:0]                              node0_req_addr,
  input  logic                                     node0_req_credit,
  input  logic                                     node0_rsp_valid,
  output logic                                     node0_rsp_ready,
  input  logic [511:0]                             node0_rsp_data,

  output logic                                     node1_req_valid,
  output logic [47:0]                              node1_req_addr,
  input  logic                                     node1_req_credit,
  input  logic                                     node1_rsp_valid,
  output logic                                     node1_rsp_ready,
  input  logic [511:0]                             node1_rsp_data,

  output logic                                     leaf_valid,
  input  logic                                     leaf_ready,
  output logic [159:0]                             leaf_data,

  input  logic                                     apb_psel,
  input  logic                                     apb_penable,
  input  logic                                     apb_pwrite,
  input  logic [11:0]                              apb_paddr,
  input  logic [31:0]                              apb_pwdata,
  output logic [31:0]                              apb_prdata,
  output logic                                     apb_pready,
  output logic                                     apb_pslverr,

  input  logic                                     scan_en,
  input  logic [btu_pkg::BLOCK_SCAN_CHAINS-1:0]    scan_in,
  output logic [btu_pkg::BLOCK_SCAN_CHAINS-1:0]    scan_out
);

  import btu_pkg::*;

  localparam int TOP_SCAN_BASE = NUM_SLICES * SLICE_SCAN_CHAINS;

  // Top units with a reset register of their own
  localparam int UNIT_DISPATCH = 0;
  localparam int UNIT_ARBITER = 1;
  localparam int UNIT_RETURN = 3;
  localparam int UNIT_COUNTERS = 4;
  localparam int UNITS = 5;

  logic [UNITS-1:0]                               unit_rst_n;
  logic [SLICE_COLUMNS-1:0]                       leaf_rst_n;
  logic [SLICE_COLUMNS-1:0]                       handoff_rst_n;
  logic [NUM_SLICES-1:0]                          slice_rst_n;
  logic                                           apb_rst_n;
  logic                                           core_in_reset;

  logic [NUM_SLICES-1:0]                          bm_valid;
  logic [NUM_SLICES-1:0]                          bm_last;
  logic [NUM_SLICES-1:0][BEAT_BITS-1:0]           bm_data;
  logic [NUM_SLICES-1:0]                          bm_credit;
  logic                                           beam_launch;
  logic [NUM_SLICES-1:0]                          beam_done;

  logic [1:0][NUM_SLICES-1:0]                     rq_valid;
  logic [1:0][NUM_SLICES-1:0][INDEX_BITS-1:0]     rq_node;
  logic [1:0][NUM_SLICES-1:0][SLOT_BITS-1:0]      rq_slot;
  logic [1:0][NUM_SLICES-1:0]                     rq_credit;

  logic [1:0]                                     node_req_credit;
  logic [1:0]                                     node_req_valid;
  logic [1:0][ADDR_BITS-1:0]                      node_req_addr;
  logic [1:0]                                     node_rsp_valid;
  logic [1:0]                                     node_rsp_ready;
  logic [1:0][NODE_BITS-1:0]                      node_rsp_data;

  logic [1:0]                                     tag_pop;
  logic [1:0]                                     head_valid;
  logic [1:0][NUM_SLICES-1:0]                     head_slice;
  logic [1:0][SLOT_BITS-1:0]                      head_slot;
  logic [1:0]                                     next_valid;
  logic [1:0][NUM_SLICES-1:0]                     next_slice;
  logic [1:0][SLOT_BITS-1:0]                      next_slot;
  logic [1:0]                                     head_valid_next;
  logic [1:0][NUM_SLICES-1:0]                     head_slice_next;
  logic [1:0]                                     next_valid_next;
  logic [1:0][NUM_SLICES-1:0]                     next_slice_next;

  logic [1:0][NUM_SLICES-1:0]                     nrsp_valid;
  logic [1:0][NUM_SLICES-1:0][SLOT_BITS-1:0]      nrsp_slot;
  logic [1:0][NUM_SLICES-1:0][NODE_BITS-1:0]      nrsp_data;
  logic [1:0]                                     rsp_accepted;

  logic [NUM_SLICES-1:0]                          lf_valid;
  logic [NUM_SLICES-1:0][LEAF_BITS-1:0]           lf_data;
  logic [NUM_SLICES-1:0]                          lf_credit;
  logic [NUM_SLICES-1:0]                          ho_valid;
  logic [NUM_SLICES-1:0][HANDOFF_BITS-1:0]        ho_data;
  logic [NUM_SLICES-1:0]                          ho_credit;
  logic                                           leaf_sent;
  logic                                           handoff_sent;

  logic [NUM_SLICES-1:0]                          ev_split;
  logic [NUM_SLICES-1:0]                          ev_overflow;
  logic [NUM_SLICES-1:0][LIMIT_BITS-1:0]          cfg_quad_limit;
  logic [NUM_SLICES-1:0][LIMIT_BITS-1:0]          cfg_ray_limit;

  // Resets
  btu_reset #(.UNITS(UNITS)) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .unit_rst_n        (unit_rst_n),
    .leaf_rst_n        (leaf_rst_n),
    .handoff_rst_n     (handoff_rst_n),
    .slice_rst_n       (slice_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_in_reset_pclk(core_in_reset)
  );

  // Beams in
  btu_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (unit_rst_n[UNIT_DISPATCH]),
    .scan_en    (scan_en),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_last  (beam_last),
    .beam_data  (beam_data),
    .bm_valid   (bm_valid),
    .bm_last    (bm_last),
    .bm_data    (bm_data),
    .bm_credit  (bm_credit),
    .beam_launch(beam_launch),
    .beam_done  (beam_done)
  );

  // Node cache ports
  assign node_req_credit = {node1_req_credit, node0_req_credit};
  assign node_rsp_valid = {node1_rsp_valid, node0_rsp_valid};
  assign node_rsp_data = {node1_rsp_data, node0_rsp_data};
  assign node0_req_valid = node_req_valid[0];
  assign node0_req_addr = node_req_addr[0];
  assign node0_rsp_ready = node_rsp_ready[0];
  assign node1_req_valid = node_req_valid[1];
  assign node1_req_addr = node_req_addr[1];
  assign node1_rsp_ready = node_rsp_ready[1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    btu_node_arb u_node_arb (
      .clk            (clk),
      .rst_n          (unit_rst_n[UNIT_ARBITER + b]),
      .scan_en        (scan_en),
      .rq_valid       (rq_valid[b]),
      .rq_node        (rq_node[b]),
      .rq_slot        (rq_slot[b]),
      .rq_credit      (rq_credit[b]),
      .node_req_credit(node_req_credit[b]),
      .node_req_valid (node_req_valid[b]),
      .node_req_addr  (node_req_addr[b]),
      .tag_pop        (tag_pop[b]),
      .head_valid     (head_valid[b]),
      .head_slice     (head_slice[b]),
      .head_slot      (head_slot[b]),
      .next_valid     (next_valid[b]),
      .next_slice     (next_slice[b]),
      .next_slot      (next_slot[b]),
      .head_valid_next(head_valid_next[b]),
      .head_slice_next(head_slice_next[b]),
      .next_valid_next(next_valid_next[b]),
      .next_slice_next(next_slice_next[b])
    );
  end

  btu_node_ret u_node_ret (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_RETURN]),
    .scan_en         (scan_en),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_ready  (node_rsp_ready),
    .node_rsp_data   (node_rsp_data),
    .head_valid      (head_valid),
    .head_slice      (head_slice),
    .head_slot       (head_slot),
    .next_valid      (next_valid),
    .next_slice      (next_slice),
    .next_slot       (next_slot),
    .head_valid_next (head_valid_next),
    .head_slice_next (head_slice_next),
    .next_valid_next (next_valid_next),
    .next_slice_next (next_slice_next),
    .tag_pop         (tag_pop),
    .nrsp_valid      (nrsp_valid),
    .nrsp_slot       (nrsp_slot),
    .nrsp_data       (nrsp_data),
    .rsp_accepted    (rsp_accepted)
  );

  // Leaf records and hand-offs out
  btu_collect u_collect (
    .clk          (clk),
    .leaf_rst_n   (leaf_rst_n),
    .handoff_rst_n(handoff_rst_n),
    .scan_en      (scan_en),
    .lf_valid     (lf_valid),
    .lf_data      (lf_data),
    .lf_credit    (lf_credit),
    .ho_valid     (ho_valid),
    .ho_data      (ho_data),
    .ho_credit    (ho_credit),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_data    (leaf_data),
    .handoff_valid(handoff_valid),
    .handoff_ready(handoff_ready),
    .handoff_data (handoff_data),
    .leaf_sent    (leaf_sent),
    .handoff_sent (handoff_sent)
  );

  // Registers
  btu_apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .core_in_reset (core_in_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_COUNTERS]),
    .beam_launch   (beam_launch),
    .beam_done     (beam_done),
    .rsp_accepted  (rsp_accepted),
    .leaf_sent     (leaf_sent),
    .handoff_sent  (handoff_sent),
    .ev_split      (ev_split),
    .ev_overflow   (ev_overflow),
    .cfg_quad_limit(cfg_quad_limit),
    .cfg_ray_limit (cfg_ray_limit)
  );

  // Tied low until the top's own chains are stitched
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_CHAINS] = '0;

  // Slices
  btu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_quad_limit(cfg_quad_limit[0]),
    .cfg_ray_limit (cfg_ray_limit[0]),
    .bm_valid      (bm_valid[0]),
    .bm_last       (bm_last[0]),
    .bm_data       (bm_data[0]),
    .bm_credit     (bm_credit[0]),
    .rq0_valid     (rq_valid[0][0]),
    .rq0_node      (rq_node[0][0]),
    .rq0_slot      (rq_slot[0][0]),
    .rq0_credit    (rq_credit[0][0]),
    .rq1_valid     (rq_valid[1][0]),
    .rq1_node      (rq_node[1][0]),
    .rq1_slot      (rq_slot[1][0]),
    .rq1_credit    (rq_credit[1][0]),
    .nrsp0_valid   (nrsp_valid[0][0]),
    .nrsp0_slot    (nrsp_slot[0][0]),
    .nrsp0_data    (nrsp_data[0][0]),
    .nrsp1_valid   (nrsp_valid[1][0]),
    .nrsp1_slot    (nrsp_slot[1][0]),
    .nrsp1_data    (nrsp_data[1][0]),
    .lf_valid      (lf_valid[0]),
    .lf_data       (lf_data[0]),
    .lf_credit     (lf_credit[0]),
    .ho_valid      (ho_valid[0]),
    .ho_data       (ho_data[0]),
    .ho_credit     (ho_credit[0]),
    .ev_split      (ev_split[0]),
    .ev_overflow   (ev_overflow[0])
  );

  btu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_quad_limit(cfg_quad_limit[1]),
    .cfg_ray_limit (cfg_ray_limit[1]),
    .bm_valid      (bm_valid[1]),
    .bm_last       (bm_last[1]),
    .bm_data       (bm_data[1]),
    .bm_credit     (bm_credit[1]),
    .rq0_valid     (rq_valid[0][1]),
    .rq0_node      (rq_node[0][1]),
    .rq0_slot      (rq_slot[0][1]),
    .rq0_credit    (rq_credit[0][1]),
    .rq1_valid     (rq_valid[1][1]),
    .rq1_node      (rq_node[1][1]),
    .rq1_slot      (rq_slot[1][1]),
    .rq1_credit    (rq_credit[1][1]),
    .nrsp0_valid   (nrsp_valid[0][1]),
    .nrsp0_slot    (nrsp_slot[0][1]),
    .nrsp0_data    (nrsp_data[0][1]),
    .nrsp1_valid   (nrsp_valid[1][1]),
    .nrsp1_slot    (nrsp_slot[1][1]),
    .nrsp1_data    (nrsp_data[1][1]),
    .lf_valid      (lf_valid[1]),
    .lf_data       (lf_data[1]),
    .lf_credit     (lf_credit[1]),
    .ho_valid      (ho_valid[1]),
    .ho_data       (ho_data[1]),
    .ho_credit     (ho_credit[1]),
    .ev_split      (ev_split[1]),
    .ev_overflow   (ev_overflow[1])
  );

  btu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_quad_limit(cfg_quad_limit[2]),
    .cfg_ray_limit (cfg_ray_limit[2]),
    .bm_valid      (bm_valid[2]),
    .bm_last       (bm_last[2]),
    .bm_data       (bm_data[2]),
    .bm_credit     (bm_credit[2]),
    .rq0_valid     (rq_valid[0][2]),
    .rq0_node      (rq_node[0][2]),
    .rq0_slot      (rq_slot[0][2]),
    .rq0_credit    (rq_credit[0][2]),
    .rq1_valid     (rq_valid[1][2]),
    .rq1_node      (rq_node[1][2]),
    .rq1_slot      (rq_slot[1][2]),
    .rq1_credit    (rq_credit[1][2]),
    .nrsp0_valid   (nrsp_valid[0][2]),
    .nrsp0_slot    (nrsp_slot[0][2]),
    .nrsp0_data    (nrsp_data[0][2]),
    .nrsp1_valid   (nrsp_valid[1][2]),
    .nrsp1_slot    (nrsp_slot[1][2]),
    .nrsp1_data    (nrsp_data[1][2]),
    .lf_valid      (lf_valid[2]),
    .lf_data       (lf_data[2]),
    .lf_credit     (lf_credit[2]),
    .ho_valid      (ho_valid[2]),
    .ho_data       (ho_data[2]),
    .ho_credit     (ho_credit[2]),
    .ev_split      (ev_split[2]),
    .ev_overflow   (ev_overflow[2])
  );

  btu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_quad_limit(cfg_quad_limit[3]),
    .cfg_ray_limit (cfg_ray_limit[3]),
    .bm_valid      (bm_valid[3]),
    .bm_last       (bm_last[3]),
    .bm_data       (bm_data[3]),
    .bm_credit     (bm_credit[3]),
    .rq0_valid     (rq_valid[0][3]),
    .rq0_node      (rq_node[0][3]),
    .rq0_slot      (rq_slot[0][3]),
    .rq0_credit    (rq_credit[0][3]),
    .rq1_valid     (rq_valid[1][3]),
    .rq1_node      (rq_node[1][3]),
    .rq1_slot      (rq_slot[1][3]),
    .rq1_credit    (rq_credit[1][3]),
    .nrsp0_valid   (nrsp_valid[0][3]),
    .nrsp0_slot    (nrsp_slot[0][3]),
    .nrsp0_data    (nrsp_data[0][3]),
    .nrsp1_valid   (nrsp_valid[1][3]),
    .nrsp1_slot    (nrsp_slot[1][3]),
    .nrsp1_data    (nrsp_data[1][3]),
    .lf_valid      (lf_valid[3]),
    .lf_data       (lf_data[3]),
    .lf_credit     (lf_credit[3]),
    .ho_valid      (ho_valid[3]),
    .ho_data       (ho_data[3]),
    .ho_credit     (ho_credit[3]),
    .ev_split      (ev_split[3]),
    .ev_overflow   (ev_overflow[3])
  );

  btu_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_quad_limit(cfg_quad_limit[4]),
    .cfg_ray_limit (cfg_ray_limit[4]),
    .bm_valid      (bm_valid[4]),
    .bm_last       (bm_last[4]),
    .bm_data       (bm_data[4]),
    .bm_credit     (bm_credit[4]),
    .rq0_valid     (rq_valid[0][4]),
    .rq0_node      (rq_node[0][4]),
    .rq0_slot      (rq_slot[0][4]),
    .rq0_credit    (rq_credit[0][4]),
    .rq1_valid     (rq_valid[1][4]),
    .rq1_node      (rq_node[1][4]),
    .rq1_slot      (rq_slot[1][4]),
    .rq1_credit    (rq_credit[1][4]),
    .nrsp0_valid   (nrsp_valid[0][4]),
    .nrsp0_slot    (nrsp_slot[0][4]),
    .nrsp0_data    (nrsp_data[0][4]),
    .nrsp1_valid   (nrsp_valid[1][4]),
    .nrsp1_slot    (nrsp_slot[1][4]),
    .nrsp1_data    (nrsp_data[1][4]),
    .lf_valid      (lf_valid[4]),
    .lf_data       (lf_data[4]),
    .lf_credit     (lf_credit[4]),
    .ho_valid      (ho_valid[4]),
    .ho_data       (ho_data[4]),
    .ho_credit     (ho_credit[4]),
    .ev_split      (ev_split[4]),
    .ev_overflow   (ev_overflow[4])
  );

  btu_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_quad_limit(cfg_quad_limit[5]),
    .cfg_ray_limit (cfg_ray_limit[5]),
    .bm_valid      (bm_valid[5]),
    .bm_last       (bm_last[5]),
    .bm_data       (bm_data[5]),
    .bm_credit     (bm_credit[5]),
    .rq0_valid     (rq_valid[0][5]),
    .rq0_node      (rq_node[0][5]),
    .rq0_slot      (rq_slot[0][5]),
    .rq0_credit    (rq_credit[0][5]),
    .rq1_valid     (rq_valid[1][5]),
    .rq1_node      (rq_node[1][5]),
    .rq1_slot      (rq_slot[1][5]),
    .rq1_credit    (rq_credit[1][5]),
    .nrsp0_valid   (nrsp_valid[0][5]),
    .nrsp0_slot    (nrsp_slot[0][5]),
    .nrsp0_data    (nrsp_data[0][5]),
    .nrsp1_valid   (nrsp_valid[1][5]),
    .nrsp1_slot    (nrsp_slot[1][5]),
    .nrsp1_data    (nrsp_data[1][5]),
    .lf_valid      (lf_valid[5]),
    .lf_data       (lf_data[5]),
    .lf_credit     (lf_credit[5]),
    .ho_valid      (ho_valid[5]),
    .ho_data       (ho_data[5]),
    .ho_credit     (ho_credit[5]),
    .ev_split      (ev_split[5]),
    .ev_overflow   (ev_overflow[5])
  );

endmodule
