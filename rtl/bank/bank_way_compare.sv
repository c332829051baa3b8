// ============================================================================
// bank_way_compare.sv
// Tag compare and first-taken search of one way
// ============================================================================

module bank_way_compare
  import btb_pkg::*;
(
  input  entry_t                     entry,
  input  logic [TAG_BITS-1:0]        tag,
  input  logic [2:0]                 fetch_offset,
  output logic                       hit,
  output logic                       taken,
  output logic [1:0]                 slot,
  output logic [LOW_TARGET_BITS-1:0] target,
  output logic                       region_next,
  output logic                       region_prev
);

  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] first;
  logic             earlier;

  assign hit = entry.valid && (entry.tag == tag);

  // Taken slots at or after the fetch offset
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      candidate[index] = (entry.slot[index].kind != KIND_EMPTY)
                      && (entry.slot[index].offset >= fetch_offset)
                      && ((entry.slot[index].kind != KIND_COND) || entry.slot[index].bias[1]);
    end
  end

  // Lowest candidate
  always_comb begin
    earlier = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      first[index] = candidate[index] && !earlier;
      earlier      = earlier || candidate[index];
    end
  end

  assign taken = |candidate;
  assign slot  = {first[3] || first[2], first[3] || first[1]};

  // Target fields of the first taken slot
  always_comb begin
    target      = '0;
    region_next = 1'b0;
    region_prev = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      target      = target | (entry.slot[index].target & {LOW_TARGET_BITS{first[index]}});
      region_next = region_next || (first[index] && (entry.slot[index].region == REGION_NEXT));
      region_prev = region_prev || (first[index] && (entry.slot[index].region == REGION_PREV));
    end
  end

endmodule
