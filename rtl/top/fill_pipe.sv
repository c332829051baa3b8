// ============================================================================
// fill_pipe.sv
// Two register stages of the L2 fill bus
// ============================================================================

module fill_pipe
  import btb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [FILL_DATA_BITS-1:0] fill_in_data,
  input  logic [FILL_CTRL_BITS-1:0] fill_in_ctrl,
  output logic [FILL_DATA_BITS-1:0] fill_out_data,
  output logic [FILL_CTRL_BITS-1:0] fill_out_ctrl
);

  logic                      stage1_clk;
  logic                      stage2_clk;
  logic [FILL_DATA_BITS-1:0] stage1_data;
  logic [FILL_DATA_BITS-1:0] stage2_data;
  logic [FILL_CTRL_BITS-1:0] stage1_ctrl;
  logic [FILL_CTRL_BITS-1:0] stage2_ctrl;

  // --------------------------------------------------------------------------
  // Stage 1, south end of the spine
  // --------------------------------------------------------------------------

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (fill_in_ctrl[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= fill_in_data;
  end

  always_ff @(posedge clk) begin
    stage1_ctrl <= fill_in_ctrl;
    if (!rst_n) begin
      stage1_ctrl[0] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, north end of the spine
  // --------------------------------------------------------------------------

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_ctrl[0]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  always_ff @(posedge clk) begin
    stage2_ctrl <= stage1_ctrl;
    if (!rst_n) begin
      stage2_ctrl[0] <= 1'b0;
    end
  end

  assign fill_out_data = stage2_data;
  assign fill_out_ctrl = stage2_ctrl;

endmodule
