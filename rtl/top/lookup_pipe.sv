// ============================================================================
// lookup_pipe.sv
// Lookups in flight from F0 to the L1 step
// ============================================================================

module lookup_pipe
  import btb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               kill,

  input  logic               f0_valid,
  input  logic [PC_BITS-1:0] f0_pc,
  input  logic               micro_hit,
  input  logic [3:0]         micro_index,
  input  logic [2:0]         micro_offset,
  input  logic [1:0]         micro_kind,
  input  logic               micro_far,
  input  logic [PC_BITS-1:0] micro_target,

  output logic [3:0]         stage_valid,
  output logic [PC_BITS-1:0] stage4_pc,
  output logic               stage4_micro_hit,
  output logic [3:0]         stage4_micro_index,
  output logic [2:0]         stage4_micro_offset,
  output logic [1:0]         stage4_micro_kind,
  output logic               stage4_micro_far,
  output logic [PC_BITS-1:0] stage4_micro_target
);

  typedef struct packed {
    logic [PC_BITS-1:0] pc;
    logic               micro_hit;
    logic [3:0]         micro_index;
    logic [2:0]         micro_offset;
    logic [1:0]         micro_kind;
    logic               micro_far;
    logic [PC_BITS-1:0] micro_target;
  } lookup_t;

  lookup_t [3:0] stage;

  // --------------------------------------------------------------------------
  // Stages 1 to 4
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], f0_valid} & {4{!kill}};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= {f0_pc, micro_hit, micro_index, micro_offset, micro_kind, micro_far, micro_target};
    stage[3:1] <= stage[2:0];
  end

  assign stage4_pc           = stage[3].pc;
  assign stage4_micro_hit    = stage[3].micro_hit;
  assign stage4_micro_index  = stage[3].micro_index;
  assign stage4_micro_offset = stage[3].micro_offset;
  assign stage4_micro_kind   = stage[3].micro_kind;
  assign stage4_micro_far    = stage[3].micro_far;
  assign stage4_micro_target = stage[3].micro_target;

endmodule
