// ============================================================================
// bank_merge.sv
// Merge of one update into the slots of one entry
// ============================================================================

module bank_merge
  import btb_pkg::*;
(
  input  slot_t [SLOTS-1:0]          slots,
  input  logic                       hit,
  input  logic [2:0]                 offset,
  input  logic [1:0]                 kind,
  input  logic                       taken,
  input  logic [1:0]                 region,
  input  logic [LOW_TARGET_BITS-1:0] target,
  output slot_t [SLOTS-1:0]          merged,
  output logic                       write
);

  logic [SLOTS-1:0]  match;
  logic [SLOTS-1:0]  below;
  logic [SLOTS-1:0]  insert_here;
  logic [SLOTS-1:0]  from_match;
  slot_t [SLOTS-1:0] changed;
  slot_t [SLOTS-1:0] next_slot;
  slot_t [SLOTS-1:0] previous_slot;
  slot_t [SLOTS-1:0] allocated;
  slot_t             inserted;
  logic              found;
  logic              any_match;
  logic              insertable;
  logic              remove;
  logic              change;
  logic              insert;
  logic              allocate;

  // Slot positions of the branch offset
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      match[index] = (slots[index].kind != KIND_EMPTY) && (slots[index].offset == offset);
      below[index] = (slots[index].kind != KIND_EMPTY) && (slots[index].offset < offset);
    end
  end

  always_comb begin
    found = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      found             = found || match[index];
      from_match[index] = found;
    end
  end

  assign insert_here = ~below & {below[SLOTS-2:0], 1'b1};
  assign any_match   = |match;
  assign insertable  = taken && (kind != KIND_EMPTY);

  // Operation
  assign remove   = hit && any_match && (kind == KIND_EMPTY);
  assign change   = hit && any_match && (kind != KIND_EMPTY);
  assign insert   = hit && !any_match && insertable;
  assign allocate = !hit && insertable;
  assign write    = remove || change || insert || allocate;

  // New slot
  assign inserted.offset = offset;
  assign inserted.kind   = kind;
  assign inserted.bias   = (kind == KIND_COND) ? 2'd2 : 2'd3;
  assign inserted.region = region;
  assign inserted.target = target;

  // Changed slot
  // Only a conditional branch steps its bias, every other kind sets it to 3.
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      changed[index] = slots[index];
      if (kind != KIND_COND) begin
        changed[index].bias = 2'd3;
      end else if (taken && (slots[index].bias != 2'd3)) begin
        changed[index].bias = slots[index].bias + 2'd1;
      end else if (!taken && (slots[index].bias != 2'd0)) begin
        changed[index].bias = slots[index].bias - 2'd1;
      end
      if (taken) begin
        changed[index].kind   = kind;
        changed[index].region = region;
        changed[index].target = target;
      end
    end
  end

  // Neighbor slots for the shifts
  always_comb begin
    for (int index = 0; index < SLOTS - 1; index++) begin
      next_slot[index]         = slots[index + 1];
      previous_slot[index + 1] = slots[index];
    end
    next_slot[SLOTS-1] = '0;
    previous_slot[0]   = '0;
  end

  always_comb begin
    allocated    = '0;
    allocated[0] = inserted;
  end

  // Merged slots
  // An insert into four full slots keeps the four lowest offsets, so the new slot can fall out.
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      merged[index] = slots[index];
      if (allocate) begin
        merged[index] = allocated[index];
      end else if (remove && from_match[index]) begin
        merged[index] = next_slot[index];
      end else if (change && match[index]) begin
        merged[index] = changed[index];
      end else if (insert && insert_here[index]) begin
        merged[index] = inserted;
      end else if (insert && !below[index]) begin
        merged[index] = previous_slot[index];
      end
    end
  end

endmodule
