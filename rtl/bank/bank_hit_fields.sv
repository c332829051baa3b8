// ============================================================================
// bank_hit_fields.sv
// Taken, slot and region fields of the hit way
// ============================================================================

module bank_hit_fields
  import btb_pkg::*;
#(
  parameter int WAYS = 2
) (
  input  logic [WAYS-1:0]      way_select,
  input  logic [WAYS-1:0]      way_taken,
  input  logic [WAYS-1:0][1:0] way_slot,
  input  logic [WAYS-1:0]      way_next,
  input  logic [WAYS-1:0]      way_prev,
  output logic                 taken,
  output logic [1:0]           slot,
  output logic                 use_next,
  output logic                 use_prev
);

  assign taken    = |(way_select & way_taken);
  assign use_next = |(way_select & way_next);
  assign use_prev = |(way_select & way_prev);

  always_comb begin
    slot = '0;
    for (int index = 0; index < WAYS; index++) begin
      slot = slot | (way_slot[index] & {2{way_select[index]}});
    end
  end

endmodule
