// ============================================================================
// gate_monitor.sv
// Clock and gated clock edges of every clock gate
// ============================================================================

module gate_monitor (
  input wire clk,
  input wire gated_clk
);

  longint unsigned clock_edges = 0;
  longint unsigned gated_edges = 0;

  always @(posedge clk) clock_edges++;
  always @(posedge gated_clk) gated_edges++;

  final $display("GATE %m %0d %0d", clock_edges, gated_edges);

endmodule

bind clock_gate gate_monitor u_gate_monitor (.clk(clk), .gated_clk(gated_clk));
bind sram_clock_gate gate_monitor u_gate_monitor (.clk(clk), .gated_clk(gated_clk));
