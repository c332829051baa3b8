// ============================================================================
// micro_btb.sv
// Sixteen-entry fully associative micro-BTB
// ============================================================================

module micro_btb
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  micro_disable,

  input  logic [PC_BITS-1:0]    lookup_pc,
  output logic                  hit,
  output logic [3:0]            hit_index,
  output logic [2:0]            hit_offset,
  output logic [1:0]            hit_kind,
  output logic                  hit_far,
  output logic [PC_BITS-1:0]    hit_target,

  input  logic                  write_valid,
  input  logic                  write_invalidate,
  input  logic [BLOCK_BITS-1:0] write_block,
  input  logic [2:0]            write_offset,
  input  logic [1:0]            write_kind,
  input  logic                  write_far,
  input  logic [PC_BITS-1:0]    write_target,
  input  logic [3:0]            write_index
);

  localparam int BLOCK_PC_LSB = BLOCK_LSB - OFFSET_LSB;

  typedef struct packed {
    logic [BLOCK_BITS-1:0] block;
    logic [2:0]            offset;
    logic [1:0]            kind;
    logic                  target_far;
    logic [PC_BITS-1:0]    target;
  } micro_entry_t;

  micro_entry_t [MICRO_ENTRIES-1:0] entry;
  logic [MICRO_ENTRIES-1:0]         valid;
  logic [3:0]                       victim;
  logic [MICRO_ENTRIES-1:0]         hit_vector;

  // Match stage
  logic [MICRO_ENTRIES-1:0]         write_match;
  logic [MICRO_ENTRIES-1:0]         write_live_match;
  logic [MICRO_ENTRIES-1:0]         invalidate_match;
  logic                             write_found;
  logic                             write_same_as_pending;
  logic [MICRO_ENTRIES-1:0]         write_target_entry;

  // Write stage
  logic [MICRO_ENTRIES-1:0]         pending_enable;
  logic [MICRO_ENTRIES-1:0]         pending_invalidate;
  micro_entry_t                     pending_entry;

  // --------------------------------------------------------------------------
  // Lookup compare and select
  // --------------------------------------------------------------------------

  // At most one entry holds a block, so the select is a plain AND-OR.
  always_comb begin
    for (int index = 0; index < MICRO_ENTRIES; index++) begin
      hit_vector[index] = valid[index]
                          && entry[index].block == lookup_pc[PC_BITS-1:BLOCK_PC_LSB]
                          && entry[index].offset >= lookup_pc[BLOCK_PC_LSB-1:0];
    end
  end

  always_comb begin
    hit_index  = '0;
    hit_offset = '0;
    hit_kind   = '0;
    hit_far    = 1'b0;
    hit_target = '0;
    for (int index = 0; index < MICRO_ENTRIES; index++) begin
      hit_index  = hit_index | (4'(index) & {4{hit_vector[index]}});
      hit_offset = hit_offset | (entry[index].offset & {3{hit_vector[index]}});
      hit_kind   = hit_kind | (entry[index].kind & {2{hit_vector[index]}});
      hit_far    = hit_far | (entry[index].target_far & hit_vector[index]);
      hit_target = hit_target | (entry[index].target & {PC_BITS{hit_vector[index]}});
    end
  end

  assign hit = |hit_vector;

  // --------------------------------------------------------------------------
  // Write match
  // --------------------------------------------------------------------------

  // A write is matched against the entries in one cycle and performed in the
  // next, to keep the 16 compares apart from the enables of 96 flops. A write
  // to the block of the write still pending goes to the same entry, so that a
  // block never gets two entries.
  always_comb begin
    for (int index = 0; index < MICRO_ENTRIES; index++) begin
      write_match[index] = valid[index] && entry[index].block == write_block;
    end
  end

  // The entry that the pending write replaces no longer holds its old block,
  // so a match there does not count.
  assign write_live_match      = write_match & ~pending_enable;
  assign write_found           = |write_live_match;
  assign write_same_as_pending = |pending_enable && pending_entry.block == write_block;

  // An invalidate also counts the entry of a pending write of its own block,
  // which holds that block both before and after the write.
  assign invalidate_match = write_live_match | (pending_enable & {MICRO_ENTRIES{write_same_as_pending}});

  always_comb begin
    if (write_same_as_pending) begin
      write_target_entry = pending_enable;
    end else if (write_found) begin
      write_target_entry = write_live_match;
    end else begin
      write_target_entry = MICRO_ENTRIES'(1) << victim;
    end
  end

  // An invalidate clears the entry that hit only if it still holds the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_enable     <= '0;
      pending_invalidate <= '0;
      victim             <= '0;
    end else begin
      pending_enable     <= write_target_entry
                            & {MICRO_ENTRIES{write_valid && !write_invalidate && !micro_disable}};
      pending_invalidate <= invalidate_match & (MICRO_ENTRIES'(1) << write_index)
                            & {MICRO_ENTRIES{write_valid && write_invalidate}};
      if (write_valid && !write_invalidate && !write_same_as_pending && !write_found) begin
        victim <= victim + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_entry <= {write_block, write_offset, write_kind, write_far, write_target};
  end

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------

  // The disable clears the valid bits and drops a matched write at the
  // register inputs, so that it stays off the compare path and wins over a
  // write made at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid | pending_enable) & ~pending_invalidate & {MICRO_ENTRIES{!micro_disable}};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < MICRO_ENTRIES; index++) begin
      if (pending_enable[index]) begin
        entry[index] <= pending_entry;
      end
    end
  end

endmodule
