// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic rst_n_synchronized;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synchronized)
  );

  // In test mode the raw reset drives the logic directly, so that the tester
  // controls it in every shift and capture cycle.
  assign rst_n_sync = test_mode ? rst_n : rst_n_synchronized;

endmodule
