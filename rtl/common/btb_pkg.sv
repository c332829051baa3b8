// ============================================================================
// btb_pkg.sv
// Sizes, field layouts and encodings of the BTB
// ============================================================================

package btb_pkg;

  // Sizing
  localparam int VA_BITS        = 48;
  localparam int NUM_BANKS      = 8;
  localparam int BANK_BITS      = $clog2(NUM_BANKS);
  localparam int OFFSET_LSB     = 2;
  localparam int BLOCK_LSB      = 5;
  localparam int SET_LSB        = BLOCK_LSB + BANK_BITS;
  localparam int L1_SET_BITS    = 6;
  localparam int L2_SET_BITS    = 8;
  localparam int L1_SETS        = 1 << L1_SET_BITS;
  localparam int L2_SETS        = 1 << L2_SET_BITS;
  localparam int L1_WAYS        = 2;
  localparam int L2_WAYS        = 4;
  localparam int TAG_BITS       = 19;
  localparam int SLOTS          = 4;
  localparam int REGION_LSB     = 20;
  localparam int REGION_BITS    = VA_BITS - REGION_LSB;
  localparam int LOW_TARGET_BITS = REGION_LSB - OFFSET_LSB;
  localparam int MICRO_ENTRIES  = 16;
  localparam int FTQ_ENTRIES    = 24;
  localparam int FTQ_INDEX_BITS = 5;
  localparam int META_BITS      = 11;

  // Address fields
  localparam int PC_BITS        = VA_BITS - OFFSET_LSB;
  localparam int BLOCK_BITS     = VA_BITS - BLOCK_LSB;
  localparam int LOOKUP_VA_BITS = VA_BITS - SET_LSB;
  localparam int L1_TAG_LSB     = SET_LSB + L1_SET_BITS;
  localparam int L2_TAG_LSB     = SET_LSB + L2_SET_BITS;

  // Scan chains, fixed at the first synthesis
  localparam int BANK_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS  = 36;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + NUM_BANKS * BANK_SCAN_CHAINS;

  // Branch kinds
  localparam logic [1:0] KIND_EMPTY    = 2'd0;
  localparam logic [1:0] KIND_COND     = 2'd1;
  localparam logic [1:0] KIND_DIRECT   = 2'd2;
  localparam logic [1:0] KIND_INDIRECT = 2'd3;

  // Target region codes
  localparam logic [1:0] REGION_SAME = 2'd0;
  localparam logic [1:0] REGION_NEXT = 2'd1;
  localparam logic [1:0] REGION_PREV = 2'd2;
  localparam logic [1:0] REGION_FAR  = 2'd3;

  // Prediction source
  localparam logic [1:0] SOURCE_SEQUENTIAL = 2'd0;
  localparam logic [1:0] SOURCE_MICRO      = 2'd1;
  localparam logic [1:0] SOURCE_L1         = 2'd2;
  localparam logic [1:0] SOURCE_L2         = 2'd3;

  // Branch slot, 27 bits
  typedef struct packed {
    logic [LOW_TARGET_BITS-1:0] target;
    logic [1:0]                 region;
    logic [1:0]                 bias;
    logic [1:0]                 kind;
    logic [2:0]                 offset;
  } slot_t;

  localparam int SLOT_BITS = $bits(slot_t);

  // SRAM entry, 128 bits
  typedef struct packed {
    slot_t [SLOTS-1:0]   slot;
    logic [TAG_BITS-1:0] tag;
    logic                valid;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // Prediction metadata, carried out with the FTQ entry and back with the resolve
  typedef struct packed {
    logic       dp_changed;
    logic [1:0] l2_way;
    logic       l2_hit;
    logic       l1_way;
    logic       l1_hit;
    logic [3:0] micro_index;
    logic       micro_hit;
  } meta_t;

  // ftq_data, 72 bits
  typedef struct packed {
    meta_t                     meta;
    logic                      restart;
    logic [FTQ_INDEX_BITS-1:0] index;
    logic                      taken_far;
    logic [1:0]                source;
    logic [1:0]                taken_kind;
    logic                      taken;
    logic [2:0]                end_offset;
    logic [PC_BITS-1:0]        start;
  } ftq_out_t;

  // resolve_data, 112 bits
  typedef struct packed {
    meta_t                     meta;
    logic [FTQ_INDEX_BITS-1:0] index;
    logic                      mispredict;
    logic                      taken;
    logic [1:0]                kind;
    logic [PC_BITS-1:0]        target;
    logic [PC_BITS-1:0]        pc;
  } resolve_t;

  // Slot fields of dp_report, 7 bits each
  typedef struct packed {
    logic [1:0] bias;
    logic [1:0] kind;
    logic [2:0] offset;
  } report_slot_t;

  // dp_report, 64 bits
  typedef struct packed {
    logic [34:BLOCK_LSB]       block;
    report_slot_t [SLOTS-1:0]  slot;
    logic [FTQ_INDEX_BITS-1:0] index;
    logic                      valid;
  } dp_report_t;

  // dp_override, 56 bits; the target's VA[47:45] come from the block
  typedef struct packed {
    logic [44:OFFSET_LSB]      target;
    logic [1:0]                target_slot;
    logic                      target_valid;
    logic [SLOTS-1:0]          taken;
    logic [FTQ_INDEX_BITS-1:0] index;
    logic                      valid;
  } dp_override_t;

  localparam int FTQ_DATA_BITS     = $bits(ftq_out_t);
  localparam int RESOLVE_DATA_BITS = $bits(resolve_t);
  localparam int DP_REPORT_BITS    = $bits(dp_report_t);
  localparam int DP_OVERRIDE_BITS  = $bits(dp_override_t);

  // Fill bus
  localparam int FILL_DATA_BITS = 512;
  localparam int FILL_CTRL_BITS = 24;

  // Lookup result of one level, as carried on the result buses
  localparam int RESULT_SLOT_BITS = SLOTS * SLOT_BITS;

  // Memory test
  localparam int SRAMS_PER_BANK = L2_WAYS + 1;
  localparam int SRAMS          = NUM_BANKS * SRAMS_PER_BANK;

  // Ring commands and registers
  localparam logic [1:0] RING_COMMAND_MARCH  = 2'd1;
  localparam logic [1:0] RING_COMMAND_STATUS = 2'd2;
  localparam logic [5:0] RING_REG_COMMAND    = 6'h01;
  localparam logic [5:0] RING_REG_STATUS     = 6'h02;
  localparam logic [5:0] RING_REG_FAIL_LOW   = 6'h03;
  localparam logic [5:0] RING_REG_FAIL_HIGH  = 6'h04;
  localparam logic [5:0] RING_REG_CONTROL    = 6'h05;

  // Tag folds
  function automatic logic [TAG_BITS-1:0] l1_tag(input logic [VA_BITS-1:0] va);
    logic [TAG_BITS-1:0] tag;
    tag = '0;
    for (int bit_index = L1_TAG_LSB; bit_index < VA_BITS; bit_index++) begin
      tag[(bit_index - L1_TAG_LSB) % TAG_BITS] ^= va[bit_index];
    end
    return tag;
  endfunction

  function automatic logic [TAG_BITS-1:0] l2_tag(input logic [VA_BITS-1:0] va);
    logic [TAG_BITS-1:0] tag;
    tag = '0;
    for (int bit_index = L2_TAG_LSB; bit_index < VA_BITS; bit_index++) begin
      tag[(bit_index - L2_TAG_LSB) % TAG_BITS] ^= va[bit_index];
    end
    return tag;
  endfunction

endpackage
