// ============================================================================
// update_ctrl.sv
// Resolve port, redirects and training commands
// ============================================================================

module update_ctrl
  import btb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         resolve_valid,
  input  logic [RESOLVE_DATA_BITS-1:0] resolve_data,

  output logic                         resolve_flush,
  output logic                         redirect_valid,
  output logic [PC_BITS-1:0]           redirect_target,

  output logic [NUM_BANKS-1:0]         update_valid,
  output logic [L2_SET_BITS-1:0]       update_set,
  output logic [TAG_BITS-1:0]          update_l1_tag,
  output logic [TAG_BITS-1:0]          update_l2_tag,
  output logic [2:0]                   update_offset,
  output logic [1:0]                   update_kind,
  output logic                         update_taken,
  output logic [1:0]                   update_region,
  output logic [LOW_TARGET_BITS-1:0]   update_target,
  input  logic [NUM_BANKS-1:0]         update_drop,
  output logic [15:0]                  drop_count,

  output logic                         micro_write_valid,
  output logic                         micro_write_invalidate,
  output logic [BLOCK_BITS-1:0]        micro_write_block,
  output logic [2:0]                   micro_write_offset,
  output logic [1:0]                   micro_write_kind,
  output logic                         micro_write_far,
  output logic [PC_BITS-1:0]           micro_write_target,
  output logic [3:0]                   micro_write_index
);

  localparam int REGION_PC_LSB = REGION_LSB - OFFSET_LSB;
  localparam int BLOCK_PC_LSB  = BLOCK_LSB - OFFSET_LSB;
  localparam int SET_PC_LSB    = SET_LSB - OFFSET_LSB;

  // The FTQ index and the level hits and ways come back with every resolve,
  // but the bank update has no use for them.
  /* verilator lint_off UNUSEDSIGNAL */
  resolve_t                 resolve;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     port_valid;
  logic [PC_BITS-1:0]       port_pc;
  logic [PC_BITS-1:0]       port_target;
  logic [1:0]               port_kind;
  logic                     port_taken;
  logic                     port_mispredict;
  logic                     port_micro_hit;
  logic [3:0]               port_micro_index;
  logic [VA_BITS-1:0]       branch_va;
  logic [REGION_BITS-1:0]   pc_region;
  logic [REGION_BITS-1:0]   target_region;
  logic [1:0]               region;
  logic                     micro_write;
  logic                     micro_invalidate;
  logic [NUM_BANKS-1:0]     drop_q;

  // --------------------------------------------------------------------------
  // Resolve port register
  // --------------------------------------------------------------------------

  assign resolve = resolve_t'(resolve_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_pc          <= resolve.pc;
    port_target      <= resolve.target;
    port_kind        <= resolve.kind;
    port_taken       <= resolve.taken;
    port_mispredict  <= resolve.mispredict;
    port_micro_hit   <= resolve.meta.micro_hit;
    port_micro_index <= resolve.meta.micro_index;
  end

  // --------------------------------------------------------------------------
  // Redirect
  // --------------------------------------------------------------------------

  assign resolve_flush = port_valid && port_mispredict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
    end else begin
      redirect_valid <= resolve_flush;
    end
  end

  always_ff @(posedge clk) begin
    redirect_target <= port_taken ? port_target : port_pc + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Target region code
  // --------------------------------------------------------------------------

  assign pc_region     = port_pc[PC_BITS-1:REGION_PC_LSB];
  assign target_region = port_target[PC_BITS-1:REGION_PC_LSB];

  always_comb begin
    if (target_region == pc_region) begin
      region = REGION_SAME;
    end else if (target_region == pc_region + 1'b1) begin
      region = REGION_NEXT;
    end else if (target_region == pc_region - 1'b1) begin
      region = REGION_PREV;
    end else begin
      region = REGION_FAR;
    end
  end

  // --------------------------------------------------------------------------
  // Bank update command
  // --------------------------------------------------------------------------

  assign branch_va = {port_pc, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        update_valid[bank] <= port_valid && port_pc[BLOCK_PC_LSB +: BANK_BITS] == BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    update_set    <= port_pc[SET_PC_LSB +: L2_SET_BITS];
    update_l1_tag <= l1_tag(branch_va);
    update_l2_tag <= l2_tag(branch_va);
    update_offset <= port_pc[2:0];
    update_kind   <= port_kind;
    update_taken  <= port_taken;
    update_region <= region;
    update_target <= port_target[LOW_TARGET_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Micro-BTB command
  // --------------------------------------------------------------------------

  assign micro_write      = port_valid && port_taken
                            && (!port_micro_hit || port_mispredict || region == REGION_FAR);
  assign micro_invalidate = port_valid && !port_taken && port_mispredict && port_micro_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      micro_write_valid <= 1'b0;
    end else begin
      micro_write_valid <= micro_write || micro_invalidate;
    end
  end

  always_ff @(posedge clk) begin
    micro_write_invalidate <= !port_taken;
    micro_write_block      <= port_pc[PC_BITS-1:BLOCK_PC_LSB];
    micro_write_offset     <= port_pc[2:0];
    micro_write_kind       <= port_kind;
    micro_write_far        <= region == REGION_FAR;
    micro_write_target     <= port_target;
    micro_write_index      <= port_micro_index;
  end

  // --------------------------------------------------------------------------
  // Drop counter
  // --------------------------------------------------------------------------

  // Only one bank receives a command in a cycle, so at most one drop pulse
  // arrives in a cycle and an OR of the pulses counts them all.
  always_ff @(posedge clk) begin
    drop_q <= update_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (|drop_q && drop_count != 16'hffff) begin
      drop_count <= drop_count + 1'b1;
    end
  end

endmodule
