// ============================================================================
// override.sv
// L1 and L2 override steps and slot report
// ============================================================================

module override
  import btb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  redirect_valid,
  input  logic                                  commit_valid,
  output logic                                  kill_young,

  input  logic                                  lookup_valid,
  input  logic [PC_BITS-1:0]                    lookup_pc,
  input  logic                                  micro_hit,
  input  logic [3:0]                            micro_index,
  input  logic [2:0]                            micro_offset,
  input  logic [1:0]                            micro_kind,
  input  logic                                  micro_far,
  input  logic [PC_BITS-1:0]                    micro_target,

  input  logic                                  l1_hit,
  input  logic                                  l1_taken,
  input  logic [1:0]                            l1_slot,
  input  logic                                  l1_way,
  input  logic [PC_BITS-1:0]                    l1_target,
  input  logic [RESULT_SLOT_BITS-1:0]           l1_slots,

  input  logic                                  l2_hit,
  input  logic                                  l2_taken,
  input  logic [1:0]                            l2_slot,
  input  logic [1:0]                            l2_way,
  input  logic [PC_BITS-1:0]                    l2_target,
  input  logic [RESULT_SLOT_BITS-1:0]           l2_slots,

  input  logic [FTQ_INDEX_BITS-1:0]             allocate_index,
  output logic                                  allocate_write,
  output logic                                  allocate_valid,
  output logic [PC_BITS-1:0]                    allocate_start,
  output logic                                  allocate_micro_hit,
  output logic [3:0]                            allocate_micro_index,
  output logic                                  allocate_l1_hit,
  output logic                                  allocate_l1_way,

  output logic                                  update_valid,
  output logic [FTQ_INDEX_BITS-1:0]             update_index,
  output logic [2:0]                            update_end_offset,
  output logic                                  update_taken,
  output logic [1:0]                            update_kind,
  output logic                                  update_taken_far,
  output logic [1:0]                            update_source,
  output logic [PC_BITS-1:0]                    update_target,
  output logic [SLOTS-1:0][2:0]                 update_slot_offset,
  output logic [SLOTS-1:0][1:0]                 update_slot_kind,
  output logic [SLOTS-1:0][1:0]                 update_slot_region,
  output logic [SLOTS-1:0][LOW_TARGET_BITS-1:0] update_slot_target,
  output logic                                  update_l2_hit,
  output logic [1:0]                            update_l2_way,

  output logic                                  l1_override_valid,
  output logic [PC_BITS-1:0]                    l1_override_target,
  output logic                                  l2_override_valid,
  output logic [PC_BITS-1:0]                    l2_override_target,

  output logic [DP_REPORT_BITS-1:0]             dp_report
);

  localparam int BLOCK_PC_LSB = BLOCK_LSB - OFFSET_LSB;

  typedef struct packed {
    logic [2:0]         end_offset;
    logic               taken;
    logic [1:0]         kind;
    logic               taken_far;
    logic [1:0]         source;
    logic [PC_BITS-1:0] target;
  } prediction_t;

  // ==========================================================================
  // Level prediction
  // ==========================================================================

  // A FAR slot has no target of its own. It keeps the micro-BTB target when
  // the micro-BTB hit on the same offset, and falls through otherwise.
  function automatic prediction_t level_prediction(
    input logic               taken,
    input logic [2:0]         slot_offset,
    input logic [1:0]         slot_kind,
    input logic [1:0]         slot_region,
    input logic [PC_BITS-1:0] target,
    input logic               hit_in_micro,
    input logic [2:0]         offset_in_micro,
    input logic [PC_BITS-1:0] target_in_micro,
    input logic [1:0]         source
  );
    prediction_t prediction;
    prediction.end_offset = 3'd7;
    prediction.taken      = 1'b0;
    prediction.kind       = KIND_EMPTY;
    prediction.taken_far  = 1'b0;
    prediction.source     = source;
    prediction.target     = target;
    if (taken && slot_region != REGION_FAR) begin
      prediction.end_offset = slot_offset;
      prediction.taken      = 1'b1;
      prediction.kind       = slot_kind;
    end else if (taken && hit_in_micro && offset_in_micro == slot_offset) begin
      prediction.end_offset = slot_offset;
      prediction.taken      = 1'b1;
      prediction.kind       = slot_kind;
      prediction.taken_far  = 1'b1;
      prediction.target     = target_in_micro;
    end
    return prediction;
  endfunction

  // Predictions are equal when both fall through, or both are taken at the
  // same offset to the same target.
  function automatic logic differs(
    input logic               level_taken,
    input logic [2:0]         level_end,
    input logic [PC_BITS-1:0] level_target,
    input logic               current_taken,
    input logic [2:0]         current_end,
    input logic [PC_BITS-1:0] current_target
  );
    return level_taken != current_taken
           || (level_taken && (level_end != current_end || level_target != current_target));
  endfunction

  // ==========================================================================
  // L1 step (edge 5)
  // ==========================================================================

  slot_t [SLOTS-1:0]         l1_fields;
  prediction_t               micro_prediction;
  prediction_t               l1_level;
  logic                      l1_change;
  prediction_t               l1_prediction;
  logic                      l1_step;
  logic                      l2_step;
  logic                      l2_cancel;

  // Stage 5, between the two steps
  logic                      stage5_valid;
  logic [FTQ_INDEX_BITS-1:0] stage5_index;
  logic [PC_BITS-1:0]        stage5_pc;
  prediction_t               stage5_prediction;
  logic                      stage5_micro_hit;
  logic [2:0]                stage5_micro_offset;
  logic [PC_BITS-1:0]        stage5_micro_target;
  slot_t [SLOTS-1:0]         stage5_l1_slots;

  assign kill_young = redirect_valid || commit_valid || l2_override_valid || l1_override_valid;

  always_comb begin
    micro_prediction.end_offset = micro_hit ? micro_offset : 3'd7;
    micro_prediction.taken      = micro_hit;
    micro_prediction.kind       = micro_kind;
    micro_prediction.taken_far  = micro_far;
    micro_prediction.source     = micro_hit ? SOURCE_MICRO : SOURCE_SEQUENTIAL;
    micro_prediction.target     = micro_target;
  end

  assign l1_fields     = l1_slots;
  assign l1_level      = level_prediction(l1_taken, l1_fields[l1_slot].offset, l1_fields[l1_slot].kind,
                                          l1_fields[l1_slot].region, l1_target,
                                          micro_hit, micro_offset, micro_target, SOURCE_L1);
  assign l1_change     = l1_hit && differs(l1_level.taken, l1_level.end_offset, l1_level.target,
                                           micro_prediction.taken, micro_prediction.end_offset,
                                           micro_prediction.target);
  assign l1_prediction = l1_hit ? l1_level : micro_prediction;

  // An L2 override of block n in this cycle cancels the L1 step of block
  // n + 1, so that L1 and L2 overrides never remove an allocated entry. The
  // cancel holds back only the allocation pointer and the step's registers.
  // The entry fields are written all the same, into the free entry at the
  // pointer, which keeps the slow compare off their write enables.
  assign allocate_write = lookup_valid && !kill_young;
  assign l1_step        = allocate_write && !l2_cancel;

  assign allocate_valid       = l1_step;
  assign allocate_start       = lookup_pc;
  assign allocate_micro_hit   = micro_hit;
  assign allocate_micro_index = micro_index;
  assign allocate_l1_hit      = l1_hit;
  assign allocate_l1_way      = l1_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid      <= 1'b0;
      l1_override_valid <= 1'b0;
    end else begin
      stage5_valid      <= l1_step;
      l1_override_valid <= l1_step && l1_change;
    end
  end

  always_ff @(posedge clk) begin
    stage5_index        <= allocate_index;
    stage5_pc           <= lookup_pc;
    stage5_prediction   <= l1_prediction;
    stage5_micro_hit    <= micro_hit;
    stage5_micro_offset <= micro_offset;
    stage5_micro_target <= micro_target;
    stage5_l1_slots     <= l1_slots;
    l1_override_target  <= l1_level.taken ? l1_level.target
                                          : {lookup_pc[PC_BITS-1:BLOCK_PC_LSB] + 1'b1, 3'b000};
  end

  // ==========================================================================
  // L2 step (edge 6)
  // ==========================================================================

  slot_t [SLOTS-1:0]         l2_fields;
  prediction_t               l2_level;
  logic                      l2_change;
  prediction_t               l2_prediction;
  slot_t [SLOTS-1:0]         final_slots;
  logic                      report_valid;
  logic [FTQ_INDEX_BITS-1:0] report_index;
  report_slot_t [SLOTS-1:0]  report_slot;
  logic [34:BLOCK_LSB]       report_block;

  assign l2_fields     = l2_slots;
  assign l2_level      = level_prediction(l2_taken, l2_fields[l2_slot].offset, l2_fields[l2_slot].kind,
                                          l2_fields[l2_slot].region, l2_target,
                                          stage5_micro_hit, stage5_micro_offset, stage5_micro_target, SOURCE_L2);
  assign l2_change     = l2_hit && differs(l2_level.taken, l2_level.end_offset, l2_level.target,
                                           stage5_prediction.taken, stage5_prediction.end_offset,
                                           stage5_prediction.target);
  assign l2_prediction = l2_hit ? l2_level : stage5_prediction;
  assign final_slots   = l2_hit ? l2_fields : stage5_l1_slots;

  assign l2_step   = stage5_valid && !redirect_valid && !commit_valid;
  assign l2_cancel = l2_step && l2_change;

  // FTQ update
  assign update_valid      = l2_step;
  assign update_index      = stage5_index;
  assign update_end_offset = l2_prediction.end_offset;
  assign update_taken      = l2_prediction.taken;
  assign update_kind       = l2_prediction.kind;
  assign update_taken_far  = l2_prediction.taken_far;
  assign update_source     = l2_prediction.source;
  assign update_target     = l2_prediction.target;
  assign update_l2_hit     = l2_hit;
  assign update_l2_way     = l2_way;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      update_slot_offset[index] = final_slots[index].offset;
      update_slot_kind[index]   = final_slots[index].kind;
      update_slot_region[index] = final_slots[index].region;
      update_slot_target[index] = final_slots[index].target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_override_valid <= 1'b0;
    end else begin
      l2_override_valid <= l2_cancel;
    end
  end

  always_ff @(posedge clk) begin
    l2_override_target <= l2_level.taken ? l2_level.target
                                         : {stage5_pc[PC_BITS-1:BLOCK_PC_LSB] + 1'b1, 3'b000};
  end

  // --------------------------------------------------------------------------
  // Slot report
  // --------------------------------------------------------------------------

  // Slots before the start offset are reported empty, because this block
  // never executes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= l2_step;
    end
  end

  always_ff @(posedge clk) begin
    report_index <= stage5_index;
    report_block <= stage5_pc[34-OFFSET_LSB:BLOCK_PC_LSB];
    for (int index = 0; index < SLOTS; index++) begin
      if (final_slots[index].offset >= stage5_pc[2:0]) begin
        report_slot[index] <= {final_slots[index].bias, final_slots[index].kind, final_slots[index].offset};
      end else begin
        report_slot[index] <= '0;
      end
    end
  end

  assign dp_report = {report_block, report_slot, report_index, report_valid};

endmodule
