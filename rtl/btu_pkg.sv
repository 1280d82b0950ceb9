// Shared sizes and record layouts
package btu_pkg;

  // Sizing
  localparam int LANES = 3;
  localparam int PASSES = (6 + LANES - 1) / LANES;
  localparam int VISIT_GAP = (PASSES > 2) ? PASSES : 2;

  // Slices, slots and stack
  localparam int NUM_SLICES = 6;
  localparam int SLICE_COLUMNS = NUM_SLICES / 2;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int STACK_DEPTH = 16;
  localparam int CHILDREN = 6;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int BLOCK_SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Node cache and queues
  localparam int TAG_DEPTH = 64;
  localparam int NODE_CREDITS = 16;
  localparam int REQ_QUEUE_DEPTH = 4;
  localparam int OUT_QUEUE_DEPTH = 4;
  localparam int LEAF_QUEUE_DEPTH = 16;
  localparam int JOB_QUEUE_DEPTH = 8;

  // Record widths
  localparam int BEAT_BITS = 384;
  localparam int BEAM_BITS = 768;
  localparam int NODE_BITS = 512;
  localparam int ENTRY_BITS = 128;
  localparam int LEAF_BITS = 160;
  localparam int HANDOFF_BITS = 128;
  localparam int ADDR_BITS = 48;
  localparam int INDEX_BITS = 42;
  localparam int BEAM_ID_BITS = 16;
  localparam int NEAR_BITS = 16;
  localparam int SUBTILE_BITS = 6;
  localparam int MASK_BITS = 64;
  localparam int LIMIT_BITS = 7;

  // Beam record: planes in beat 0, the rest in beat 1
  localparam int PLANE_BITS = 96;
  localparam int BEAM_APEX = 384;
  localparam int BEAM_MASK = 480;
  localparam int BEAM_ROOT = 544;
  localparam int BEAM_ID = 586;
  localparam int BEAM_TMAX = 602;
  localparam int BEAM_DIR = 618;

  // Node record
  localparam int NODE_BOX_BITS = 48;
  localparam int NODE_META = 288;
  localparam int NODE_ORIGIN = 336;
  localparam int NODE_EXP = 432;
  localparam int NODE_BASE = 440;

  // Stack entry
  localparam int ENTRY_NODE = 0;
  localparam int ENTRY_MASK = 42;
  localparam int ENTRY_SUBTILE = 106;
  localparam int ENTRY_NEAR = 112;

  // Leaf record
  localparam int LEAF_INDEX = 0;
  localparam int LEAF_TRIS = 42;
  localparam int LEAF_LAST = 45;
  localparam int LEAF_EMPTY = 46;
  localparam int LEAF_MASK = 48;
  localparam int LEAF_NEAR = 112;
  localparam int LEAF_BEAM = 128;
  localparam int LEAF_SUBTILE = 144;

  // Hand-off record
  localparam int HANDOFF_INDEX = 0;
  localparam int HANDOFF_RAY = 42;
  localparam int HANDOFF_NEAR = 48;
  localparam int HANDOFF_BEAM = 64;
  localparam int HANDOFF_CAUSE = 80;

  // Configuration defaults
  localparam logic [LIMIT_BITS-1:0] QUAD_LIMIT_RESET = 7'd16;
  localparam logic [LIMIT_BITS-1:0] RAY_LIMIT_RESET = 7'd2;

  // Datapath latencies
  localparam int XFORM_LAT = 3;
  localparam int TEST_LAT = PASSES + 1;
  localparam int SORT_LAT = 1;

endpackage
