// ============================================================================
// stonefish_btb.sv
// Banked branch target buffer, top level
// ============================================================================

module stonefish_btb
  import btb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out,

  output logic                          ftq_valid,
  input  logic                          ftq_ready,
  output logic [FTQ_DATA_BITS-1:0]      ftq_data,

  input  logic                          resolve_valid,
  input  logic [RESOLVE_DATA_BITS-1:0]  resolve_data,

  output logic [DP_REPORT_BITS-1:0]     dp_report,
  input  logic [DP_OVERRIDE_BITS-1:0]   dp_override,

  input  logic [FILL_DATA_BITS-1:0]     fill_in_data,
  input  logic [FILL_CTRL_BITS-1:0]     fill_in_ctrl,
  output logic [FILL_DATA_BITS-1:0]     fill_out_data,
  output logic [FILL_CTRL_BITS-1:0]     fill_out_ctrl,

  input  logic [7:0]                    ring_in_data,
  input  logic                          ring_in_frame,
  output logic [7:0]                    ring_out_data,
  output logic                          ring_out_frame
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic                                       core_rst_n;
  logic                                       ring_reset_n;
  logic                                       bank_rst_n;

  // Redirects and kills
  logic                                       resolve_flush;
  logic                                       redirect_valid;
  logic [PC_BITS-1:0]                         redirect_target;
  logic                                       commit_valid;
  logic [PC_BITS-1:0]                         commit_target;
  logic                                       l1_override_valid;
  logic [PC_BITS-1:0]                         l1_override_target;
  logic                                       l2_override_valid;
  logic [PC_BITS-1:0]                         l2_override_target;
  logic                                       kill_young;

  // F0 and the micro-BTB
  logic                                       f0_valid;
  logic [PC_BITS-1:0]                         f0_pc;
  logic                                       micro_hit;
  logic [3:0]                                 micro_index;
  logic [2:0]                                 micro_offset;
  logic [1:0]                                 micro_kind;
  logic                                       micro_far;
  logic [PC_BITS-1:0]                         micro_target;
  logic                                       micro_write_valid;
  logic                                       micro_write_invalidate;
  logic [BLOCK_BITS-1:0]                      micro_write_block;
  logic [2:0]                                 micro_write_offset;
  logic [1:0]                                 micro_write_kind;
  logic                                       micro_write_far;
  logic [PC_BITS-1:0]                         micro_write_target;
  logic [3:0]                                 micro_write_index;
  logic                                       micro_disable;
  logic                                       core_micro_disable;

  // Lookups in flight
  logic [3:0]                                 pipe_valid;
  logic [PC_BITS-1:0]                         pipe_pc;
  logic                                       pipe_micro_hit;
  logic [3:0]                                 pipe_micro_index;
  logic [2:0]                                 pipe_micro_offset;
  logic [1:0]                                 pipe_micro_kind;
  logic                                       pipe_micro_far;
  logic [PC_BITS-1:0]                         pipe_micro_target;

  // Lookup broadcast
  logic [NUM_BANKS-1:0]                       lookup_valid;
  logic [LOOKUP_VA_BITS-1:0]                  lookup_va;
  logic [2:0]                                 lookup_offset;

  // Update broadcast
  logic [NUM_BANKS-1:0]                       update_valid;
  logic [L2_SET_BITS-1:0]                     update_set;
  logic [TAG_BITS-1:0]                        update_l1_tag;
  logic [TAG_BITS-1:0]                        update_l2_tag;
  logic [2:0]                                 update_offset;
  logic [1:0]                                 update_kind;
  logic                                       update_taken;
  logic [1:0]                                 update_region;
  logic [LOW_TARGET_BITS-1:0]                 update_target;
  logic [NUM_BANKS-1:0]                       update_drop;
  logic [15:0]                                drop_count;

  // Bank results. The valid outputs stay unread, because the result latency
  // is fixed and the top tracks every lookup itself.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0]                       bank_l1_hit;
  logic [NUM_BANKS-1:0]                       bank_l1_taken;
  logic [NUM_BANKS-1:0][1:0]                  bank_l1_slot;
  logic [NUM_BANKS-1:0]                       bank_l1_way;
  logic [NUM_BANKS-1:0][PC_BITS-1:0]          bank_l1_target;
  logic [NUM_BANKS-1:0][RESULT_SLOT_BITS-1:0] bank_l1_slots;
  logic [NUM_BANKS-1:0]                       bank_l2_hit;
  logic [NUM_BANKS-1:0]                       bank_l2_taken;
  logic [NUM_BANKS-1:0][1:0]                  bank_l2_slot;
  logic [NUM_BANKS-1:0][1:0]                  bank_l2_way;
  logic [NUM_BANKS-1:0][PC_BITS-1:0]          bank_l2_target;
  logic [NUM_BANKS-1:0][RESULT_SLOT_BITS-1:0] bank_l2_slots;

  // Merged results at the top
  logic                                       l1_hit;
  logic                                       l1_taken;
  logic [1:0]                                 l1_slot;
  logic                                       l1_way;
  logic [PC_BITS-1:0]                         l1_target;
  logic [RESULT_SLOT_BITS-1:0]                l1_slots;
  logic                                       l2_hit;
  logic                                       l2_taken;
  logic [1:0]                                 l2_slot;
  logic [1:0]                                 l2_way;
  logic [PC_BITS-1:0]                         l2_target;
  logic [RESULT_SLOT_BITS-1:0]                l2_slots;

  // FTQ writes
  logic                                       allocate_write;
  logic                                       allocate_valid;
  logic [FTQ_INDEX_BITS-1:0]                  allocate_index;
  logic [PC_BITS-1:0]                         allocate_start;
  logic                                       allocate_micro_hit;
  logic [3:0]                                 allocate_micro_index;
  logic                                       allocate_l1_hit;
  logic                                       allocate_l1_way;
  logic                                       queue_update_valid;
  logic [FTQ_INDEX_BITS-1:0]                  queue_update_index;
  logic [2:0]                                 queue_update_end_offset;
  logic                                       queue_update_taken;
  logic [1:0]                                 queue_update_kind;
  logic                                       queue_update_taken_far;
  logic [1:0]                                 queue_update_source;
  logic [PC_BITS-1:0]                         queue_update_target;
  logic [SLOTS-1:0][2:0]                      queue_update_slot_offset;
  logic [SLOTS-1:0][1:0]                      queue_update_slot_kind;
  logic [SLOTS-1:0][1:0]                      queue_update_slot_region;
  logic [SLOTS-1:0][LOW_TARGET_BITS-1:0]      queue_update_slot_target;
  logic                                       queue_update_l2_hit;
  logic [1:0]                                 queue_update_l2_way;
  logic [FTQ_INDEX_BITS-1:0]                  ftq_occupancy;

  // Memory test
  logic                                       ring_request;
  logic [1:0]                                 ring_command;
  logic                                       core_ack;
  logic                                       status_aborted;
  logic                                       status_fail;
  logic                                       status_march;
  logic [2:0]                                 status_first_bank;
  logic [2:0]                                 status_first_sram;
  logic [SRAMS-1:0]                           status_fail_mask;
  logic [15:0]                                status_drop_count;
  logic                                       bist_active;
  logic                                       bist_write;
  logic                                       bist_read;
  logic [7:0]                                 bist_address;
  logic                                       bist_data;
  logic                                       bist_expect;
  logic                                       bist_clear;
  logic [SRAMS-1:0]                           bist_fail;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_n)
  );

  // One more register for the banks, placed at the spine taps, so that the
  // core reset reaches all eight partitions within one cycle of wire.
  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  // ==========================================================================
  // Resolve and training
  // ==========================================================================

  update_ctrl u_update_ctrl (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .resolve_valid          (resolve_valid),
    .resolve_data           (resolve_data),
    .resolve_flush          (resolve_flush),
    .redirect_valid         (redirect_valid),
    .redirect_target        (redirect_target),
    .update_valid           (update_valid),
    .update_set             (update_set),
    .update_l1_tag          (update_l1_tag),
    .update_l2_tag          (update_l2_tag),
    .update_offset          (update_offset),
    .update_kind            (update_kind),
    .update_taken           (update_taken),
    .update_region          (update_region),
    .update_target          (update_target),
    .update_drop            (update_drop),
    .drop_count             (drop_count),
    .micro_write_valid      (micro_write_valid),
    .micro_write_invalidate (micro_write_invalidate),
    .micro_write_block      (micro_write_block),
    .micro_write_offset     (micro_write_offset),
    .micro_write_kind       (micro_write_kind),
    .micro_write_far        (micro_write_far),
    .micro_write_target     (micro_write_target),
    .micro_write_index      (micro_write_index)
  );

  // ==========================================================================
  // F0, micro-BTB and lookups in flight
  // ==========================================================================

  fetch_addr u_fetch_addr (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .redirect_valid     (redirect_valid),
    .redirect_target    (redirect_target),
    .commit_valid       (commit_valid),
    .commit_target      (commit_target),
    .l2_override_valid  (l2_override_valid),
    .l2_override_target (l2_override_target),
    .l1_override_valid  (l1_override_valid),
    .l1_override_target (l1_override_target),
    .micro_hit          (micro_hit),
    .micro_target       (micro_target),
    .ftq_occupancy      (ftq_occupancy),
    .pipe_valid         (pipe_valid),
    .f0_valid           (f0_valid),
    .f0_pc              (f0_pc),
    .lookup_valid       (lookup_valid),
    .lookup_va          (lookup_va),
    .lookup_offset      (lookup_offset)
  );

  // The copy has no reset. A core reset outlasts its two stages, so the copy
  // already equals CONTROL when the reset ends.
  sync_cell u_micro_disable_sync (
    .clk (clk),
    .d   (micro_disable),
    .q   (core_micro_disable)
  );

  micro_btb u_micro_btb (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .micro_disable    (core_micro_disable),
    .lookup_pc        (f0_pc),
    .hit              (micro_hit),
    .hit_index        (micro_index),
    .hit_offset       (micro_offset),
    .hit_kind         (micro_kind),
    .hit_far          (micro_far),
    .hit_target       (micro_target),
    .write_valid      (micro_write_valid),
    .write_invalidate (micro_write_invalidate),
    .write_block      (micro_write_block),
    .write_offset     (micro_write_offset),
    .write_kind       (micro_write_kind),
    .write_far        (micro_write_far),
    .write_target     (micro_write_target),
    .write_index      (micro_write_index)
  );

  lookup_pipe u_lookup_pipe (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .kill                (kill_young),
    .f0_valid            (f0_valid),
    .f0_pc               (f0_pc),
    .micro_hit           (micro_hit),
    .micro_index         (micro_index),
    .micro_offset        (micro_offset),
    .micro_kind          (micro_kind),
    .micro_far           (micro_far),
    .micro_target        (micro_target),
    .stage_valid         (pipe_valid),
    .stage4_pc           (pipe_pc),
    .stage4_micro_hit    (pipe_micro_hit),
    .stage4_micro_index  (pipe_micro_index),
    .stage4_micro_offset (pipe_micro_offset),
    .stage4_micro_kind   (pipe_micro_kind),
    .stage4_micro_far    (pipe_micro_far),
    .stage4_micro_target (pipe_micro_target)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  btb_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[0]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[0]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[0]),
    .result_l1_hit    (bank_l1_hit[0]),
    .result_l1_taken  (bank_l1_taken[0]),
    .result_l1_slot   (bank_l1_slot[0]),
    .result_l1_way    (bank_l1_way[0]),
    .result_l1_target (bank_l1_target[0]),
    .result_l1_slots  (bank_l1_slots[0]),
    .result_l2_hit    (bank_l2_hit[0]),
    .result_l2_taken  (bank_l2_taken[0]),
    .result_l2_slot   (bank_l2_slot[0]),
    .result_l2_way    (bank_l2_way[0]),
    .result_l2_target (bank_l2_target[0]),
    .result_l2_slots  (bank_l2_slots[0]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[0 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  btb_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[1]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[1]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[1]),
    .result_l1_hit    (bank_l1_hit[1]),
    .result_l1_taken  (bank_l1_taken[1]),
    .result_l1_slot   (bank_l1_slot[1]),
    .result_l1_way    (bank_l1_way[1]),
    .result_l1_target (bank_l1_target[1]),
    .result_l1_slots  (bank_l1_slots[1]),
    .result_l2_hit    (bank_l2_hit[1]),
    .result_l2_taken  (bank_l2_taken[1]),
    .result_l2_slot   (bank_l2_slot[1]),
    .result_l2_way    (bank_l2_way[1]),
    .result_l2_target (bank_l2_target[1]),
    .result_l2_slots  (bank_l2_slots[1]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[1 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  btb_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[2]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[2]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[2]),
    .result_l1_hit    (bank_l1_hit[2]),
    .result_l1_taken  (bank_l1_taken[2]),
    .result_l1_slot   (bank_l1_slot[2]),
    .result_l1_way    (bank_l1_way[2]),
    .result_l1_target (bank_l1_target[2]),
    .result_l1_slots  (bank_l1_slots[2]),
    .result_l2_hit    (bank_l2_hit[2]),
    .result_l2_taken  (bank_l2_taken[2]),
    .result_l2_slot   (bank_l2_slot[2]),
    .result_l2_way    (bank_l2_way[2]),
    .result_l2_target (bank_l2_target[2]),
    .result_l2_slots  (bank_l2_slots[2]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[2 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  btb_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[3]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[3]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[3]),
    .result_l1_hit    (bank_l1_hit[3]),
    .result_l1_taken  (bank_l1_taken[3]),
    .result_l1_slot   (bank_l1_slot[3]),
    .result_l1_way    (bank_l1_way[3]),
    .result_l1_target (bank_l1_target[3]),
    .result_l1_slots  (bank_l1_slots[3]),
    .result_l2_hit    (bank_l2_hit[3]),
    .result_l2_taken  (bank_l2_taken[3]),
    .result_l2_slot   (bank_l2_slot[3]),
    .result_l2_way    (bank_l2_way[3]),
    .result_l2_target (bank_l2_target[3]),
    .result_l2_slots  (bank_l2_slots[3]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[3 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  btb_bank u_bank4 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 4 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 4 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[4]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[4]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[4]),
    .result_l1_hit    (bank_l1_hit[4]),
    .result_l1_taken  (bank_l1_taken[4]),
    .result_l1_slot   (bank_l1_slot[4]),
    .result_l1_way    (bank_l1_way[4]),
    .result_l1_target (bank_l1_target[4]),
    .result_l1_slots  (bank_l1_slots[4]),
    .result_l2_hit    (bank_l2_hit[4]),
    .result_l2_taken  (bank_l2_taken[4]),
    .result_l2_slot   (bank_l2_slot[4]),
    .result_l2_way    (bank_l2_way[4]),
    .result_l2_target (bank_l2_target[4]),
    .result_l2_slots  (bank_l2_slots[4]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[4 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  btb_bank u_bank5 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 5 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 5 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[5]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[5]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[5]),
    .result_l1_hit    (bank_l1_hit[5]),
    .result_l1_taken  (bank_l1_taken[5]),
    .result_l1_slot   (bank_l1_slot[5]),
    .result_l1_way    (bank_l1_way[5]),
    .result_l1_target (bank_l1_target[5]),
    .result_l1_slots  (bank_l1_slots[5]),
    .result_l2_hit    (bank_l2_hit[5]),
    .result_l2_taken  (bank_l2_taken[5]),
    .result_l2_slot   (bank_l2_slot[5]),
    .result_l2_way    (bank_l2_way[5]),
    .result_l2_target (bank_l2_target[5]),
    .result_l2_slots  (bank_l2_slots[5]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[5 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  btb_bank u_bank6 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 6 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 6 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[6]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[6]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[6]),
    .result_l1_hit    (bank_l1_hit[6]),
    .result_l1_taken  (bank_l1_taken[6]),
    .result_l1_slot   (bank_l1_slot[6]),
    .result_l1_way    (bank_l1_way[6]),
    .result_l1_target (bank_l1_target[6]),
    .result_l1_slots  (bank_l1_slots[6]),
    .result_l2_hit    (bank_l2_hit[6]),
    .result_l2_taken  (bank_l2_taken[6]),
    .result_l2_slot   (bank_l2_slot[6]),
    .result_l2_way    (bank_l2_way[6]),
    .result_l2_target (bank_l2_target[6]),
    .result_l2_slots  (bank_l2_slots[6]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[6 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  btb_bank u_bank7 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 7 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 7 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .lookup_valid     (lookup_valid[7]),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid[7]),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop[7]),
    .result_l1_hit    (bank_l1_hit[7]),
    .result_l1_taken  (bank_l1_taken[7]),
    .result_l1_slot   (bank_l1_slot[7]),
    .result_l1_way    (bank_l1_way[7]),
    .result_l1_target (bank_l1_target[7]),
    .result_l1_slots  (bank_l1_slots[7]),
    .result_l2_hit    (bank_l2_hit[7]),
    .result_l2_taken  (bank_l2_taken[7]),
    .result_l2_slot   (bank_l2_slot[7]),
    .result_l2_way    (bank_l2_way[7]),
    .result_l2_target (bank_l2_target[7]),
    .result_l2_slots  (bank_l2_slots[7]),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[7 * SRAMS_PER_BANK +: SRAMS_PER_BANK])
  );

  // ==========================================================================
  // Result buses
  // ==========================================================================

  result_bus #(
    .WAY_BITS (1)
  ) u_l1_result_bus (
    .clk         (clk),
    .bank_hit    (bank_l1_hit),
    .bank_taken  (bank_l1_taken),
    .bank_slot   (bank_l1_slot),
    .bank_way    (bank_l1_way),
    .bank_target (bank_l1_target),
    .bank_slots  (bank_l1_slots),
    .hit         (l1_hit),
    .taken       (l1_taken),
    .slot        (l1_slot),
    .way         (l1_way),
    .target      (l1_target),
    .slots       (l1_slots)
  );

  result_bus #(
    .WAY_BITS (2)
  ) u_l2_result_bus (
    .clk         (clk),
    .bank_hit    (bank_l2_hit),
    .bank_taken  (bank_l2_taken),
    .bank_slot   (bank_l2_slot),
    .bank_way    (bank_l2_way),
    .bank_target (bank_l2_target),
    .bank_slots  (bank_l2_slots),
    .hit         (l2_hit),
    .taken       (l2_taken),
    .slot        (l2_slot),
    .way         (l2_way),
    .target      (l2_target),
    .slots       (l2_slots)
  );

  // ==========================================================================
  // Override steps and FTQ
  // ==========================================================================

  override u_override (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .redirect_valid       (redirect_valid),
    .commit_valid         (commit_valid),
    .kill_young           (kill_young),
    .lookup_valid         (pipe_valid[3]),
    .lookup_pc            (pipe_pc),
    .micro_hit            (pipe_micro_hit),
    .micro_index          (pipe_micro_index),
    .micro_offset         (pipe_micro_offset),
    .micro_kind           (pipe_micro_kind),
    .micro_far            (pipe_micro_far),
    .micro_target         (pipe_micro_target),
    .l1_hit               (l1_hit),
    .l1_taken             (l1_taken),
    .l1_slot              (l1_slot),
    .l1_way               (l1_way),
    .l1_target            (l1_target),
    .l1_slots             (l1_slots),
    .l2_hit               (l2_hit),
    .l2_taken             (l2_taken),
    .l2_slot              (l2_slot),
    .l2_way               (l2_way),
    .l2_target            (l2_target),
    .l2_slots             (l2_slots),
    .allocate_index       (allocate_index),
    .allocate_write       (allocate_write),
    .allocate_valid       (allocate_valid),
    .allocate_start       (allocate_start),
    .allocate_micro_hit   (allocate_micro_hit),
    .allocate_micro_index (allocate_micro_index),
    .allocate_l1_hit      (allocate_l1_hit),
    .allocate_l1_way      (allocate_l1_way),
    .update_valid         (queue_update_valid),
    .update_index         (queue_update_index),
    .update_end_offset    (queue_update_end_offset),
    .update_taken         (queue_update_taken),
    .update_kind          (queue_update_kind),
    .update_taken_far     (queue_update_taken_far),
    .update_source        (queue_update_source),
    .update_target        (queue_update_target),
    .update_slot_offset   (queue_update_slot_offset),
    .update_slot_kind     (queue_update_slot_kind),
    .update_slot_region   (queue_update_slot_region),
    .update_slot_target   (queue_update_slot_target),
    .update_l2_hit        (queue_update_l2_hit),
    .update_l2_way        (queue_update_l2_way),
    .l1_override_valid    (l1_override_valid),
    .l1_override_target   (l1_override_target),
    .l2_override_valid    (l2_override_valid),
    .l2_override_target   (l2_override_target),
    .dp_report            (dp_report)
  );

  ftq u_ftq (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .allocate_write       (allocate_write),
    .allocate_valid       (allocate_valid),
    .allocate_start       (allocate_start),
    .allocate_micro_hit   (allocate_micro_hit),
    .allocate_micro_index (allocate_micro_index),
    .allocate_l1_hit      (allocate_l1_hit),
    .allocate_l1_way      (allocate_l1_way),
    .allocate_index       (allocate_index),
    .update_valid         (queue_update_valid),
    .update_index         (queue_update_index),
    .update_end_offset    (queue_update_end_offset),
    .update_taken         (queue_update_taken),
    .update_kind          (queue_update_kind),
    .update_taken_far     (queue_update_taken_far),
    .update_source        (queue_update_source),
    .update_target        (queue_update_target),
    .update_slot_offset   (queue_update_slot_offset),
    .update_slot_kind     (queue_update_slot_kind),
    .update_slot_region   (queue_update_slot_region),
    .update_slot_target   (queue_update_slot_target),
    .update_l2_hit        (queue_update_l2_hit),
    .update_l2_way        (queue_update_l2_way),
    .resolve_flush        (resolve_flush),
    .redirect_valid       (redirect_valid),
    .occupancy            (ftq_occupancy),
    .ftq_valid            (ftq_valid),
    .ftq_ready            (ftq_ready),
    .ftq_data             (ftq_data),
    .dp_override          (dp_override),
    .commit_valid         (commit_valid),
    .commit_target        (commit_target)
  );

  // ==========================================================================
  // Fill bus
  // ==========================================================================

  fill_pipe u_fill_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fill_in_data  (fill_in_data),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl)
  );

  // ==========================================================================
  // Memory test and register ring
  // ==========================================================================

  mbist_ctrl u_mbist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_request      (ring_request),
    .ring_command      (ring_command),
    .core_ack          (core_ack),
    .status_aborted    (status_aborted),
    .status_fail       (status_fail),
    .status_march      (status_march),
    .status_first_bank (status_first_bank),
    .status_first_sram (status_first_sram),
    .status_fail_mask  (status_fail_mask),
    .status_drop_count (status_drop_count),
    .drop_count        (drop_count),
    .bist_active       (bist_active),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .ring_request      (ring_request),
    .ring_command      (ring_command),
    .core_ack          (core_ack),
    .status_aborted    (status_aborted),
    .status_fail       (status_fail),
    .status_march      (status_march),
    .status_first_bank (status_first_bank),
    .status_first_sram (status_first_sram),
    .status_fail_mask  (status_fail_mask),
    .status_drop_count (status_drop_count),
    .micro_disable     (micro_disable)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
