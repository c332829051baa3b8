// ============================================================================
// result_bus.sv
// OR merge and top register of one result level
// ============================================================================

module result_bus
  import btb_pkg::*;
#(
  parameter int WAY_BITS = 1
)(
  input  logic                                       clk,

  input  logic [NUM_BANKS-1:0]                       bank_hit,
  input  logic [NUM_BANKS-1:0]                       bank_taken,
  input  logic [NUM_BANKS-1:0][1:0]                  bank_slot,
  input  logic [NUM_BANKS-1:0][WAY_BITS-1:0]         bank_way,
  input  logic [NUM_BANKS-1:0][PC_BITS-1:0]          bank_target,
  input  logic [NUM_BANKS-1:0][RESULT_SLOT_BITS-1:0] bank_slots,

  output logic                                       hit,
  output logic                                       taken,
  output logic [1:0]                                 slot,
  output logic [WAY_BITS-1:0]                        way,
  output logic [PC_BITS-1:0]                         target,
  output logic [RESULT_SLOT_BITS-1:0]                slots
);

  localparam int PAIRS       = NUM_BANKS / 2;
  localparam int RESULT_BITS = 2 + 2 + WAY_BITS + PC_BITS + RESULT_SLOT_BITS;

  logic [NUM_BANKS-1:0][RESULT_BITS-1:0] bank_result;
  logic [PAIRS-1:0][RESULT_BITS-1:0]     pair_result;
  logic [RESULT_BITS-1:0]                spine_result;

  // --------------------------------------------------------------------------
  // Merge along the spine
  // --------------------------------------------------------------------------

  // Only the bank that holds a valid result drives non-zero fields, so the
  // merge is an OR. Pair p (banks 2p and 2p + 1) adds one OR level at its tap.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_result[bank] = {bank_hit[bank], bank_taken[bank], bank_slot[bank], bank_way[bank],
                           bank_target[bank], bank_slots[bank]};
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_result[pair] = bank_result[2 * pair] | bank_result[2 * pair + 1];
    end
  end

  always_comb begin
    spine_result = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      spine_result = spine_result | pair_result[pair];
    end
  end

  // --------------------------------------------------------------------------
  // Top register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    {hit, taken, slot, way, target, slots} <= spine_result;
  end

endmodule
