// ============================================================================
// fetch_addr.sv
// Fetch-address register F0 and next-index select
// ============================================================================

module fetch_addr
  import btb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      redirect_valid,
  input  logic [PC_BITS-1:0]        redirect_target,
  input  logic                      commit_valid,
  input  logic [PC_BITS-1:0]        commit_target,
  input  logic                      l2_override_valid,
  input  logic [PC_BITS-1:0]        l2_override_target,
  input  logic                      l1_override_valid,
  input  logic [PC_BITS-1:0]        l1_override_target,

  input  logic                      micro_hit,
  input  logic [PC_BITS-1:0]        micro_target,

  input  logic [FTQ_INDEX_BITS-1:0] ftq_occupancy,
  input  logic [3:0]                pipe_valid,

  output logic                      f0_valid,
  output logic [PC_BITS-1:0]        f0_pc,

  output logic [NUM_BANKS-1:0]      lookup_valid,
  output logic [LOOKUP_VA_BITS-1:0] lookup_va,
  output logic [2:0]                lookup_offset
);

  localparam int BLOCK_PC_LSB = BLOCK_LSB - OFFSET_LSB;
  localparam int SET_PC_LSB   = SET_LSB - OFFSET_LSB;

  logic               active;
  logic [5:0]         in_use;
  logic               issue;
  logic [PC_BITS-1:0] sequential_pc;
  logic [PC_BITS-1:0] next_pc;

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------

  // Entries not yet taken plus lookups in flight must stay below the queue
  // size. A redirect always issues, because it removes everything counted.
  always_comb begin
    in_use = 6'(ftq_occupancy) + 6'(f0_valid);
    for (int stage = 0; stage < 4; stage++) begin
      in_use = in_use + 6'(pipe_valid[stage]);
    end
  end

  assign issue = redirect_valid || (active && in_use < 6'(FTQ_ENTRIES));

  // --------------------------------------------------------------------------
  // Next-index select
  // --------------------------------------------------------------------------

  assign sequential_pc = {f0_pc[PC_BITS-1:BLOCK_PC_LSB] + 1'b1, 3'b000};

  // Without a lookup in F0 the address in it is still to be looked up.
  always_comb begin
    if (redirect_valid) begin
      next_pc = redirect_target;
    end else if (commit_valid) begin
      next_pc = commit_target;
    end else if (l2_override_valid) begin
      next_pc = l2_override_target;
    end else if (l1_override_valid) begin
      next_pc = l1_override_target;
    end else if (!f0_valid) begin
      next_pc = f0_pc;
    end else if (micro_hit) begin
      next_pc = micro_target;
    end else begin
      next_pc = sequential_pc;
    end
  end

  // --------------------------------------------------------------------------
  // F0 and its broadcast copy
  // --------------------------------------------------------------------------

  // The copy drives the lookup broadcast to the banks and must stay a
  // separate register from F0, which feeds the micro-BTB compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      f0_valid     <= 1'b0;
      lookup_valid <= '0;
    end else begin
      active   <= active || redirect_valid;
      f0_valid <= issue;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lookup_valid[bank] <= issue && next_pc[BLOCK_PC_LSB +: BANK_BITS] == BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    f0_pc         <= next_pc;
    lookup_va     <= next_pc[PC_BITS-1:SET_PC_LSB];
    lookup_offset <= next_pc[2:0];
  end

endmodule
