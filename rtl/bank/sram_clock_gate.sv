// ============================================================================
// sram_clock_gate.sv
// Strong clock gate at an SRAM clock pin
// ============================================================================

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The SRAM enables are held off in scan shift, so the gate has no test
  // enable and stays closed there.
  ICGx8DC_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

endmodule
