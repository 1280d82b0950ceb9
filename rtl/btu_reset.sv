// Reset synchronizers and the core reset fan-out
module btu_reset #(
  parameter int UNITS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             pclk,
  input  logic                             presetn,
  output logic [UNITS-1:0]                 unit_rst_n,
  output logic [btu_pkg::SLICE_COLUMNS-1:0] leaf_rst_n,
  output logic [btu_pkg::SLICE_COLUMNS-1:0] handoff_rst_n,
  output logic [btu_pkg::NUM_SLICES-1:0]   slice_rst_n,
  output logic                             apb_rst_n,
  output logic                             core_in_reset_pclk
);

  import btu_pkg::*;

  logic                  core_sync_n;
  logic                  core_fanout_n;
  logic [NUM_SLICES-1:0] slice_fanout_n;
  logic                  core_flag_n;
  logic                  core_flag_sync_n;

  // The pin reaches all core logic, slices and top units alike, four clk edges
  // later, on assertion and on release. Each unit and each slice has its own
  // last register, and a slice's last two registers are its own, so that the
  // last one can stand at the slice's pin. The collector spans the spine, so it
  // gets a last register for each slice column of each merge, which stands
  // with that column's record registers. The clock must run during the reset
  // for it to take effect.
  btu_sync #(.STAGES(2)) u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_fanout_n <= core_sync_n;
    slice_fanout_n <= {NUM_SLICES{core_sync_n}};
    core_flag_n <= core_fanout_n;
  end

  always_ff @(posedge clk) begin
    unit_rst_n <= {UNITS{core_fanout_n}};
    leaf_rst_n <= {SLICE_COLUMNS{core_fanout_n}};
    handoff_rst_n <= {SLICE_COLUMNS{core_fanout_n}};
    slice_rst_n <= slice_fanout_n;
  end

  // Core state for the APB side
  btu_sync #(.STAGES(2)) u_flag_sync (
    .clk(pclk),
    .d  (core_flag_n),
    .q  (core_flag_sync_n)
  );

  assign core_in_reset_pclk = !core_flag_sync_n;

  // The APB logic sees presetn two pclk edges late
  btu_sync #(.STAGES(2)) u_apb_sync (
    .clk(pclk),
    .d  (presetn),
    .q  (apb_rst_n)
  );

endmodule
