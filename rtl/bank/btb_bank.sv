// ============================================================================
// btb_bank.sv
// BTB bank partition with L1 and L2 arrays
// ============================================================================

module btb_bank
  import btb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out,

  input  logic                          lookup_valid,
  input  logic [VA_BITS-1:SET_LSB]      lookup_va,
  input  logic [2:0]                    lookup_offset,

  input  logic                          update_valid,
  input  logic [L2_SET_BITS-1:0]        update_set,
  input  logic [TAG_BITS-1:0]           update_l1_tag,
  input  logic [TAG_BITS-1:0]           update_l2_tag,
  input  logic [2:0]                    update_offset,
  input  logic [1:0]                    update_kind,
  input  logic                          update_taken,
  input  logic [1:0]                    update_region,
  input  logic [LOW_TARGET_BITS-1:0]    update_target,
  output logic                          update_drop,

  output logic                          result_l1_hit,
  output logic                          result_l1_taken,
  output logic [1:0]                    result_l1_slot,
  output logic                          result_l1_way,
  output logic [PC_BITS-1:0]            result_l1_target,
  output logic [RESULT_SLOT_BITS-1:0]   result_l1_slots,

  output logic                          result_l2_hit,
  output logic                          result_l2_taken,
  output logic [1:0]                    result_l2_slot,
  output logic [1:0]                    result_l2_way,
  output logic [PC_BITS-1:0]            result_l2_target,
  output logic [RESULT_SLOT_BITS-1:0]   result_l2_slots,

  input  logic                          bist_active,
  input  logic                          bist_write,
  input  logic                          bist_read,
  input  logic [7:0]                    bist_address,
  input  logic                          bist_data,
  input  logic                          bist_expect,
  input  logic                          bist_clear,
  output logic [SRAMS_PER_BANK-1:0]     bist_fail
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Lookup input register
  logic                                      sram_lookup_q;
  logic                                      sram_update_q;
  logic [VA_BITS-1:SET_LSB]                  lookup_va_q;
  logic [2:0]                                lookup_offset_q;
  logic [L2_SET_BITS-1:0]                    lookup_set;
  logic [TAG_BITS-1:0]                       lookup_l1_tag;
  logic [TAG_BITS-1:0]                       lookup_l2_tag;

  // Read stage
  logic                                      read_lookup_q;
  logic [L2_SET_BITS-1:0]                    read_set_q;
  logic [TAG_BITS-1:0]                       read_l1_tag_q;
  logic [TAG_BITS-1:0]                       read_l2_tag_q;
  logic [2:0]                                read_offset_q;
  logic [REGION_BITS-1:0]                    read_region_q;
  logic [REGION_BITS-1:0]                    read_region_next_q;
  logic [REGION_BITS-1:0]                    read_region_prev_q;

  // SRAM read data and per-way compare
  entry_t [L1_WAYS-1:0]                      l1_read_data;
  entry_t [L2_WAYS-1:0]                      l2_read_data;
  logic [L1_WAYS-1:0]                        l1_hit;
  logic [L1_WAYS-1:0]                        l1_taken;
  logic [L1_WAYS-1:0][1:0]                   l1_slot;
  logic [L1_WAYS-1:0][LOW_TARGET_BITS-1:0]   l1_target;
  logic [L1_WAYS-1:0]                        l1_next;
  logic [L1_WAYS-1:0]                        l1_prev;
  logic [L2_WAYS-1:0]                        l2_hit;
  logic [L2_WAYS-1:0]                        l2_taken;
  logic [L2_WAYS-1:0][1:0]                   l2_slot;
  logic [L2_WAYS-1:0][LOW_TARGET_BITS-1:0]   l2_target;
  logic [L2_WAYS-1:0]                        l2_next;
  logic [L2_WAYS-1:0]                        l2_prev;

  // Hit way fields
  logic                                      read_live;
  logic [L1_WAYS-1:0]                        l1_select;
  logic                                      l1_lookup_taken;
  logic [1:0]                                l1_lookup_slot;
  logic                                      l1_lookup_next;
  logic                                      l1_lookup_prev;
  logic                                      l2_lookup_taken;
  logic [1:0]                                l2_lookup_slot;
  logic                                      l2_lookup_next;
  logic                                      l2_lookup_prev;

  // Compare stage registers
  logic [L2_SET_BITS-1:0]                    result_set_q;
  logic [REGION_BITS-1:0]                    result_region_q;
  logic [REGION_BITS-1:0]                    result_region_next_q;
  logic [REGION_BITS-1:0]                    result_region_prev_q;
  entry_t [L1_WAYS-1:0]                      l1_entry_q;
  logic [L1_WAYS-1:0]                        l1_hit_q;
  logic [L1_WAYS-1:0]                        l1_select_q;
  logic [L1_WAYS-1:0][LOW_TARGET_BITS-1:0]   l1_target_q;
  logic                                      l1_taken_q;
  logic [1:0]                                l1_slot_q;
  logic                                      l1_next_q;
  logic                                      l1_prev_q;
  logic [L2_WAYS-1:0]                        l2_valid_q;
  slot_t [L2_WAYS-1:0][SLOTS-1:0]            l2_slots_q;
  logic [L2_WAYS-1:0]                        l2_hit_q;
  logic [L2_WAYS-1:0]                        l2_select_q;
  logic [L2_WAYS-1:0][LOW_TARGET_BITS-1:0]   l2_target_q;
  logic [L2_WAYS-1:0]                        l2_taken_q;
  logic [L2_WAYS-1:0][1:0]                   l2_slot_q;
  logic [L2_WAYS-1:0]                        l2_next_q;
  logic [L2_WAYS-1:0]                        l2_prev_q;

  // L2 result
  logic                                      l2_result_hit;
  logic                                      l2_result_taken;
  logic [1:0]                                l2_result_slot;
  logic [1:0]                                l2_result_way;
  logic [PC_BITS-1:0]                        l2_result_target;
  logic [RESULT_SLOT_BITS-1:0]               l2_result_slots;
  logic                                      result_l2_hit_q;
  logic                                      result_l2_taken_q;
  logic [1:0]                                result_l2_slot_q;
  logic [1:0]                                result_l2_way_q;
  logic [PC_BITS-1:0]                        result_l2_target_q;
  logic [RESULT_SLOT_BITS-1:0]               result_l2_slots_q;

  // Lookup touch
  logic                                      touch_l1_q;
  logic                                      touch_l1_way_q;
  logic                                      touch_l2_q;
  logic [1:0]                                touch_l2_way_q;
  logic [L2_SET_BITS-1:0]                    touch_set_q;

  // Updates
  logic                                      head_valid;
  logic [L2_SET_BITS-1:0]                    head_set;
  logic [TAG_BITS-1:0]                       head_l1_tag;
  logic [TAG_BITS-1:0]                       head_l2_tag;
  logic [2:0]                                head_offset;
  logic [1:0]                                head_kind;
  logic                                      head_taken;
  logic [1:0]                                head_region;
  logic [LOW_TARGET_BITS-1:0]                head_target;
  logic                                      update_done;
  logic                                      update_read;
  logic [SRAMS_PER_BANK-1:0]                 update_write;
  entry_t [L1_WAYS-1:0]                      update_l1_data;
  entry_t                                    update_l2_data;
  logic                                      update_l1_touch;
  logic                                      update_l1_way;
  logic                                      update_l2_touch;
  logic [1:0]                                update_l2_way;
  logic                                      l1_victim;
  logic [1:0]                                l2_victim;

  // Memory test
  logic                                      bist_active_q;
  logic                                      bist_l2_enable;
  logic                                      bist_l1_enable;
  logic                                      bist_write_q;
  logic [7:0]                                bist_address_q;
  logic                                      bist_data_q;

  // SRAM pins
  logic [L2_WAYS-1:0]                        l2_enable;
  logic [L2_WAYS-1:0]                        l2_write;
  logic [L2_WAYS-1:0][L2_SET_BITS-1:0]       l2_address;
  entry_t [L2_WAYS-1:0]                      l2_write_data;
  logic                                      l1_enable;
  logic                                      l1_write;
  logic [L1_SET_BITS-1:0]                    l1_address;
  entry_t [L1_WAYS-1:0]                      l1_write_data;
  logic [L2_WAYS-1:0]                        l2_clk;
  logic                                      l1_clk;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Lookup input register (edge 1)
  // ==========================================================================

  // The owner of the SRAMs in the next cycle is registered here, so the SRAM input
  // muxes see registered selects only. The memory test goes first, then the lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_lookup_q  <= 1'b0;
      sram_update_q  <= 1'b0;
    end else begin
      sram_lookup_q  <= lookup_valid && !bist_active;
      sram_update_q  <= !lookup_valid && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    lookup_va_q     <= lookup_va;
    lookup_offset_q <= lookup_offset;
  end

  assign lookup_set    = lookup_va_q[SET_LSB +: L2_SET_BITS];
  assign lookup_l1_tag = l1_tag({lookup_va_q, {SET_LSB{1'b0}}});
  assign lookup_l2_tag = l2_tag({lookup_va_q, {SET_LSB{1'b0}}});

  // ==========================================================================
  // Read stage (edge 2, SRAM capture)
  // ==========================================================================

  // A lookup that meets the memory test reads nothing and is answered as a miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup_q <= 1'b0;
    end else begin
      read_lookup_q <= sram_lookup_q;
    end
  end

  // An update read compares against its own tags
  always_ff @(posedge clk) begin
    read_set_q    <= lookup_set;
    read_l1_tag_q <= sram_lookup_q ? lookup_l1_tag : head_l1_tag;
    read_l2_tag_q <= sram_lookup_q ? lookup_l2_tag : head_l2_tag;
    read_offset_q <= lookup_offset_q;
    read_region_q <= lookup_va_q[VA_BITS-1:REGION_LSB];
  end

  // Neighbor regions, so that target formation is a select
  always_ff @(posedge clk) begin
    read_region_next_q <= lookup_va_q[VA_BITS-1:REGION_LSB] + 1'b1;
    read_region_prev_q <= lookup_va_q[VA_BITS-1:REGION_LSB] - 1'b1;
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  for (genvar way = 0; way < L2_WAYS; way++) begin : l2_array

    bank_sram_mux #(
      .ADDRESS_BITS (L2_SET_BITS),
      .DATA_BITS    (ENTRY_BITS)
    ) u_mux (
      .scan_en        (scan_en),
      .bist_active    (bist_active_q),
      .bist_enable    (bist_l2_enable),
      .bist_write     (bist_write_q),
      .bist_address   (bist_address_q),
      .bist_data      (bist_data_q),
      .lookup_select  (sram_lookup_q),
      .lookup_address (lookup_set),
      .update_select  (sram_update_q),
      .update_read    (update_read),
      .update_write   (update_write[way]),
      .update_address (head_set),
      .update_data    (update_l2_data),
      .enable         (l2_enable[way]),
      .write          (l2_write[way]),
      .address        (l2_address[way]),
      .write_data     (l2_write_data[way])
    );

    // Each SRAM is clocked only in the cycles in which it is enabled
    sram_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (l2_enable[way]),
      .gated_clk (l2_clk[way])
    );

    sram_256x128 u_sram (
      .clk        (l2_clk[way]),
      .enable     (l2_enable[way]),
      .write      (l2_write[way]),
      .address    (l2_address[way]),
      .write_data (l2_write_data[way]),
      .read_data  (l2_read_data[way])
    );

  end

  bank_sram_mux #(
    .ADDRESS_BITS (L1_SET_BITS),
    .DATA_BITS    (L1_WAYS * ENTRY_BITS)
  ) u_l1_mux (
    .scan_en        (scan_en),
    .bist_active    (bist_active_q),
    .bist_enable    (bist_l1_enable),
    .bist_write     (bist_write_q),
    .bist_address   (bist_address_q[L1_SET_BITS-1:0]),
    .bist_data      (bist_data_q),
    .lookup_select  (sram_lookup_q),
    .lookup_address (lookup_set[L1_SET_BITS-1:0]),
    .update_select  (sram_update_q),
    .update_read    (update_read),
    .update_write   (update_write[L2_WAYS]),
    .update_address (head_set[L1_SET_BITS-1:0]),
    .update_data    (update_l1_data),
    .enable         (l1_enable),
    .write          (l1_write),
    .address        (l1_address),
    .write_data     (l1_write_data)
  );

  sram_clock_gate u_l1_clock_gate (
    .clk       (clk),
    .enable    (l1_enable),
    .gated_clk (l1_clk)
  );

  sram_64x256 u_l1_sram (
    .clk        (l1_clk),
    .enable     (l1_enable),
    .write      (l1_write),
    .address    (l1_address),
    .write_data (l1_write_data),
    .read_data  (l1_read_data)
  );

  // ==========================================================================
  // Tag compare and first-taken search (edge 3)
  // ==========================================================================

  for (genvar way = 0; way < L1_WAYS; way++) begin : l1_compare
    bank_way_compare u_compare (
      .entry        (l1_read_data[way]),
      .tag          (read_l1_tag_q),
      .fetch_offset (read_offset_q),
      .hit          (l1_hit[way]),
      .taken        (l1_taken[way]),
      .slot         (l1_slot[way]),
      .target       (l1_target[way]),
      .region_next  (l1_next[way]),
      .region_prev  (l1_prev[way])
    );
  end

  for (genvar way = 0; way < L2_WAYS; way++) begin : l2_compare
    bank_way_compare u_compare (
      .entry        (l2_read_data[way]),
      .tag          (read_l2_tag_q),
      .fetch_offset (read_offset_q),
      .hit          (l2_hit[way]),
      .taken        (l2_taken[way]),
      .slot         (l2_slot[way]),
      .target       (l2_target[way]),
      .region_next  (l2_next[way]),
      .region_prev  (l2_prev[way])
    );
  end

  // The L1 hit way's narrow fields are combined ahead of the register, which keeps
  // the L1 result path to the ports short. L2 combines them after the register.
  // The reset enters through the lookup qualifier, so the L1 port registers clear
  // at the first edge of a reset without a reset gate on the SRAM read path.
  assign read_live = read_lookup_q && rst_n;
  assign l1_select = l1_hit & {L1_WAYS{read_live}};

  bank_hit_fields #(
    .WAYS (L1_WAYS)
  ) u_l1_fields (
    .way_select (l1_select),
    .way_taken  (l1_taken),
    .way_slot   (l1_slot),
    .way_next   (l1_next),
    .way_prev   (l1_prev),
    .taken      (l1_lookup_taken),
    .slot       (l1_lookup_slot),
    .use_next   (l1_lookup_next),
    .use_prev   (l1_lookup_prev)
  );

  // These registers load on every edge, because each user takes them in the next cycle only.
  // The raw hit serves the update engine, the select above only lookups.
  always_ff @(posedge clk) begin
    result_set_q         <= read_set_q;
    result_region_q      <= read_region_q;
    result_region_next_q <= read_region_next_q;
    result_region_prev_q <= read_region_prev_q;
    l1_entry_q           <= l1_read_data;
    l1_hit_q             <= l1_hit;
    l1_select_q          <= l1_select;
    l1_target_q          <= l1_target;
    l1_taken_q           <= l1_lookup_taken;
    l1_slot_q            <= l1_lookup_slot;
    l1_next_q            <= l1_lookup_next;
    l1_prev_q            <= l1_lookup_prev;
    for (int way = 0; way < L2_WAYS; way++) begin
      l2_valid_q[way] <= l2_read_data[way].valid;
      l2_slots_q[way] <= l2_read_data[way].slot;
    end
    l2_hit_q             <= l2_hit;
    l2_select_q          <= l2_hit & {L2_WAYS{read_live}};
    l2_target_q          <= l2_target;
    l2_taken_q           <= l2_taken;
    l2_slot_q            <= l2_slot;
    l2_next_q            <= l2_next;
    l2_prev_q            <= l2_prev;
  end

  // ==========================================================================
  // L1 result (combinational onto the ports)
  // ==========================================================================

  bank_result #(
    .WAYS (L1_WAYS)
  ) u_l1_result (
    .way_select   (l1_select_q),
    .way_target   (l1_target_q),
    .way_slots    ({l1_entry_q[1].slot, l1_entry_q[0].slot}),
    .lookup_taken (l1_taken_q),
    .lookup_slot  (l1_slot_q),
    .use_next     (l1_next_q),
    .use_prev     (l1_prev_q),
    .region       (result_region_q),
    .region_next  (result_region_next_q),
    .region_prev  (result_region_prev_q),
    .hit          (result_l1_hit),
    .taken        (result_l1_taken),
    .slot         (result_l1_slot),
    .way          (result_l1_way),
    .target       (result_l1_target),
    .slots        (result_l1_slots)
  );

  // ==========================================================================
  // L2 result (edge 4)
  // ==========================================================================

  bank_hit_fields #(
    .WAYS (L2_WAYS)
  ) u_l2_fields (
    .way_select (l2_select_q),
    .way_taken  (l2_taken_q),
    .way_slot   (l2_slot_q),
    .way_next   (l2_next_q),
    .way_prev   (l2_prev_q),
    .taken      (l2_lookup_taken),
    .slot       (l2_lookup_slot),
    .use_next   (l2_lookup_next),
    .use_prev   (l2_lookup_prev)
  );

  bank_result #(
    .WAYS (L2_WAYS)
  ) u_l2_result (
    .way_select   (l2_select_q),
    .way_target   (l2_target_q),
    .way_slots    (l2_slots_q),
    .lookup_taken (l2_lookup_taken),
    .lookup_slot  (l2_lookup_slot),
    .use_next     (l2_lookup_next),
    .use_prev     (l2_lookup_prev),
    .region       (result_region_q),
    .region_next  (result_region_next_q),
    .region_prev  (result_region_prev_q),
    .hit          (l2_result_hit),
    .taken        (l2_result_taken),
    .slot         (l2_result_slot),
    .way          (l2_result_way),
    .target       (l2_result_target),
    .slots        (l2_result_slots)
  );

  // Reset as a whole, so the ports are zero from the first edge of a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_l2_hit_q    <= 1'b0;
      result_l2_taken_q  <= 1'b0;
      result_l2_slot_q   <= '0;
      result_l2_way_q    <= '0;
      result_l2_target_q <= '0;
      result_l2_slots_q  <= '0;
    end else begin
      result_l2_hit_q    <= l2_result_hit;
      result_l2_taken_q  <= l2_result_taken;
      result_l2_slot_q   <= l2_result_slot;
      result_l2_way_q    <= l2_result_way;
      result_l2_target_q <= l2_result_target;
      result_l2_slots_q  <= l2_result_slots;
    end
  end

  assign result_l2_hit    = result_l2_hit_q;
  assign result_l2_taken  = result_l2_taken_q;
  assign result_l2_slot   = result_l2_slot_q;
  assign result_l2_way    = result_l2_way_q;
  assign result_l2_target = result_l2_target_q;
  assign result_l2_slots  = result_l2_slots_q;

  // ==========================================================================
  // Replacement state
  // ==========================================================================

  // Lookup hits touch at edge 5. The L2 touch has registers of its own beside the
  // result registers, which drive only the ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_l1_q <= 1'b0;
      touch_l2_q <= 1'b0;
    end else begin
      touch_l1_q <= result_l1_hit;
      touch_l2_q <= l2_result_hit;
    end
  end

  always_ff @(posedge clk) begin
    touch_l1_way_q <= result_l1_way;
    touch_l2_way_q <= l2_result_way;
    touch_set_q    <= result_set_q;
  end

  bank_replacement u_replacement (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_set      (touch_set_q),
    .lookup_l1_touch (touch_l1_q),
    .lookup_l1_way   (touch_l1_way_q),
    .lookup_l2_touch (touch_l2_q),
    .lookup_l2_way   (touch_l2_way_q),
    .update_set      (head_set),
    .update_l1_touch (update_l1_touch),
    .update_l1_way   (update_l1_way),
    .update_l2_touch (update_l2_touch),
    .update_l2_way   (update_l2_way),
    .victim_set      (head_set),
    .l1_victim       (l1_victim),
    .l2_victim       (l2_victim)
  );

  // ==========================================================================
  // Updates
  // ==========================================================================

  bank_update_queue u_update_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .update_valid  (update_valid),
    .update_set    (update_set),
    .update_l1_tag (update_l1_tag),
    .update_l2_tag (update_l2_tag),
    .update_offset (update_offset),
    .update_kind   (update_kind),
    .update_taken  (update_taken),
    .update_region (update_region),
    .update_target (update_target),
    .update_drop   (update_drop),
    .pop           (update_done),
    .head_valid    (head_valid),
    .head_set      (head_set),
    .head_l1_tag   (head_l1_tag),
    .head_l2_tag   (head_l2_tag),
    .head_offset   (head_offset),
    .head_kind     (head_kind),
    .head_taken    (head_taken),
    .head_region   (head_region),
    .head_target   (head_target)
  );

  bank_rmw u_rmw (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_active    (bist_active_q),
    .granted        (sram_update_q),
    .command_valid  (head_valid),
    .command_l1_tag (head_l1_tag),
    .command_l2_tag (head_l2_tag),
    .command_offset (head_offset),
    .command_kind   (head_kind),
    .command_taken  (head_taken),
    .command_region (head_region),
    .command_target (head_target),
    .command_done   (update_done),
    .l1_entry       (l1_entry_q),
    .l1_hit         (l1_hit_q),
    .l2_valid       (l2_valid_q),
    .l2_slots       (l2_slots_q),
    .l2_hit         (l2_hit_q),
    .l1_victim      (l1_victim),
    .l2_victim      (l2_victim),
    .read_request   (update_read),
    .write_request  (update_write),
    .l1_write_data  (update_l1_data),
    .l2_write_data  (update_l2_data),
    .l1_touch       (update_l1_touch),
    .l1_way         (update_l1_way),
    .l2_touch       (update_l2_touch),
    .l2_way         (update_l2_way)
  );

  // ==========================================================================
  // Memory test collar
  // ==========================================================================

  bank_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .l2_read_data (l2_read_data),
    .l1_read_data (l1_read_data),
    .active       (bist_active_q),
    .l2_enable    (bist_l2_enable),
    .l1_enable    (bist_l1_enable),
    .write        (bist_write_q),
    .address      (bist_address_q),
    .data         (bist_data_q)
  );

endmodule
