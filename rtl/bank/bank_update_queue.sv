// ============================================================================
// bank_update_queue.sv
// Update command register and four-entry queue
// ============================================================================

module bank_update_queue
  import btb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       update_valid,
  input  logic [L2_SET_BITS-1:0]     update_set,
  input  logic [TAG_BITS-1:0]        update_l1_tag,
  input  logic [TAG_BITS-1:0]        update_l2_tag,
  input  logic [2:0]                 update_offset,
  input  logic [1:0]                 update_kind,
  input  logic                       update_taken,
  input  logic [1:0]                 update_region,
  input  logic [LOW_TARGET_BITS-1:0] update_target,
  output logic                       update_drop,

  input  logic                       pop,
  output logic                       head_valid,
  output logic [L2_SET_BITS-1:0]     head_set,
  output logic [TAG_BITS-1:0]        head_l1_tag,
  output logic [TAG_BITS-1:0]        head_l2_tag,
  output logic [2:0]                 head_offset,
  output logic [1:0]                 head_kind,
  output logic                       head_taken,
  output logic [1:0]                 head_region,
  output logic [LOW_TARGET_BITS-1:0] head_target
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [LOW_TARGET_BITS-1:0] target;
    logic [1:0]                 region;
    logic                       taken;
    logic [1:0]                 kind;
    logic [2:0]                 offset;
    logic [TAG_BITS-1:0]        l2_tag;
    logic [TAG_BITS-1:0]        l1_tag;
    logic [L2_SET_BITS-1:0]     set;
  } command_t;

  logic                  command_valid_q;
  command_t              command_q;
  command_t [DEPTH-1:0]  entry_q;
  command_t [DEPTH-1:0]  following;
  logic [2:0]            count_q;
  logic [2:0]            write_index;
  logic                  push;
  logic                  drop;
  logic                  drop_q;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_clk;

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_q.set    <= update_set;
    command_q.l1_tag <= update_l1_tag;
    command_q.l2_tag <= update_l2_tag;
    command_q.offset <= update_offset;
    command_q.kind   <= update_kind;
    command_q.taken  <= update_taken;
    command_q.region <= update_region;
    command_q.target <= update_target;
  end

  // Queue with the head at entry 0
  // A command that meets a full queue still enters when the head leaves at the same edge.
  assign push        = command_valid_q && ((count_q != 3'(DEPTH)) || pop);
  assign drop        = command_valid_q && (count_q == 3'(DEPTH)) && !pop;
  assign write_index = pop ? count_q - 3'd1 : count_q;

  always_comb begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      following[index] = entry_q[index + 1];
    end
    following[DEPTH-1] = entry_q[DEPTH-1];
  end

  // One clock gate per entry, open when the entry is written or shifts
  for (genvar index = 0; index < DEPTH; index++) begin : entry_gate
    assign entry_load[index] = (push && (write_index == 3'(index))) || pop;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      if (push && (write_index == 3'(index))) begin
        entry_q[index] <= command_q;
      end else begin
        entry_q[index] <= following[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      drop_q  <= 1'b0;
    end else begin
      count_q <= count_q + 3'(push) - 3'(pop);
      drop_q  <= drop;
    end
  end

  assign update_drop = drop_q;

  assign head_valid  = (count_q != 3'd0);
  assign head_set    = entry_q[0].set;
  assign head_l1_tag = entry_q[0].l1_tag;
  assign head_l2_tag = entry_q[0].l2_tag;
  assign head_offset = entry_q[0].offset;
  assign head_kind   = entry_q[0].kind;
  assign head_taken  = entry_q[0].taken;
  assign head_region = entry_q[0].region;
  assign head_target = entry_q[0].target;

endmodule
