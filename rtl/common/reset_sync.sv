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
  // controls it in every shift and capture cycle. Each leg of the bypass is a
  // kept net, so that test_mode at 0 stops the raw reset at its own gate.
  // Built as one multiplexer, synthesis added the hazard cover of the raw
  // and synchronized resets, and the raw reset then reached the registers
  // in func, which the crossing check rejects.
  (* keep *) logic raw_leg;
  (* keep *) logic synchronized_leg;

  assign raw_leg          = test_mode && rst_n;
  assign synchronized_leg = !test_mode && rst_n_synchronized;
  assign rst_n_sync       = raw_leg || synchronized_leg;

endmodule
