// ============================================================================
// bank_result.sv
// Way select and target formation of one level
// ============================================================================

module bank_result
  import btb_pkg::*;
#(
  parameter  int WAYS     = 2,
  localparam int WAY_BITS = $clog2(WAYS)
) (
  input  logic [WAYS-1:0]                      way_select,
  input  logic [WAYS-1:0][LOW_TARGET_BITS-1:0] way_target,
  input  slot_t [WAYS-1:0][SLOTS-1:0]          way_slots,
  input  logic                                 lookup_taken,
  input  logic [1:0]                           lookup_slot,
  input  logic                                 use_next,
  input  logic                                 use_prev,
  input  logic [REGION_BITS-1:0]               region,
  input  logic [REGION_BITS-1:0]               region_next,
  input  logic [REGION_BITS-1:0]               region_prev,
  output logic                                 hit,
  output logic                                 taken,
  output logic [1:0]                           slot,
  output logic [WAY_BITS-1:0]                  way,
  output logic [PC_BITS-1:0]                   target,
  output logic [RESULT_SLOT_BITS-1:0]          slots
);

  logic [LOW_TARGET_BITS-1:0] low_target;
  logic                       use_same;

  assign hit   = |way_select;
  assign taken = lookup_taken;
  assign slot  = lookup_slot;

  // AND-OR select, zero without a hit
  always_comb begin
    way        = '0;
    low_target = '0;
    slots      = '0;
    for (int index = 0; index < WAYS; index++) begin
      way        = way | (WAY_BITS'(index) & {WAY_BITS{way_select[index]}});
      low_target = low_target | (way_target[index] & {LOW_TARGET_BITS{way_select[index]}});
      slots      = slots | (way_slots[index] & {RESULT_SLOT_BITS{way_select[index]}});
    end
  end

  // Target formation
  // A far slot forms its target from the fetch region, which the override ignores.
  assign use_same = lookup_taken && !use_next && !use_prev;

  assign target = {(region & {REGION_BITS{use_same}})
                 | (region_next & {REGION_BITS{use_next}})
                 | (region_prev & {REGION_BITS{use_prev}}),
                   low_target};

endmodule
