// ============================================================================
// sync_cell.sv
// Two-stage synchronizer for one asynchronous level
// ============================================================================

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset, so they keep sampling through a reset of their
  // own domain and nothing stands between them.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
