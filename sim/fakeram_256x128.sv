// ============================================================================
// fakeram_256x128.sv
// Behavioural model of the 256x128 SRAM macro
// ============================================================================

// A write replaces the whole word, and a read in the same cycle returns the
// old word. The output holds while the macro is disabled. A stuck-at fault
// set in sram_access changes only the word read, never the array.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  int         model_index;

  initial model_index = sram_access::enroll($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (sram_access::faulty) begin
        rd_out <= 128'(sram_access::read_word(model_index, int'(addr_in), 256'(mem[addr_in])));
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  // Accesses for a testbench that records them
  always @(posedge clk) begin
    if (sram_access::recording && ce_in) begin
      sram_access::note(sram_access::MACRO_256X128, we_in, int'(addr_in), 256'(wd_in));
    end
  end

endmodule
