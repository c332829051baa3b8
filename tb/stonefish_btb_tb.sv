// ============================================================================
// stonefish_btb_tb.sv
// Self-checking top-level testbench of Stonefish-BTB
// ============================================================================

module stonefish_btb_tb;

  import btb_pkg::*;
  import btb_model::*;

  // Entries whose sets or micro entry changed this recently are checked loosely
  localparam longint SETTLE_CYCLES  = 120;
  localparam int     RESOLVE_DELAY  = 6;
  localparam real    RING_PERIOD_NS = 4.0;

  // Result latency limits, cycles from F0 to the FTQ write, farthest pair
  localparam int     L1_RESULT_LIMIT = 5;
  localparam int     L2_RESULT_LIMIT = 6;
  localparam int     FARTHEST_BANKS [2] = '{1, 6};

  // ==========================================================================
  // Run control
  // ==========================================================================

  real    period_ns;
  string  test_name;
  int     seed;
  int     error_count;
  logic   debug;
  longint core_edge;
  longint ring_edge;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0t, core edge %0d: %s", $time, core_edge, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic ring_clk;
  real  ring_phase_ns;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(0.1);
    ring_phase_ns = real'($urandom_range(0, 3000)) / 1000.0;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                         rst_n;
  logic                         ring_rst_n;
  logic                         scan_en;
  logic                         test_mode;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;
  logic                         ftq_valid;
  logic                         ftq_ready;
  logic [FTQ_DATA_BITS-1:0]     ftq_data;
  logic                         resolve_valid;
  logic [RESOLVE_DATA_BITS-1:0] resolve_data;
  logic [DP_REPORT_BITS-1:0]    dp_report;
  logic [DP_OVERRIDE_BITS-1:0]  dp_override;
  logic [FILL_DATA_BITS-1:0]    fill_in_data;
  logic [FILL_CTRL_BITS-1:0]    fill_in_ctrl;
  logic [FILL_DATA_BITS-1:0]    fill_out_data;
  logic [FILL_CTRL_BITS-1:0]    fill_out_ctrl;
  logic [7:0]                   ring_in_data;
  logic                         ring_in_frame;
  logic [7:0]                   ring_out_data;
  logic                         ring_out_frame;

  stonefish_btb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ftq_valid      (ftq_valid),
    .ftq_ready      (ftq_ready),
    .ftq_data       (ftq_data),
    .resolve_valid  (resolve_valid),
    .resolve_data   (resolve_data),
    .dp_report      (dp_report),
    .dp_override    (dp_override),
    .fill_in_data   (fill_in_data),
    .fill_in_ctrl   (fill_in_ctrl),
    .fill_out_data  (fill_out_data),
    .fill_out_ctrl  (fill_out_ctrl),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  typedef struct {
    resolve_t value;
    logic     apply_model;
  } resolve_request_t;

  typedef struct {
    ftq_out_t    data;
    longint      at_edge;
    logic        certain;
    prediction_t prediction;
    choice_t     choice;
    logic        next_known;
    pc_t         next;
    dp_report_t  report;
    longint      report_edge;
  } received_t;

  typedef struct {
    logic       fresh;
    longint     at_edge;
    dp_report_t value;
  } report_entry_t;

  typedef struct {
    logic         active;
    pc_t          start;
    dp_override_t value;
    int           delay;
    logic         before_fetch;
    logic         expect_effect;
    logic         index_known;
    longint       report_edge;
  } dp_plan_t;

  typedef struct {
    logic    active;
    choice_t choice;
    logic    resend;
    longint  presented;
    ftq_out_t original;
    logic    earlier;
    choice_t earlier_choice;
  } dp_expect_t;

  typedef struct {
    logic [1:0] kind;
    pc_t        target;
    int         taken_percent;
  } branch_t;

  btb_reference  model;
  ring_reference registers;

  // ==========================================================================
  // Stimulus state shared by the test program and the clocked agents
  // ==========================================================================

  // Fetch side
  int               ready_percent;
  logic             ready_hold_low;

  // Resolves
  resolve_request_t resolve_queue [$];
  logic             branch_unit_on;
  int               branch_unit_spacing;
  longint           bank_resolve_edge [NUM_BANKS];
  branch_t          program_branches [pc_t];
  longint           resolves_sent;
  longint           mispredicts;
  longint           redirects_seen;

  // Direction predictor
  dp_plan_t         dp_plan;
  dp_expect_t       dp_expect [FTQ_ENTRIES];
  logic             live [FTQ_ENTRIES];
  logic             dp_random_on;
  dp_override_t     dp_manual;
  logic             dp_manual_valid;
  longint           dp_presented_edge;
  longint           dp_effect_edge;
  logic             resend_watch;
  logic [4:0]       resend_index;
  longint           resend_deadline;
  longint           dp_flush_edge;
  longint           dp_redirect_plan;
  longint           dp_effects;
  longint           dp_ignored;

  // Fill bus
  logic             fill_on;

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  logic   core_sample [3];
  logic   core_reset_now;
  logic   core_reset_before;
  longint core_release_edge;
  longint core_high_edge;
  longint sweep_end_edge;
  logic   core_idle;
  int     release_action;
  pc_t    release_address;
  logic   core_armed;
  logic   fill_armed;
  logic   ring_armed;

  // ==========================================================================
  // FTQ consumer state
  // ==========================================================================

  received_t     received [$];
  report_entry_t reports [FTQ_ENTRIES];
  logic          awaiting_restart;
  pc_t           restart_address;
  longint        redirect_edge;
  longint        restart_deadline;
  logic          index_known;
  logic [4:0]    next_index;
  logic          start_known;
  pc_t           next_start;
  logic          offer_held;
  ftq_out_t      offer_value;
  longint        transfers;
  longint        checked_exact;
  longint        checked_loose;
  longint        overrides_l1;
  longint        overrides_l2;
  longint        hits_l1;
  longint        hits_l2;
  longint        window_start;
  longint        window_end;
  longint        window_transfers;
  logic          no_hit_window;
  longint        ready_run_edge;
  longint        longest_restart;
  ftq_out_t      last_restart_entry;
  received_t     last_probe_record;
  logic          restart_taken;
  longint        last_restart_edge;
  pc_t           last_transfer_start;
  longint        report_by_block [logic [29:0]];

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  function automatic pc_t pc_of(logic [VA_BITS-1:0] va);
    return va[VA_BITS-1:OFFSET_LSB];
  endfunction

  // A block in a given bank, L1 set and L2 upper bits, with a distinguishing tag
  function automatic pc_t place(int bank, int l1_set, int l2_upper, int tag, int region);
    logic [VA_BITS-1:0] va;
    va = '0;
    va[BLOCK_LSB +: BANK_BITS]          = BANK_BITS'(bank);
    va[SET_LSB +: L1_SET_BITS]          = L1_SET_BITS'(l1_set);
    va[SET_LSB + L1_SET_BITS +: 2]      = 2'(l2_upper);
    va[SET_LSB + L2_SET_BITS +: 4]      = 4'(tag);
    va[REGION_LSB +: REGION_BITS]       = REGION_BITS'(region);
    return pc_of(va);
  endfunction

  function automatic logic [4:0] index_after(logic [4:0] index);
    return (index == 5'(FTQ_ENTRIES - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  // Distance in allocation order from the next entry fetch will take
  function automatic int age_of(logic [4:0] index);
    int distance;
    distance = int'(index) - int'(next_index);
    if (distance < 0) distance += FTQ_ENTRIES;
    return distance;
  endfunction

  function automatic resolve_t make_resolve(pc_t pc, logic [1:0] kind, logic taken, pc_t target,
                                            logic mispredict, meta_t meta);
    resolve_t value;
    value            = '0;
    value.pc         = pc;
    value.kind       = kind;
    value.taken      = taken;
    value.target     = target;
    value.mispredict = mispredict;
    value.meta       = meta;
    return value;
  endfunction

  // ==========================================================================
  // Entry checks against the model
  // ==========================================================================

  function automatic void check_prediction(ftq_out_t entry, prediction_t expected);
    string where;
    where = $sformatf("entry %0d start %h", entry.index, entry.start);
    if (entry.end_offset != expected.choice.end_offset || entry.taken != expected.choice.taken)
      fail($sformatf("%s: end %0d taken %0d, expected end %0d taken %0d (source %0d, l1 hit %0d, l2 hit %0d)",
                     where, entry.end_offset, entry.taken, expected.choice.end_offset, expected.choice.taken,
                     expected.source, expected.l1.hit, expected.l2.hit));
    if (entry.taken_kind != expected.choice.kind)
      fail($sformatf("%s: taken kind %0d, expected %0d", where, entry.taken_kind, expected.choice.kind));
    if (entry.source != expected.source)
      fail($sformatf("%s: source %0d, expected %0d", where, entry.source, expected.source));
    if (entry.taken_far != expected.choice.far_target)
      fail($sformatf("%s: taken_far %0d, expected %0d", where, entry.taken_far, expected.choice.far_target));
    if (entry.meta.micro_hit != expected.meta.micro_hit ||
        (expected.meta.micro_hit && entry.meta.micro_index != expected.meta.micro_index))
      fail($sformatf("%s: micro hit %0d index %0d, expected hit %0d index %0d", where, entry.meta.micro_hit,
                     entry.meta.micro_index, expected.meta.micro_hit, expected.meta.micro_index));
    if (entry.meta.l1_hit != expected.meta.l1_hit || (expected.meta.l1_hit && entry.meta.l1_way != expected.meta.l1_way))
      fail($sformatf("%s: L1 hit %0d way %0d, expected hit %0d way %0d", where, entry.meta.l1_hit, entry.meta.l1_way,
                     expected.meta.l1_hit, expected.meta.l1_way));
    if (entry.meta.l2_hit != expected.meta.l2_hit || (expected.meta.l2_hit && entry.meta.l2_way != expected.meta.l2_way))
      fail($sformatf("%s: L2 hit %0d way %0d, expected hit %0d way %0d", where, entry.meta.l2_hit, entry.meta.l2_way,
                     expected.meta.l2_hit, expected.meta.l2_way));
    if (entry.meta.dp_changed)
      fail($sformatf("%s: dp_changed set without a direction override", where));
  endfunction

  function automatic void check_report(ftq_out_t entry, logic certain, prediction_t expected);
    report_entry_t report;
    report_slot_t [SLOTS-1:0] expected_slots;
    int last_offset;
    report = reports[entry.index];
    if (!report.fresh) begin
      fail($sformatf("entry %0d start %h transferred without a dp_report", entry.index, entry.start));
      return;
    end
    reports[entry.index].fresh = 1'b0;
    if (report.at_edge >= core_edge)
      fail($sformatf("entry %0d transferred in the cycle of its dp_report", entry.index));
    if (report.value.block != entry.start[32:3])
      fail($sformatf("dp_report of entry %0d: block %h, expected %h", entry.index, report.value.block, entry.start[32:3]));
    last_offset = -1;
    for (int index = 0; index < SLOTS; index++) begin
      if (report.value.slot[index].kind != KIND_EMPTY) begin
        if (int'(report.value.slot[index].offset) < int'(entry.start[2:0]))
          fail($sformatf("dp_report of entry %0d: slot %0d at offset %0d before the start offset %0d", entry.index,
                         index, report.value.slot[index].offset, entry.start[2:0]));
        if (int'(report.value.slot[index].offset) <= last_offset)
          fail($sformatf("dp_report of entry %0d: slots out of order", entry.index));
        last_offset = int'(report.value.slot[index].offset);
      end
    end
    if (certain) begin
      expected_slots = report_slots(entry.start, expected.slots);
      if (report.value.slot != expected_slots)
        fail($sformatf("dp_report of entry %0d start %h: slots %h, expected %h", entry.index, entry.start,
                       report.value.slot, expected_slots));
    end
  endfunction

  // Whether the model saw an override at this level in the last probed entry
  function automatic logic received_override(int level);
    if (!last_probe_record.certain) return 1'b0;
    return (level == 1) ? last_probe_record.prediction.l1_override : last_probe_record.prediction.l2_override;
  endfunction

  // ==========================================================================
  // Flushes as the bench sees them
  // ==========================================================================

  function automatic void flush_all();
    received.delete();
    for (int index = 0; index < FTQ_ENTRIES; index++) begin
      live[index]             = 1'b0;
      dp_expect[index].active = 1'b0;
    end
    index_known = 1'b0;
  endfunction

  function automatic void stale_reports();
    for (int index = 0; index < FTQ_ENTRIES; index++) reports[index].fresh = 1'b0;
  endfunction

  // A presented redirect, sampled at edge t
  function automatic void note_redirect(longint t, pc_t address);
    flush_all();
    core_idle        = 1'b0;
    awaiting_restart = 1'b1;
    restart_address  = address;
    redirect_edge    = t;
    restart_deadline = t + 40;
    report_by_block.delete();
    start_known      = 1'b1;
    next_start       = address;
    redirects_seen++;
  endfunction

  // ==========================================================================
  // Fill bus reference: two stages, data loads only with valid
  // ==========================================================================

  logic                      stage1_valid;
  logic [FILL_CTRL_BITS-1:0] stage1_ctrl;
  logic [FILL_DATA_BITS-1:0] stage1_data;
  logic                      stage1_data_known;
  logic                      stage2_valid;
  logic [FILL_CTRL_BITS-1:0] stage2_ctrl;
  logic [FILL_DATA_BITS-1:0] stage2_data;
  logic                      stage2_data_known;
  int                        fill_ctrl_known;
  longint                    fill_transfers;

  task automatic fill_check();
    if (fill_ctrl_known >= 2 && fill_out_ctrl[FILL_CTRL_BITS-1:1] !== stage2_ctrl[FILL_CTRL_BITS-1:1])
      fail($sformatf("fill_out_ctrl %h, expected %h", fill_out_ctrl, stage2_ctrl));
    if (fill_out_ctrl[0] !== stage2_valid)
      fail($sformatf("fill_out valid %b, expected %b", fill_out_ctrl[0], stage2_valid));
    if (stage2_data_known && fill_out_data !== stage2_data)
      fail("fill_out_data differs from the last valid transfer");
    if (stage2_valid) fill_transfers++;

    // Registers as they load at this edge; stage 2 data loads only behind a valid stage 1
    if (stage1_valid) begin
      stage2_data       = stage1_data;
      stage2_data_known = stage1_data_known;
    end
    stage2_valid = stage1_valid && !core_reset_now;
    stage2_ctrl  = stage1_ctrl;
    if (fill_in_ctrl[0]) begin
      stage1_data       = fill_in_data;
      stage1_data_known = 1'b1;
    end
    stage1_valid = fill_in_ctrl[0] && !core_reset_now;
    stage1_ctrl  = fill_in_ctrl;
    if (fill_ctrl_known < 2) fill_ctrl_known++;
  endtask

  // ==========================================================================
  // Branch unit: checks each block against the program and resolves it
  // ==========================================================================

  function automatic logic branch_taken(branch_t branch);
    if (branch.kind != KIND_COND) return 1'b1;
    return $urandom_range(0, 99) < branch.taken_percent;
  endfunction

  // Returns 1 and a resolve when the block needs one
  function automatic logic evaluate_block(received_t entry, output resolve_t value);
    pc_t     pc;
    branch_t branch;
    logic    found;
    int      actual_end;
    pc_t     actual_next;
    logic    actual_taken;
    logic    [1:0] actual_kind;

    found        = 1'b0;
    actual_taken = 1'b0;
    actual_end   = 7;
    actual_next  = sequential_of(entry.data.start);
    actual_kind  = KIND_EMPTY;
    for (int offset = int'(entry.data.start[2:0]); offset < 8 && !found; offset++) begin
      pc = {entry.data.start[PC_BITS-1:3], 3'(offset)};
      if (program_branches.exists(pc)) begin
        branch = program_branches[pc];
        if (branch_taken(branch)) begin
          found        = 1'b1;
          actual_taken = 1'b1;
          actual_end   = offset;
          actual_next  = branch.target;
          actual_kind  = branch.kind;
        end
      end
    end

    // Correct: train the taken branch
    if (entry.data.taken == actual_taken && int'(entry.data.end_offset) == actual_end &&
        (!actual_taken || entry.next == actual_next)) begin
      if (!actual_taken) return 1'b0;
      value = make_resolve({entry.data.start[PC_BITS-1:3], 3'(actual_end)}, actual_kind, 1'b1, actual_next, 1'b0,
                           entry.data.meta);
      value.index = entry.data.index;
      return 1'b1;
    end

    // Taken earlier than predicted, or predicted not taken
    if (actual_taken && (!entry.data.taken || actual_end <= int'(entry.data.end_offset))) begin
      value = make_resolve({entry.data.start[PC_BITS-1:3], 3'(actual_end)}, actual_kind, 1'b1, actual_next, 1'b1,
                           entry.data.meta);
      value.index = entry.data.index;
      return 1'b1;
    end

    // Predicted taken where the program does not branch
    pc = {entry.data.start[PC_BITS-1:3], entry.data.end_offset};
    if (program_branches.exists(pc)) begin
      value = make_resolve(pc, program_branches[pc].kind, 1'b0, program_branches[pc].target, 1'b1, entry.data.meta);
    end else begin
      value = make_resolve(pc, KIND_EMPTY, 1'b0, '0, 1'b1, entry.data.meta);
    end
    value.index = entry.data.index;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Core clock: monitors, scoreboard and the next cycle's inputs
  // ==========================================================================

  logic                         next_ready;
  logic                         next_resolve_valid;
  resolve_t                     next_resolve;
  dp_override_t                 next_override;
  logic [FILL_DATA_BITS-1:0]    next_fill_data;
  logic [FILL_CTRL_BITS-1:0]    next_fill_ctrl;
  logic                         next_resolve_apply;
  logic                         resolve_apply_now;
  longint                       dp_report_edge [FTQ_ENTRIES];

  always @(posedge clk) begin
    ftq_out_t     entry;
    dp_report_t   report;
    resolve_t     resolve_value;
    logic         transfer;
    received_t    record;
    prediction_t  prediction;
    logic         certain;

    core_edge = core_edge + 1;
    model.now = core_edge;
    model.micro_edge(micro_copy_sampled());

    // Reset as the core logic sees it, two edges after the raw sample
    core_sample[2]    = core_sample[1];
    core_sample[1]    = core_sample[0];
    core_sample[0]    = rst_n;
    core_reset_before = core_reset_now;
    core_reset_now    = test_mode ? !core_sample[0] : !core_sample[2];
    if (!core_sample[0]) core_high_edge = -1;
    else if (!core_sample[1]) core_high_edge = core_edge;
    if (core_reset_now) begin
      core_release_edge = -1;
    end else if (core_reset_before) begin
      core_release_edge = core_edge;
      sweep_end_edge    = core_edge + 256;
      model.unsettle(330);
    end

    entry    = ftq_data;
    report   = dp_report;
    transfer = ftq_valid && ftq_ready;

    // Nothing is judged before the first reset has acted on the flops. The
    // fill bus registers are cleared one edge after the synchronized reset
    // first reaches them, so they are judged from then on.
    if (core_reset_now) core_armed = 1'b1;
    if (core_reset_before) fill_armed = 1'b1;
    if (!core_armed) begin
      next_ready         = 1'b0;
      next_resolve_valid = 1'b0;
      next_resolve       = '0;
      next_override      = '0;
      next_fill_ctrl     = '0;
      next_fill_data     = '0;
    end else begin

    // ------------------------------------------------------------------------
    // Outputs held quiet through reset
    // ------------------------------------------------------------------------
    if (core_reset_before) begin
      if (ftq_valid !== 1'b0) fail("ftq_valid during core reset");
      if (dp_report[0] !== 1'b0) fail("dp_report valid during core reset");
    end
    if (fill_armed) fill_check();

    if (core_reset_now) begin
      flush_all();
      stale_reports();
      awaiting_restart = 1'b0;
      start_known      = 1'b0;
      offer_held       = 1'b0;
      core_idle        = 1'b1;
      received.delete();
      model.clear_micro();
      model.clear_tables();
    end else begin

      // ----------------------------------------------------------------------
      // Resolve presented in this cycle
      // ----------------------------------------------------------------------
      if (resolve_valid) begin
        resolve_value = resolve_t'(resolve_data);
        resolves_sent++;
        if (debug) $display("[%0d] resolve pc %h target %h kind %0d taken %0d mispredict %0d meta %h apply %0d", core_edge,
                            resolve_value.pc, resolve_value.target, resolve_value.kind, resolve_value.taken,
                            resolve_value.mispredict, resolve_value.meta, resolve_apply_now);
        if (resolve_apply_now) void'(model.apply_resolve(resolve_value));
        if (resolve_value.mispredict) begin
          mispredicts++;
          note_redirect(core_edge, resolve_value.taken ? resolve_value.target : resolve_value.pc + 1'b1);
        end
      end

      // ----------------------------------------------------------------------
      // Offer held while fetch stalls
      // ----------------------------------------------------------------------
      if (offer_held && core_edge > redirect_edge + 2 && core_edge > dp_presented_edge + 5) begin
        if (ftq_valid !== 1'b1 || entry != offer_value)
          fail($sformatf("offered entry %0d changed or vanished before fetch took it", offer_value.index));
      end
      offer_held  = ftq_valid && !ftq_ready;
      offer_value = entry;

      // A re-sent entry is offered within 4 cycles of its override
      if (resend_watch && ftq_valid && entry.restart && entry.index == resend_index && core_edge > redirect_edge + 2)
        resend_watch = 1'b0;
      if (resend_watch && core_edge > resend_deadline) begin
        fail($sformatf("entry %0d not offered again within 4 cycles of its override", resend_index));
        resend_watch = 1'b0;
      end

      if (core_idle && ftq_valid) fail("ftq_valid before the first redirect after reset");

      // ----------------------------------------------------------------------
      // Old path after a redirect, then the restart entry
      // ----------------------------------------------------------------------
      if (awaiting_restart && core_edge >= redirect_edge + 2 && ftq_valid) begin
        if (!entry.restart || entry.start != restart_address) begin
          fail($sformatf("ftq_valid in cycle t+%0d after a redirect to %h: entry start %h restart %0d",
                         core_edge - redirect_edge, restart_address, entry.start, entry.restart));
          awaiting_restart = 1'b0;
        end
      end
      // The 40 cycles count from the last cycle in which fetch was stalled by
      // the bench or drawn at random: a test may begin to stall fetch in the
      // cycle in which a mispredicted resolve is already on its way
      if (awaiting_restart && (ready_percent != 100 || ready_hold_low) && restart_deadline < core_edge + 40)
        restart_deadline = core_edge + 40;
      if (awaiting_restart && core_edge > restart_deadline) begin
        fail($sformatf("no restart entry for the redirect to %h within 40 cycles", restart_address));
        awaiting_restart = 1'b0;
      end

      // ----------------------------------------------------------------------
      // dp_report
      // ----------------------------------------------------------------------
      if (report.valid && debug) $display("[%0d] report index %0d block %h slots %h", core_edge, report.index, report.block,
                                          report.slot);
      if (report.valid) begin
        if (reports[report.index].fresh && reports[report.index].at_edge > redirect_edge + 2 &&
            reports[report.index].at_edge > dp_flush_edge)
          fail($sformatf("second dp_report of entry %0d without a transfer", report.index));
        reports[report.index].fresh   = 1'b1;
        reports[report.index].at_edge = core_edge;
        reports[report.index].value   = report;
        dp_report_edge[report.index]  = core_edge;
        if (core_edge > redirect_edge + 2 && !report_by_block.exists(report.block))
          report_by_block[report.block] = core_edge;
        live[report.index]            = core_edge > redirect_edge + 2;

        // Entries younger than a corrected one are reported until the commit removes them
        if (core_edge > dp_effect_edge && core_edge <= dp_flush_edge) live[report.index] = 1'b0;
        if (core_idle) fail("dp_report before the first redirect after reset");
        if (dp_plan.active && !dp_plan.index_known && report.block == dp_plan.start[32:3] &&
            core_edge > redirect_edge + 2) begin
          dp_plan.index_known = 1'b1;
          dp_plan.value.index = report.index;
          dp_plan.report_edge = core_edge;
        end
      end

      // ----------------------------------------------------------------------
      // Transfer to fetch
      // ----------------------------------------------------------------------
      if (transfer && debug)
        $display("[%0d] transfer index %0d start %h end %0d taken %0d kind %0d source %0d far %0d restart %0d meta %h",
                 core_edge, entry.index, entry.start, entry.end_offset, entry.taken, entry.taken_kind, entry.source,
                 entry.taken_far, entry.restart, entry.meta);
      if (transfer) begin
        transfers++;
        last_transfer_start = entry.start;
        if (core_edge >= window_start && core_edge < window_end) window_transfers++;
        if (core_edge <= redirect_edge + 1) begin
          // old path, discarded by fetch
        end else begin
          logic resend;
          resend = 1'b0;
          if (awaiting_restart) begin
            if (ready_run_edge <= redirect_edge && core_edge - redirect_edge > longest_restart)
              longest_restart = core_edge - redirect_edge;
            awaiting_restart   = 1'b0;
            last_restart_entry = entry;
            last_restart_edge  = core_edge;
            restart_taken      = 1'b1;
          end else if (entry.restart) begin
            // Re-sent entry after a direction override: fetch drops its younger work
            resend = 1'b1;
            if (!dp_expect[entry.index].active || !dp_expect[entry.index].resend) begin
              fail($sformatf("entry %0d re-sent with restart without a direction override", entry.index));
            end
            while (received.size() > 0 && received[received.size()-1].data.index != entry.index)
              void'(received.pop_back());
            if (received.size() > 0) void'(received.pop_back());
            start_known = 1'b1;
            next_start  = entry.start;
            index_known = 1'b1;
            next_index  = entry.index;
          end
          if (index_known && entry.index != next_index)
            fail($sformatf("entry index %0d, expected %0d", entry.index, next_index));
          if (start_known && entry.start != next_start)
            fail($sformatf("entry %0d start %h, expected %h", entry.index, entry.start, next_start));
          if (!entry.taken && entry.end_offset != 3'd7)
            fail($sformatf("entry %0d not taken with end offset %0d", entry.index, entry.end_offset));

          record            = '{default: '0};
          record.data       = entry;
          record.at_edge    = core_edge;
          prediction        = model.predict(entry.start);
          certain           = model.settled(entry.start, SETTLE_CYCLES);
          record.certain    = certain;
          record.prediction = prediction;
          record.choice     = prediction.choice;
          record.report      = reports[entry.index].value;
          record.report_edge = reports[entry.index].at_edge;

          if (dp_expect[entry.index].active) begin
            // Corrected by a direction override
            dp_expect_t expected;
            expected = dp_expect[entry.index];
            dp_expect[entry.index].active = 1'b0;
            // A second override may follow the first one's re-send
            if (expected.earlier && entry.end_offset == expected.earlier_choice.end_offset &&
                entry.taken == expected.earlier_choice.taken && !(entry.end_offset == expected.choice.end_offset &&
                entry.taken == expected.choice.taken)) begin
              dp_expect[entry.index].active  = 1'b1;
              dp_expect[entry.index].earlier = 1'b0;
              expected.choice = expected.earlier_choice;
            end
            if (expected.resend != resend)
              fail($sformatf("entry %0d corrected by an override: restart %0d, expected %0d", entry.index,
                             entry.restart, expected.resend));
            if (entry.end_offset != expected.choice.end_offset || entry.taken != expected.choice.taken ||
                (entry.taken && entry.taken_kind != expected.choice.kind) || !entry.meta.dp_changed)
              fail($sformatf("entry %0d after override: end %0d taken %0d kind %0d dp_changed %0d, expected end %0d taken %0d kind %0d",
                             entry.index, entry.end_offset, entry.taken, entry.taken_kind, entry.meta.dp_changed,
                             expected.choice.end_offset, expected.choice.taken, expected.choice.kind));
            if (entry.start != expected.original.start)
              fail($sformatf("entry %0d after override: start %h, expected %h", entry.index, entry.start,
                             expected.original.start));

            record.choice  = expected.choice;
            record.certain = 1'b1;
            if (!resend) check_report(entry, certain, prediction);
            checked_exact++;
          end else begin
            if (certain) begin
              check_prediction(entry, prediction);
              checked_exact++;
            end else begin
              checked_loose++;
            end
            if (resend) fail($sformatf("entry %0d re-sent with the same prediction", entry.index));
            else check_report(entry, certain, prediction);
            if (certain) model.touch_lookup(entry.start, prediction.l1, prediction.l2);
          end
          if (certain && prediction.l1_override) overrides_l1++;
          if (certain && prediction.l2_override) overrides_l2++;
          if (entry.meta.l1_hit) hits_l1++;
          if (entry.meta.l2_hit) hits_l2++;
          if (core_edge < sweep_end_edge && (entry.meta.l1_hit || entry.meta.l2_hit))
            fail($sformatf("entry %0d start %h hit before the clear sweep after reset ended", entry.index, entry.start));
          if (no_hit_window && (entry.meta.l1_hit || entry.meta.l2_hit)) begin
            fail($sformatf("entry %0d start %h hit in L1 or L2 while the SRAMs are held", entry.index, entry.start));
          end

          // Next start and index
          if (received.size() > 0 && !received[received.size()-1].next_known) begin
            received[received.size()-1].next_known = 1'b1;
            received[received.size()-1].next       = entry.start;
          end
          index_known = 1'b1;
          next_index  = index_after(entry.index);
          if (!entry.taken) begin
            record.next_known = 1'b1;
            record.next       = sequential_of(entry.start);
            start_known       = 1'b1;
            next_start        = sequential_of(entry.start);
          end else if (record.certain && record.choice.taken) begin
            start_known = 1'b1;
            next_start  = record.choice.next;
          end else begin
            start_known = 1'b0;
          end
          if (restart_taken) last_probe_record = record;
          restart_taken = 1'b0;
          received.push_back(record);
        end
      end

    end

    // ------------------------------------------------------------------------
    // Next cycle's resolve: reset sequences, queued requests, the branch unit
    // ------------------------------------------------------------------------
    next_resolve_valid = 1'b0;
    next_resolve       = '0;
    next_resolve_apply = 1'b1;
    if (release_action == 1 && (core_high_edge < 0 || core_edge < core_high_edge + 1)) begin
      // A redirect in every cycle up to E + 1, none of which may be taken
      next_resolve_valid = 1'b1;
      next_resolve       = make_resolve(pc_t'({$urandom, $urandom}), KIND_COND, 1'b0, '0, 1'b1, '0);
      next_resolve_apply = 1'b0;
    end else if (release_action == 1) begin
      release_action = 0;
    end else if (release_action == 2 && core_high_edge >= 0 && core_edge == core_high_edge + 1) begin
      // The first cycle after reset, E + 2
      next_resolve_valid = 1'b1;
      next_resolve       = make_resolve(loop_start - 1'b1, KIND_COND, 1'b0, '0, 1'b1, '0);
      release_action     = 0;
      dp_manual          = '0;
      dp_manual.valid    = 1'b1;
      dp_manual.taken    = 4'b0001;
      dp_manual_valid    = 1'b1;
    end else if (release_action == 3 && core_high_edge >= 0 && core_edge == core_high_edge) begin
      // The cycle after a test-mode reset ends, E + 1
      next_resolve_valid = 1'b1;
      next_resolve       = make_resolve(release_address - 1'b1, KIND_COND, 1'b0, '0, 1'b1, '0);
      release_action     = 0;
    end else if (resolve_queue.size() > 0) begin
      resolve_request_t request;
      request            = resolve_queue.pop_front();
      next_resolve_valid = 1'b1;
      next_resolve       = request.value;
      next_resolve_apply = request.apply_model;
      if (request.value.mispredict) flush_all();
    end else if (branch_unit_on && !core_reset_now && received.size() > 0 && !dp_window_open()) begin
      received_t head;
      resolve_t  value;
      head = received[0];
      // With spacing set, a bank gets at most one command in that many cycles, so its queue never overflows
      if (core_edge >= head.at_edge + RESOLVE_DELAY && head.next_known &&
          core_edge >= bank_resolve_edge[bank_of(head.data.start)] + branch_unit_spacing) begin
        void'(received.pop_front());
        if (evaluate_block(head, value)) begin
          next_resolve_valid = 1'b1;
          next_resolve       = value;
          bank_resolve_edge[bank_of(value.pc)] = core_edge;
          if (value.mispredict) flush_all();
        end
      end
    end

    // ------------------------------------------------------------------------
    // Next cycle's direction override
    // ------------------------------------------------------------------------
    next_override = '0;
    if (dp_manual_valid) begin
      next_override   = dp_manual;
      dp_manual_valid = 1'b0;
      manual_override(next_override);
    end else if (dp_plan.active && !core_reset_now) begin
      plan_override(next_override);
    end else if (dp_random_on && !core_reset_now) begin
      random_override(next_override);
    end

    // ------------------------------------------------------------------------
    // Fetch ready and fill traffic
    // ------------------------------------------------------------------------
    next_ready = !ready_hold_low && ($urandom_range(0, 99) < ready_percent);
    if (!ftq_ready) ready_run_edge = core_edge + 1;
    next_fill_ctrl = '0;
    next_fill_data = fill_in_data;
    if (fill_on && $urandom_range(0, 2) != 0) begin
      next_fill_ctrl = FILL_CTRL_BITS'({$urandom, $urandom});
      next_fill_ctrl[0] = ($urandom_range(0, 1) == 1);
    end

    // A fill transfer in the last reset cycle (lost) and in the first cycle after it (taken)
    if (fill_on && core_high_edge >= 0 && (core_edge == core_high_edge || core_edge == core_high_edge + 1))
      next_fill_ctrl[0] = 1'b1;
    if (next_fill_ctrl[0]) for (int word = 0; word < FILL_DATA_BITS / 32; word++) next_fill_data[word*32 +: 32] = $urandom;
    end
  end

  always @(negedge clk) begin
    ftq_ready         <= next_ready;
    resolve_valid     <= next_resolve_valid;
    resolve_data      <= next_resolve;
    resolve_apply_now <= next_resolve_apply;
    dp_override       <= next_override;
    fill_in_ctrl      <= next_fill_ctrl;
    fill_in_data      <= next_fill_data;
  end

  // ==========================================================================
  // Direction predictor
  // ==========================================================================

  // Resolves wait while a direction override may still act
  function automatic logic dp_window_open();
    return core_edge < dp_presented_edge + 8 || dp_plan.active;
  endfunction

  // Position of the latest entry of this index that fetch has taken, or -1
  function automatic int received_position(logic [4:0] index);
    for (int position = received.size() - 1; position >= 0; position--) begin
      if (received[position].data.index == index) return position;
    end
    return -1;
  endfunction

  // Expected outcome of an override presented in the next cycle
  function automatic void expect_override(dp_override_t value, pc_t start, logic [RESULT_SLOT_BITS-1:0] slots,
                                          choice_t current, logic taken_by_fetch, ftq_out_t original);
    choice_t choice;
    longint  report_edge;
    if (debug) $display("[%0d] override for cycle %0d: index %0d taken %b target valid %0d slot %0d start %h live %0d taken by fetch %0d",
                        core_edge, core_edge + 1, value.index, value.taken, value.target_valid, value.target_slot, start,
                        live[value.index], taken_by_fetch);
    dp_presented_edge = core_edge + 1;
    if (dp_expect[value.index].active) current = dp_expect[value.index].choice;

    // A mispredicting resolve planned from the cycle before the override to
    // two cycles after it stands in the resolve port or redirect register
    // while the override is in flight
    if (!live[value.index] || (next_resolve_valid && next_resolve.mispredict) || core_edge + 1 <= redirect_edge + 2 ||
        (dp_redirect_plan >= core_edge && dp_redirect_plan <= core_edge + 3)) begin
      dp_ignored++;
      return;
    end
    choice = override_choice(start, slots, value);
    if (same_choice(choice, current)) begin
      dp_ignored++;
      return;
    end
    dp_effects++;
    if (debug) $display("[%0d] override has effect: end %0d taken %0d next %h", core_edge, choice.end_offset, choice.taken,
                        choice.next);
    dp_effect_edge = core_edge + 1;
    dp_flush_edge  = core_edge + 4;
    dp_expect[value.index].earlier        = dp_expect[value.index].active;
    dp_expect[value.index].earlier_choice = dp_expect[value.index].choice;
    dp_expect[value.index].active    = 1'b1;
    dp_expect[value.index].choice    = choice;
    dp_expect[value.index].resend    = taken_by_fetch;
    dp_expect[value.index].presented = core_edge + 1;
    if (taken_by_fetch) begin
      resend_watch    = 1'b1;
      resend_index    = value.index;
      resend_deadline = core_edge + 1 + 4;
    end
    dp_expect[value.index].original  = original;

    // Younger entries were reported later; they are removed
    report_edge = dp_report_edge[value.index];
    for (int index = 0; index < FTQ_ENTRIES; index++) begin
      if (5'(index) != value.index && (taken_by_fetch || dp_report_edge[index] > report_edge)) begin
        live[index]             = 1'b0;
        dp_expect[index].active = 1'b0;
      end
    end
  endfunction

  task automatic manual_override(dp_override_t value);
    int          position;
    position = received_position(value.index);
    if (position >= 0) begin
      expect_override(value, received[position].data.start, received[position].prediction.slots,
                      received[position].choice, 1'b1, received[position].data);
    end else begin
      dp_presented_edge = core_edge + 1;
      if (live[value.index] && core_edge + 1 > redirect_edge + 2)
        fail("manual override of a live entry that fetch has not taken");
      dp_ignored++;
    end
  endtask

  task automatic plan_override(output dp_override_t value);
    int           position;
    prediction_t  prediction;
    ftq_out_t     original;
    value = '0;
    if (!dp_plan.index_known || core_edge + 1 != dp_plan.report_edge + dp_plan.delay) return;
    position = received_position(dp_plan.value.index);
    if (position >= 0 && received[position].report_edge != dp_plan.report_edge) position = -1;
    if (dp_plan.before_fetch && position >= 0) fail($sformatf("plan for %h: fetch took the entry too early", dp_plan.start));
    if (!dp_plan.before_fetch && position < 0) fail($sformatf("plan for %h: fetch has not taken the entry", dp_plan.start));
    value       = dp_plan.value;
    value.valid = 1'b1;
    prediction  = model.predict(dp_plan.start);
    original    = '0;
    original.start = dp_plan.start;
    if (position >= 0) begin
      original = received[position].data;
      expect_override(value, dp_plan.start, prediction.slots, received[position].choice, 1'b1, original);
    end else begin
      expect_override(value, dp_plan.start, prediction.slots, prediction.choice, 1'b0, original);
    end
    if (dp_plan.expect_effect != dp_expect[value.index].active)
      fail($sformatf("override plan for %h: effect expected %0d, bench computed %0d", dp_plan.start,
                     dp_plan.expect_effect, dp_expect[value.index].active));
    dp_plan.active = 1'b0;
  endtask

  // Random overrides of entries that fetch has taken, within 4 cycles of their report
  task automatic random_override(output dp_override_t value);
    int position;
    value = '0;
    if ($urandom_range(0, 99) >= 4 || awaiting_restart || core_edge < dp_presented_edge + 10) return;
    for (position = received.size() - 1; position >= 0; position--) begin
      // The index may already hold a younger entry, reported after this one was taken
      if (received[position].certain && dp_report_edge[received[position].data.index] + 4 >= core_edge + 1 &&
          received[position].report_edge == dp_report_edge[received[position].data.index] &&
          live[received[position].data.index] && !received[position].data.restart) break;
    end
    if (position < 0) return;
    value.valid        = 1'b1;
    value.index        = received[position].data.index;
    value.taken        = 4'($urandom);
    value.target_valid = ($urandom_range(0, 3) == 0);
    value.target_slot  = 2'($urandom);
    value.target       = {$urandom, $urandom};
    expect_override(value, received[position].data.start, received[position].prediction.slots,
                    received[position].choice, 1'b1, received[position].data);
  endtask

  // ==========================================================================
  // Ring side: node model, monitor and master
  // ==========================================================================

  typedef struct {
    logic [7:0] data;
    logic       frame;
  } ring_byte_t;

  ring_byte_t  ring_queue [$];
  longint      ring_high_edge;
  logic        ring_frame_at_release;
  logic        ring_frame_early;
  longint      release_response_count;
  logic        ring_sample [3];
  logic        ring_reset_now;
  logic        ring_reset_before;
  longint      ring_release_edge;
  int          frame_position;
  logic        frame_mine;
  logic        frame_read;
  logic [7:0]  expected_out [longint];
  logic        expected_frame [longint];
  logic        expected_data_known [longint];
  longint      lost_byte_edge [longint];

  // Response capture
  int          response_position;
  logic [31:0] response_data;
  logic        response_write;
  logic [5:0]  response_register;
  longint      response_count;

  always @(posedge ring_clk) begin
    ring_byte_t sent;
    logic [7:0] forwarded;
    logic       known;

    ring_edge = ring_edge + 1;
    ring_sample[2]    = ring_sample[1];
    ring_sample[1]    = ring_sample[0];
    ring_sample[0]    = ring_rst_n;
    ring_reset_before = ring_reset_now;
    ring_reset_now    = test_mode ? !ring_sample[0] : !ring_sample[2];
    if (!ring_sample[0]) ring_high_edge = -1;
    else if (!ring_sample[1]) ring_high_edge = ring_edge;
    if (!ring_reset_now && ring_reset_before) ring_release_edge = ring_edge;

    // Output against the byte sampled two edges earlier
    if (expected_frame.exists(ring_edge) && ring_armed) begin
      if (ring_out_frame !== expected_frame[ring_edge])
        fail($sformatf("ring_out_frame %b at ring edge %0d, expected %b", ring_out_frame, ring_edge, expected_frame[ring_edge]));
      if (expected_data_known[ring_edge] && ring_out_data !== expected_out[ring_edge]) begin
        if (lost_byte_edge.exists(ring_edge))
          fail($sformatf("ring_out_data %h at ring edge %0d, expected %h for the byte lost in ring reset at edge %0d",
                         ring_out_data, ring_edge, expected_out[ring_edge], lost_byte_edge[ring_edge]));
        else
          fail($sformatf("ring_out_data %h at ring edge %0d, expected %h", ring_out_data, ring_edge, expected_out[ring_edge]));
      end
      expected_frame.delete(ring_edge);
      expected_out.delete(ring_edge);
      expected_data_known.delete(ring_edge);
    end
    lost_byte_edge.delete(ring_edge);

    // Responses to this node's frames
    if (ring_out_frame === 1'b1 && ring_out_data[7] && !ring_reset_before) begin
      response_position = 0;
    end else if (response_position >= 0 && response_position < 5) begin
      response_position++;
      if (response_position == 1) begin
        response_write    = ring_out_data[7];
        response_register = ring_out_data[5:0];
      end else begin
        response_data[(response_position-2)*8 +: 8] = ring_out_data;
      end
      if (response_position == 5) begin
        response_count++;
        response_position = -1;
      end
    end
    if (ring_reset_now) response_position = -1;

    // Output compares start once the reset has reached the node's registers
    if (ring_reset_now && ring_reset_before) ring_armed = 1'b1;

    // Byte sampled at this edge
    sent.data  = ring_in_data;
    sent.frame = ring_in_frame;
    known      = 1'b1;
    forwarded  = sent.data;
    if (ring_reset_now) begin
      frame_position = -1;
      expected_frame[ring_edge + 1]      = 1'b0;
      expected_out[ring_edge + 1]        = 8'h00;
      expected_data_known[ring_edge + 1] = 1'b1;
      lost_byte_edge.delete(ring_edge + 1);

      // A byte sampled in reset is lost, and its slot leaves as frame low and data 0
      expected_frame[ring_edge + 2]      = 1'b0;
      expected_out[ring_edge + 2]        = 8'h00;
      expected_data_known[ring_edge + 2] = 1'b1;
      lost_byte_edge[ring_edge + 2]      = ring_edge;
    end else begin
      if (sent.frame) begin
        frame_position = 0;
      end else if (frame_position >= 0 && frame_position < 5) begin
        frame_position++;
      end else begin
        frame_position = -1;
      end
      case (frame_position)
        0: begin
          frame_mine = 1'b0;
          if (!sent.data[7] && sent.data[6:0] != 0) forwarded = {1'b0, sent.data[6:0] - 7'd1};
          if (!sent.data[7] && sent.data[6:0] == 0) begin
            forwarded  = 8'h80;
            frame_mine = 1'b1;
          end
        end
        1: frame_read = !sent.data[7];
        2, 3, 4, 5: known = !(frame_mine && frame_read);
        default: ;
      endcase
      expected_frame[ring_edge + 2]      = sent.frame;
      expected_out[ring_edge + 2]        = forwarded;
      expected_data_known[ring_edge + 2] = known;
    end
  end

  always @(negedge ring_clk) begin
    ring_byte_t next;
    if (ring_frame_at_release && ring_high_edge >= 0 && ring_edge == ring_high_edge + (ring_frame_early ? 0 : 1)) begin
      ring_frame_at_release = 1'b0;
      ring_frame_early      = 1'b0;
      release_response_count = response_count;
      for (int index = 5; index >= 0; index--) begin
        next.frame = (index == 0);
        next.data  = (index == 0) ? 8'h00 : (index == 1) ? {2'b00, RING_REG_STATUS} : 8'h00;
        ring_queue.push_front(next);
      end
    end
    if (ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
    end else begin
      next.data  = 8'($urandom);
      next.frame = 1'b0;
    end
    ring_in_data  <= next.data;
    ring_in_frame <= next.frame;
  end

  // ==========================================================================
  // Ring transactions
  // ==========================================================================

  task automatic ring_frame(logic [6:0] hop, logic response, logic write, logic [5:0] register, logic [31:0] data);
    ring_byte_t value;
    value.frame = 1'b1;
    value.data  = {response, hop};
    ring_queue.push_back(value);
    value.frame = 1'b0;
    value.data  = {write, 1'b0, register};
    ring_queue.push_back(value);
    for (int index = 0; index < 4; index++) begin
      value.data = data[index*8 +: 8];
      ring_queue.push_back(value);
    end
  endtask

  task automatic ring_access(logic write, logic [5:0] register, logic [31:0] data, output logic [31:0] result,
                             output logic ok);
    longint count;
    longint start;
    while (ring_queue.size() > 0) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    count = response_count;
    ring_frame(7'd0, 1'b0, write, register, data);
    start = ring_edge;
    ok    = 1'b0;
    while (ring_edge < start + 30 && !ok) begin
      @(negedge ring_clk);
      if (response_count != count) ok = 1'b1;
    end
    result = response_data;
    if (ok && (response_register != register || response_write != write))
      fail($sformatf("ring response for register %0d write %0d names register %0d write %0d", register, write,
                     response_register, response_write));
    if (ok && write && response_data != data)
      fail($sformatf("ring write response data %h, expected the data %h", response_data, data));
  endtask

  task automatic ring_read(logic [5:0] register, output logic [31:0] result);
    logic ok;
    ring_access(1'b0, register, '0, result, ok);
    if (!ok) fail($sformatf("no ring response to a read of register %0d", register));
  endtask

  task automatic ring_write(logic [5:0] register, logic [31:0] data);
    logic [31:0] result;
    logic        ok;
    ring_access(1'b1, register, data, result, ok);
    if (!ok) fail($sformatf("no ring response to a write of register %0d", register));
  endtask

  // Issues a command and polls STATUS until the handshake has ended
  task automatic ring_command(logic [1:0] command, longint timeout_cycles, output logic [31:0] status);
    longint start;
    ring_write(RING_REG_COMMAND, {30'd0, command});
    start = core_edge;
    status = 32'd1;
    while (status[0] && core_edge < start + timeout_cycles) ring_read(RING_REG_STATUS, status);
    if (status[0]) fail($sformatf("command %0d still busy after %0d core cycles", command, timeout_cycles));
  endtask

  // A march empties the SRAMs, so the model follows once the run is over
  task automatic march_run(output logic [31:0] status);
    logic branch_unit_was;
    branch_unit_was = branch_unit_on;
    branch_unit_on  = 1'b0;
    drain_resolves();
    model.unsettle(4000);
    ring_command(RING_COMMAND_MARCH, 15000, status);
    sram_access::clear_faults();
    quiesce();
    model.clear_contents();
    model.settle();
    branch_unit_on = branch_unit_was;
  endtask

  // A command result with the given fail mask and first failure; the drop count is the design's own
  task automatic expect_status(logic [31:0] status, logic march, logic [SRAMS-1:0] mask, int first_bank,
                               int first_sram, string what);
    logic [31:0] mask_low;
    logic [31:0] mask_high;
    registers.complete(march, mask, 3'(first_bank), 3'(first_sram), status[31:16]);
    if (status != registers.read(RING_REG_STATUS))
      fail($sformatf("%s: STATUS %h, expected %h", what, status, registers.read(RING_REG_STATUS)));
    ring_read(RING_REG_FAIL_LOW, mask_low);
    ring_read(RING_REG_FAIL_HIGH, mask_high);
    if (mask_low != registers.read(RING_REG_FAIL_LOW) || mask_high != registers.read(RING_REG_FAIL_HIGH))
      fail($sformatf("%s: fail mask %h %h, expected %h %h", what, mask_high, mask_low,
                     registers.read(RING_REG_FAIL_HIGH), registers.read(RING_REG_FAIL_LOW)));
  endtask

  task automatic expect_status_done(logic [31:0] status, logic march, string what);
    expect_status(status, march, '0, 0, 0, what);
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic wait_core(longint cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Asserts the core reset for the given number of clock cycles at a random phase
  task automatic core_reset(int cycles);
    #(real'($urandom_range(100, 400)) / 1000.0 * period_ns);
    rst_n = 1'b0;
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    #(real'($urandom_range(100, 900)) / 1000.0 * RING_PERIOD_NS);
    ring_rst_n = 1'b0;
    #(real'(cycles) * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
  endtask

  // Waits for the falling edge status_before the first edge of the core after reset (E + 2)
  task automatic wait_core_release();
    while (core_reset_now || core_release_edge < 0) @(negedge clk);
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  function automatic meta_t no_micro_write();
    meta_t meta;
    meta = '0;
    meta.micro_hit = 1'b1;
    return meta;
  endfunction

  // Bank training only: with micro_hit set and no mispredict the micro-BTB is left alone
  // Trained with fetch stalled, so that no lookup touches the replacement state meanwhile, and
  // paced so that a bank queue never overflows
  task automatic stalled_resolve(resolve_t value);
    resolve_request_t request;
    logic             held;
    held           = ready_hold_low;
    ready_hold_low = 1'b1;
    wait_core(40);
    request.value       = value;
    request.apply_model = 1'b1;
    resolve_queue.push_back(request);
    drain_resolves();
    wait_core(12);
    ready_hold_low = held;
  endtask

  task automatic train_bank(pc_t pc, logic [1:0] kind, logic taken, pc_t target);
    stalled_resolve(make_resolve(pc, kind, taken, target, 1'b0, no_micro_write()));
  endtask

  // Unpaced, for bursts of at most four commands to one bank
  task automatic train_bank_now(pc_t pc, logic [1:0] kind, logic taken, pc_t target);
    resolve_request_t request;
    request.value       = make_resolve(pc, kind, taken, target, 1'b0, no_micro_write());
    request.apply_model = 1'b1;
    resolve_queue.push_back(request);
  endtask

  // Bank and micro-BTB training
  task automatic train_both(pc_t pc, logic [1:0] kind, pc_t target);
    stalled_resolve(make_resolve(pc, kind, 1'b1, target, 1'b0, '0));
  endtask

  // Redirect with a not-taken resolve of the instruction status_before the address
  task automatic redirect_to(pc_t address);
    resolve_request_t request;
    request.value       = make_resolve(address - 1'b1, KIND_COND, 1'b0, '0, 1'b1, '0);
    request.apply_model = 1'b1;
    resolve_queue.push_back(request);
  endtask

  task automatic drain_resolves();
    while (resolve_queue.size() > 0) @(negedge clk);
    wait_core(2);
  endtask

  // With fetch stalled the FTQ fills, lookups stop and every bank drains its queue
  task automatic quiesce();
    ready_hold_low = 1'b1;
    drain_resolves();
    wait_core(80);
    model.settle();
    ready_hold_low = 1'b0;
  endtask

  // Redirects to a block and waits until fetch has taken its entry
  task automatic probe(pc_t address, output ftq_out_t entry);
    longint start;
    redirect_to(address);
    drain_resolves();
    start = core_edge;
    while (core_edge < start + 40 && !(last_restart_edge > start && last_restart_entry.start == address)) @(negedge clk);
    if (!(last_restart_edge > start)) fail($sformatf("probe of %h saw no entry", address));
    entry = last_restart_entry;
  endtask

  // A redirect by a taken jump from a block that no test looks up. A not-taken
  // resolve of the instruction before the address would also train that
  // instruction's slot, which changes the entry under test.
  function automatic pc_t scratch_jump();
    pc_t pc;
    pc = place(0, 63, 3, 15, 3000);
    return {pc[PC_BITS-1:3], 3'd0};
  endfunction

  task automatic redirect_clean(pc_t address);
    resolve_request_t request;
    request.value       = make_resolve(scratch_jump(), KIND_DIRECT, 1'b1, address, 1'b1, '0);
    request.apply_model = 1'b1;
    resolve_queue.push_back(request);
  endtask

  // Redirects to an address and returns as soon as fetch has taken its entry
  // and the one after it, whose start checks the predicted target. The entry
  // must be checked exactly.
  task automatic visit(pc_t address, logic clean);
    longint start;
    longint taken_count;
    if (clean) redirect_clean(address);
    else redirect_to(address);
    drain_resolves();
    start = core_edge;
    while (core_edge < start + 40 && !(last_restart_edge > start && last_restart_entry.start == address)) @(negedge clk);
    if (!(last_restart_edge > start && last_restart_entry.start == address)) begin
      fail($sformatf("visit of %h saw no entry", address));
      return;
    end
    taken_count = transfers;
    while (core_edge < start + 60 && transfers == taken_count) @(negedge clk);
    if (!last_probe_record.certain || last_probe_record.data.start != address)
      fail($sformatf("visit of %h not checked exactly", address));
  endtask

  // Fetch stalled on blocks that no test trains, so that the entries left in
  // the FTQ stay true when the tables change under them
  task automatic park();
    redirect_to(place(7, 50, 0, 1, 900));
    drain_resolves();
    wait_core(12);
    ready_hold_low = 1'b1;
    wait_core(40);
  endtask

  function automatic pc_t random_target(pc_t pc, logic [1:0] region);
    pc_t target;
    target = {$urandom, $urandom};
    case (region)
      REGION_SAME: target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc);
      REGION_NEXT: target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc) + 1'b1;
      REGION_PREV: target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc) - 1'b1;
      default:     target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc) + 28'd4099;
    endcase
    return target;
  endfunction

  // ==========================================================================
  // Programs for the branch unit
  // ==========================================================================

  pc_t loop_start;

  // A loop of blocks, each ending in a taken branch to the next, across banks and regions
  task automatic build_loop(int length, int region, logic with_far);
    pc_t blocks [16];
    int  offsets [16];
    int  entry_offsets [16];
    branch_t branch;
    for (int index = 0; index < length; index++) begin
      blocks[index] = place(index % NUM_BANKS, 3 + index * 3, index % 4, 5 + index, region + (index >= length / 2 ? 1 : 0));
      entry_offsets[index] = (index == 0) ? 0 : index % 3;
      offsets[index] = 7 - (index % 3);
    end
    if (with_far) blocks[length - 1] = place((length - 1) % NUM_BANKS, 60, 2, 9, region + 977);
    for (int index = 0; index < length; index++) begin
      branch.kind          = (index % 4 == 0) ? KIND_COND : (index % 4 == 2) ? KIND_INDIRECT : KIND_DIRECT;
      branch.taken_percent = 100;
      branch.target        = {blocks[(index + 1) % length][PC_BITS-1:3], 3'(entry_offsets[(index + 1) % length])};
      program_branches[{blocks[index][PC_BITS-1:3], 3'(offsets[index])}] = branch;
    end
    loop_start = {blocks[0][PC_BITS-1:3], 3'd0};
  endtask

  // ==========================================================================
  // Replacement with full sets
  // ==========================================================================

  // Every probe is checked exactly: way and level of each hit follow the model's LRU and PLRU
  task automatic probe_settled(pc_t address);
    ftq_out_t entry;
    longint   exact_before;
    if (!model.settled(address, SETTLE_CYCLES)) fail($sformatf("probe of %h before the tables settled", address));
    exact_before = checked_exact;
    probe(address, entry);
    if (checked_exact == exact_before) fail($sformatf("probe of %h not checked exactly", address));
    wait_core(8);
  endtask

  task automatic train_replace(pc_t block, int offset, pc_t target);
    train_bank({block[PC_BITS-1:3], 3'(offset)}, KIND_DIRECT, 1'b1, target);
  endtask

  task automatic test_replace();
    redirect_to(place(7, 50, 0, 1, 900));
    wait_core(20);
    quiesce();
    for (int bank = 0; bank < NUM_BANKS; bank++) replace_bank(bank);
    for (int way = 0; way < L2_WAYS; way++) begin
      touch_pair(way, 1'b0);
      touch_pair(way, 1'b1);
    end
  endtask

  // A touch of an L2 way sets the bits on its own path and leaves the bit of
  // the other pair alone. In every bank a full set first has a way v of the
  // other pair touched, which sets that pair's bit, and then way w, whose
  // touch must not move it: the next victim is the other way of v's pair.
  // Touches are lookups or update writes. The branches jump to the next
  // region, which the next round trains only later, so that no lookup lands
  // on a trained block by its target, and each bank has a set of its own, so
  // that lookups running on sequentially past a block find nothing.
  task automatic touch_pair(int way, logic by_update);
    pc_t block [NUM_BANKS][L2_WAYS + 1];
    int  other;
    int  round;
    round = 2 * way + by_update;
    other = (way < 2 ? 2 : 0) + (way % 2 == 0 ? 1 : 0);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      train_first[bank].delete();
      for (int index = 0; index <= L2_WAYS; index++) begin
        block[bank][index] = place(bank, 20 + 4 * round + bank % 4, bank / 4, 1 + index, 980 + round);
        if (index < L2_WAYS)
          train_first[bank].push_back(make_resolve({block[bank][index][PC_BITS-1:3], 3'd4}, KIND_DIRECT, 1'b1,
                                                   random_target(block[bank][index], REGION_NEXT), 1'b0,
                                                   no_micro_write()));
      end
    end
    park();
    send_interleaved(1'b0);
    quiesce();

    for (int step = 0; step < 2; step++) begin
      int touched;
      touched = (step == 0) ? other : way;
      if (by_update) begin
        park();
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          train_first[bank].delete();
          train_first[bank].push_back(make_resolve({block[bank][touched][PC_BITS-1:3], 3'd4}, KIND_DIRECT, 1'b1,
                                                   random_target(block[bank][touched], REGION_NEXT), 1'b0,
                                                   no_micro_write()));
        end
        send_interleaved(1'b0);
        quiesce();
      end else begin
        for (int bank = 0; bank < NUM_BANKS; bank++) visit(block[bank][touched], 1'b1);
      end
    end

    park();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      train_first[bank].delete();
      train_first[bank].push_back(make_resolve({block[bank][L2_WAYS][PC_BITS-1:3], 3'd4}, KIND_DIRECT, 1'b1,
                                               random_target(block[bank][L2_WAYS], REGION_NEXT), 1'b0,
                                               no_micro_write()));
    end
    send_interleaved(1'b0);
    quiesce();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      level_result_t found;
      found = model.lookup_l2(block[bank][L2_WAYS]);
      if (int'(found.way) != (other ^ 1)) fail($sformatf("touch test of way %0d: model victim %0d", way, found.way));
      visit(block[bank][L2_WAYS], 1'b1);
    end
  endtask

  task automatic replace_bank(int bank);
    pc_t shared [8];
    pc_t other [4];
    pc_t target;

    // Eight blocks in one L1 and L2 set, four more in the same L1 set only
    target = place(6, 60, 3, 15, 950);
    for (int index = 0; index < 8; index++) shared[index] = place(bank, 17, 0, 1 + index, 950);
    for (int index = 0; index < 4; index++) other[index] = place(bank, 17, 1, 9 + index, 950);

    // Fill both levels
    for (int index = 0; index < 4; index++) train_replace(shared[index], 1 + index, target);
    quiesce();
    probe_settled(shared[2]);
    probe_settled(shared[0]);
    probe_settled(shared[3]);

    // Victims after lookup touches
    train_replace(shared[4], 5, target);
    quiesce();
    probe_settled(shared[1]);
    probe_settled(shared[4]);
    probe_settled(shared[0]);
    train_replace(shared[5], 6, target);
    quiesce();
    for (int index = 5; index >= 0; index--) probe_settled(shared[index]);

    // Victims after update touches of resident blocks
    for (int index = 0; index < 6; index++) begin
      level_result_t resident;
      resident = model.lookup_l2(shared[index]);
      if (resident.hit) train_bank({shared[index][PC_BITS-1:3], 3'd0}, KIND_COND, 1'b1, target);
    end
    train_replace(shared[6], 3, target);
    quiesce();
    for (int index = 0; index < 7; index++) probe_settled(shared[index]);

    // L1 conflicts from another L2 set
    train_replace(other[0], 4, target);
    quiesce();
    probe_settled(shared[6]);
    train_replace(other[1], 2, target);
    quiesce();
    probe_settled(other[0]);
    train_replace(other[2], 6, target);
    quiesce();
    probe_settled(other[1]);
    probe_settled(shared[5]);
    train_replace(shared[7], 1, target);
    train_replace(other[3], 5, target);
    quiesce();
    for (int index = 0; index < 4; index++) probe_settled(other[index]);
    for (int index = 0; index < 8; index++) probe_settled(shared[index]);
    probe_settled(other[2]);
    train_replace(shared[0], 4, target);
    quiesce();
    for (int index = 7; index >= 0; index--) probe_settled(shared[index]);
    for (int index = 0; index < 4; index++) probe_settled(other[index]);

    // Bias steps down to 0: only a changed word is written and touched
    train_bank({shared[7][PC_BITS-1:3], 3'd0}, KIND_COND, 1'b1, target);
    quiesce();
    for (int step = 0; step < 5; step++) begin
      train_bank({shared[7][PC_BITS-1:3], 3'd0}, KIND_COND, 1'b0, '0);
      quiesce();
      probe_settled(shared[7]);
      probe_settled(shared[step]);
      probe_settled(other[step % 4]);
      train_bank({shared[7][PC_BITS-1:3], 3'd0}, KIND_COND, 1'b0, '0);
      train_replace(place(bank, 17, step % 2, 13 + step, 950), 1 + step, target);
      quiesce();
      for (int index = 0; index < 8; index++) probe_settled(shared[index]);
      for (int index = 0; index < 4; index++) probe_settled(other[index]);
    end
  endtask


  // ==========================================================================
  // Replacement sweep over every set of every bank
  // ==========================================================================

  // Block index = {L2 set, bank}, so one sequential pass looks up every set once.
  // Tags sit on odd values of VA[19:16], eight to a region, and the even ones
  // between them stay empty, so the lookups that run past the end of a pass miss.
  localparam int SWEEP_BLOCKS = NUM_BANKS * L2_SETS;
  localparam int SWEEP_REGION = 700;

  function automatic pc_t sweep_block(int tag, int index);
    logic [VA_BITS-1:0] va;
    va = '0;
    va[BLOCK_LSB +: BANK_BITS + L2_SET_BITS] = (BANK_BITS + L2_SET_BITS)'(index);
    va[L2_TAG_LSB +: 4]                      = 4'(2 * (tag % 8) + 1);
    va[REGION_LSB +: REGION_BITS]            = REGION_BITS'(SWEEP_REGION + tag / 8);
    return pc_of(va);
  endfunction

  // Tag placed in the given fill round of a set, one of the 24 orders of tags 0 to 3
  function automatic int fill_tag(int index, int round);
    int order;
    int left [4];
    int pick;
    order = (index * 7 + index / 8 * 5) % 24;
    for (int tag = 0; tag < 4; tag++) left[tag] = tag;
    for (int step = 0; step <= round; step++) begin
      pick = order % (4 - step);
      order = order / (4 - step);
      if (step == round) return left[pick];
      for (int position = pick; position < 3 - step; position++) left[position] = left[position + 1];
    end
    return 0;
  endfunction

  // Most entries are conditional branches trained taken and then not taken, so
  // they hit without an override. Every sixteenth is an always-taken indirect
  // branch to the next block.
  function automatic logic sweep_indirect(int tag, int index);
    return (index + 3 * tag) % 16 == 5;
  endfunction

  function automatic pc_t sweep_branch(int tag, int index);
    pc_t block;
    block = sweep_block(tag, index);
    return {block[PC_BITS-1:3], 3'((index + tag) % 8)};
  endfunction

  // One resolve per cycle, banks in turn. The not-taken resolves go in
  // descending order, so that the last L1 update touch of a set differs from
  // the last lookup touch of the pass that follows.
  task automatic sweep_train(int tags [SWEEP_BLOCKS], logic taken);
    resolve_request_t request;
    pc_t              pc;
    int               index;
    request.apply_model = 1'b1;
    for (int step = 0; step < SWEEP_BLOCKS; step++) begin
      index = taken ? step : SWEEP_BLOCKS - 1 - step;
      pc = sweep_branch(tags[index], index);
      if (sweep_indirect(tags[index], index)) begin
        if (!taken) continue;
        request.value = make_resolve(pc, KIND_INDIRECT, 1'b1, sequential_of(pc), 1'b0, no_micro_write());
      end else begin
        request.value = make_resolve(pc, KIND_COND, taken, random_target(pc, REGION_SAME), 1'b0,
                                     no_micro_write());
      end
      resolve_queue.push_back(request);
    end
    drain_resolves();
  endtask

  task automatic sweep_allocate(int tags [SWEEP_BLOCKS]);
    ready_hold_low = 1'b1;
    wait_core(40);
    sweep_train(tags, 1'b1);
    sweep_train(tags, 1'b0);
    quiesce();
  endtask

  task automatic sweep_allocate_tag(int tag);
    int tags [SWEEP_BLOCKS];
    for (int index = 0; index < SWEEP_BLOCKS; index++) tags[index] = tag;
    sweep_allocate(tags);
  endtask

  // A pass of one tag, every entry checked exactly against the model
  task automatic sweep_pass(int tag);
    pc_t    last;
    longint start;
    longint exact_before;
    last         = sweep_block(tag, SWEEP_BLOCKS - 1);
    exact_before = checked_exact;
    redirect_to(sweep_block(tag, 0));
    drain_resolves();
    start = core_edge;
    while (core_edge < start + 8 * SWEEP_BLOCKS &&
           !(last_transfer_start[PC_BITS-1:3] > last[PC_BITS-1:3] &&
             last_transfer_start[PC_BITS-1:3] < last[PC_BITS-1:3] + 64)) @(negedge clk);
    if (checked_exact - exact_before < SWEEP_BLOCKS)
      fail($sformatf("pass of tag %0d: %0d entries checked exactly, expected %0d", tag, checked_exact - exact_before,
                     SWEEP_BLOCKS));
  endtask

  // Two marker blocks share one L1 set of each bank, one in each way. A lookup
  // of the marker in the given way is the last L1 touch of its bank before the
  // next fill, so a set that takes touches meant for other sets picks another victim.
  // Markers of a bank sit on their own VA[19:16], and the blocks after them stay empty.
  task automatic sweep_markers(int round, int way);
    pc_t          marker [NUM_BANKS][2];
    pc_t          block;
    level_result_t found;
    logic          probed;
    ready_hold_low = 1'b1;
    wait_core(40);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int copy = 0; copy < 2; copy++) begin
        marker[bank][copy] = place(bank, 5 + 9 * round, 0, 2 * bank + copy, SWEEP_REGION + 4 + round);
        block = marker[bank][copy];
        train_bank_now({block[PC_BITS-1:3], 3'd6}, KIND_DIRECT, 1'b1, sequential_of(block));
      end
      drain_resolves();
    end
    quiesce();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      probed = 1'b0;
      for (int copy = 0; copy < 2; copy++) begin
        found = model.lookup_l1(marker[bank][copy]);
        if (found.hit && int'(found.way) == way && !probed) begin
          probe_settled(marker[bank][copy]);
          probed = 1'b1;
        end
      end
      if (!probed) fail($sformatf("no marker of bank %0d in L1 way %0d", bank, way));
    end
  endtask

  // ==========================================================================
  // L1 hits without an L2 hit, a full update queue, bias limits
  // ==========================================================================

  // Flipping VA[14] and VA[33] keeps the L1 set and the folded L1 tag, and moves the L2 set
  function automatic pc_t l1_alias(pc_t block);
    logic [VA_BITS-1:0] va;
    va = va_of(block);
    va[L1_TAG_LSB]            = !va[L1_TAG_LSB];
    va[L1_TAG_LSB + TAG_BITS] = !va[L1_TAG_LSB + TAG_BITS];
    return pc_of(va);
  endfunction

  // Four branches in one block, sent back to back so that the bank queue fills
  task automatic train_four(pc_t block);
    pc_t far_half;
    far_half     = random_target(block, REGION_SAME);
    far_half[17] = 1'b1;
    train_bank_now({block[PC_BITS-1:3], 3'd1}, KIND_INDIRECT, 1'b1, random_target(block, REGION_SAME));
    train_bank_now({block[PC_BITS-1:3], 3'd3}, KIND_COND, 1'b1, random_target(block, REGION_SAME));
    train_bank_now({block[PC_BITS-1:3], 3'd5}, KIND_DIRECT, 1'b1, far_half);
    train_bank_now({block[PC_BITS-1:3], 3'd6}, KIND_COND, 1'b1, random_target(block, REGION_SAME));
    drain_resolves();
  endtask

  task automatic test_alias();
    pc_t           block [NUM_BANKS][2];
    pc_t           alias_block;
    level_result_t l1_result;
    level_result_t l2_result;

    // Two full blocks in one L1 set of every bank, one in each way
    ready_hold_low = 1'b1;
    wait_core(40);
    for (int copy = 0; copy < 2; copy++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        block[bank][copy] = place(bank, 20, 0, 3 + 2 * copy, SWEEP_REGION + 12);
        train_four(block[bank][copy]);
      end
    end
    quiesce();

    // Aliases hit in L1 alone, then an override to the third slot takes its stored target
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int copy = 0; copy < 2; copy++) begin
        alias_block = l1_alias(block[bank][copy]);
        l1_result   = model.lookup_l1(alias_block);
        l2_result   = model.lookup_l2(alias_block);
        if (!l1_result.hit || l2_result.hit)
          fail($sformatf("alias %h: L1 hit %0d, L2 hit %0d, expected an L1 hit alone", alias_block, l1_result.hit,
                         l2_result.hit));
        probe_settled(alias_block);
        run_plan(alias_block, {alias_block[PC_BITS-1:3] - 1'b1, 3'd0}, override_of(4'b0100, 1'b0, 2'd0, '0), 3,
                 1'b0, 1'b1);
      end
    end

    // Last slot's bias stepped down through 0
    for (int step = 0; step < 3; step++) begin
      ready_hold_low = 1'b1;
      wait_core(40);
      for (int bank = 0; bank < NUM_BANKS; bank++)
        train_bank_now({block[bank][0][PC_BITS-1:3], 3'd6}, KIND_COND, 1'b0, '0);
      quiesce();
      for (int bank = 0; bank < NUM_BANKS; bank++) probe_settled(block[bank][0]);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) probe_settled(block[bank][1]);
  endtask

  task automatic test_sweep();
    int tags [SWEEP_BLOCKS];
    redirect_to(place(7, 50, 0, 1, 900));
    wait_core(20);
    quiesce();

    // Four tags in every set, in an order of its own
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < SWEEP_BLOCKS; index++) tags[index] = fill_tag(index, round);
      sweep_allocate(tags);
    end

    // Lookup touches, each followed by a fill that evicts by them
    sweep_pass(2);
    sweep_pass(0);
    sweep_pass(3);
    sweep_pass(1);
    sweep_pass(2);
    sweep_markers(0, 0);
    sweep_allocate_tag(4);
    sweep_pass(4);
    sweep_pass(2);
    sweep_markers(1, 1);
    sweep_allocate_tag(5);
    sweep_pass(0);
    sweep_pass(5);
    sweep_pass(1);
    sweep_markers(2, 0);
    sweep_allocate_tag(6);
    sweep_pass(3);
    sweep_pass(6);
    sweep_pass(4);
    sweep_markers(3, 1);

    // Update touches alone: five fills back to back
    for (int tag = 8; tag < 13; tag++) sweep_allocate_tag(tag);
    for (int tag = 12; tag >= 8; tag--) sweep_pass(tag);

    // Two more fills whose victims follow the last lookup touch in each pair
    sweep_allocate_tag(13);
    sweep_pass(13);
    sweep_pass(11);
    sweep_allocate_tag(14);
    sweep_pass(14);

    test_alias();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained loop of trained branches, fetch always ready
  task automatic test_workload();
    logic [31:0] status;
    build_loop(12, 40, 1'b0);
    branch_unit_on = 1'b1;
    redirect_to(loop_start);
    wait_core(1500);
    window_transfers = 0;
    window_start     = core_edge + 1;
    window_end       = core_edge + 1 + 4000;
    for (int step = 0; step < 4; step++) begin
      ring_command(RING_COMMAND_STATUS, 400, status);
      expect_status_done(status, 1'b0, "status snapshot");
      if (status[31:16] != 0) fail($sformatf("update drops in the workload: %0d", status[31:16]));
      wait_core(800);
    end
    while (core_edge < window_end) @(negedge clk);
    $display("FIGURE predictions_per_kcycle %0d", window_transfers * 1000 / (window_end - window_start));
    if (window_transfers * 1000 / (window_end - window_start) < 1000)
      fail($sformatf("throughput %0d transfers in %0d cycles", window_transfers, window_end - window_start));
  endtask

  // ==========================================================================
  // Slot fields of every way of both levels in every bank
  // ==========================================================================

  // In each round every slot of every way gets an offset, a kind, a region
  // code and a low target of all zeros or all ones. The offset patterns set
  // each offset bit of each slot both ways, and the first two keep the ways
  // alike, so that a way that leaks into the hit way shows. Over the four
  // rounds each slot of each way takes every region code and every kind, and
  // once holds the only zero target of its way, in a round in which the other
  // ways hold ones at that slot.
  localparam int SLOT_ROUNDS = 4;

  function automatic int slot_offset(int round, int way, int slot);
    int offsets [4][4];
    int pattern;
    offsets = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{2, 3, 4, 5}, '{1, 2, 5, 6}};
    pattern = (round < 2) ? round : 2 + (round + way) % 2;
    return offsets[pattern][slot];
  endfunction

  // 0 jump, 1 indirect, 2 conditional taken, 3 conditional not taken
  function automatic int slot_kind(int round, int way, int slot);
    return (round + 3 * slot + way) % 4;
  endfunction

  function automatic logic [1:0] slot_region(int round, int way, int slot);
    return 2'((round + slot + way) % 4);
  endfunction

  function automatic logic slot_zero(int round, int way, int slot);
    return (slot - way - round + 12) % 4 == 0;
  endfunction

  // Training commands of a round, per bank: those that allocate, then the rest
  resolve_t train_first [NUM_BANKS][$];
  resolve_t train_rest [NUM_BANKS][$];

  task automatic slot_train(pc_t block, int round, int way);
    pc_t        pc;
    pc_t        target;
    int         kind;
    logic [1:0] code;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pc     = {block[PC_BITS-1:3], 3'(slot_offset(round, way, slot))};
      kind   = slot_kind(round, way, slot);
      code   = (kind == 0) ? KIND_DIRECT : (kind == 1) ? KIND_INDIRECT : KIND_COND;
      target = random_target(block, slot_region(round, way, slot));
      target[LOW_TARGET_BITS-1:0] = slot_zero(round, way, slot) ? '0 : '1;
      if (slot == 0) train_first[bank_of(block)].push_back(make_resolve(pc, code, 1'b1, target, 1'b0, no_micro_write()));
      else train_rest[bank_of(block)].push_back(make_resolve(pc, code, 1'b1, target, 1'b0, no_micro_write()));
      if (kind == 3) train_rest[bank_of(block)].push_back(make_resolve(pc, KIND_COND, 1'b0, '0, 1'b0, no_micro_write()));
    end
  endtask

  // A resolve that writes nothing, for a block that no test trains
  function automatic resolve_t idle_resolve(int bank);
    pc_t pc;
    pc = place(bank, 63, 2, 14, 3001);
    return make_resolve(pc, KIND_COND, 1'b0, '0, 1'b0, no_micro_write());
  endfunction

  // Banks in turn, so that each bank takes a command every eighth cycle at most
  task automatic send_interleaved(logic rest);
    resolve_request_t request;
    int               longest;
    int               length [NUM_BANKS];
    request.apply_model = 1'b1;
    longest = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      length[bank] = rest ? train_rest[bank].size() : train_first[bank].size();
      if (length[bank] > longest) longest = length[bank];
    end
    for (int step = 0; step < longest; step++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (step >= length[bank]) request.value = idle_resolve(bank);
        else if (rest) request.value = train_rest[bank][step];
        else request.value = train_first[bank][step];
        resolve_queue.push_back(request);
      end
    end
    drain_resolves();
  endtask

  task automatic test_slots();
    pc_t l2_block [NUM_BANKS][L2_WAYS];
    pc_t l1_block [NUM_BANKS][L1_WAYS];
    pc_t alias_block;

    for (int round = 0; round < SLOT_ROUNDS; round++) begin
      // Four blocks in a fresh L2 set and two in a fresh L1 set of every bank
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        train_first[bank].delete();
        train_rest[bank].delete();
        for (int way = 0; way < L2_WAYS; way++) begin
          l2_block[bank][way] = place(bank, 44 + round, 0, 1 + way, 600 + 8 * round);
          slot_train(l2_block[bank][way], round, way);
        end
        for (int way = 0; way < L1_WAYS; way++) begin
          l1_block[bank][way] = place(bank, 54 + round, 2 * way, 9 + way, 640 + 8 * round);
          slot_train(l1_block[bank][way], round, way);
        end
      end
      park();
      send_interleaved(1'b0);
      send_interleaved(1'b1);
      quiesce();

      // Every slot selected in turn by the fetch offset, L2 first, then L1 alone through the aliases
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int way = 0; way < L2_WAYS; way++) begin
          for (int slot = 0; slot < SLOTS; slot++)
            visit({l2_block[bank][way][PC_BITS-1:3], 3'(slot_offset(round, way, slot))}, 1'b1);
        end
        for (int way = 0; way < L1_WAYS; way++) begin
          alias_block = l1_alias(l1_block[bank][way]);
          for (int slot = 0; slot < SLOTS; slot++)
            visit({alias_block[PC_BITS-1:3], 3'(slot_offset(round, way, slot))}, 1'b1);
        end
      end
    end
  endtask

  // L1 and L2 overrides, redirects and the old path, FTQ full and draining
  // Cycles from the edge that loads a probed block into F0 to the FTQ write of
  // the result that overrides it, and to the FTQ write of its L2 result. These
  // events have no port, and the sign-off also runs this bench on flattened
  // netlists, so they are taken from the port events that the interface
  // specification ties to them. F0 takes a redirect presented in cycle t at
  // edge t + 2. The FTQ write of an L2 result is the edge before the entry's
  // dp_report. F0 takes an override's target at the edge after the FTQ write of
  // the overriding result, so that write lies the L2 figure plus two edges
  // before the target's own dp_report.
  task automatic result_latency(pc_t block, pc_t target, output ftq_out_t entry, output int override_cycles,
                                output int l2_cycles);
    longint f0_edge;
    longint block_report;
    longint target_report;
    override_cycles = 0;
    l2_cycles       = 0;
    probe(block, entry);
    wait_core(20);
    if (!report_by_block.exists(block[32:3]) || !report_by_block.exists(target[32:3])) begin
      fail($sformatf("no dp_report of %h or of its target %h after the probe", block, target));
      return;
    end
    f0_edge         = redirect_edge + 2;
    block_report    = report_by_block[block[32:3]];
    target_report   = report_by_block[target[32:3]];
    l2_cycles       = int'(block_report - 1 - f0_edge);
    override_cycles = int'(target_report - 2 - l2_cycles - f0_edge);
    $display("block %h in bank %0d: F0 at edge %0d, dp_report at %0d, dp_report of the target at %0d", block,
             bank_of(block), f0_edge, block_report, target_report);
  endtask

  task automatic test_override();
    pc_t x;
    pc_t target;
    pc_t y [2];
    pc_t z;
    pc_t w [2];
    pc_t micro_blocks [4];
    ftq_out_t entry;
    int  override_cycles;
    int  l2_cycles;
    int  l1_worst;
    int  l2_worst;

    redirect_to(place(7, 50, 0, 1, 900));
    wait_core(20);
    quiesce();
    test_slots();

    // Pairs 0 and 3 stand at the ends of the spine, equally far from F0, and
    // pair 0 also returns its results farthest from the FTQ at the north end.
    l1_worst = 0;
    l2_worst = 0;
    foreach (FARTHEST_BANKS[pair]) begin
      int bank;
      bank   = FARTHEST_BANKS[pair];

      // L1 override, L2 agrees
      x      = place(bank, 10, 0, 1, 300);
      target = random_target(x, REGION_SAME);
      train_bank({x[PC_BITS-1:3], 3'd5}, KIND_DIRECT, 1'b1, target);
      quiesce();
      result_latency(x, target, entry, override_cycles, l2_cycles);
      if (!received_override(1)) fail($sformatf("no L1 override of a block trained in bank %0d only", bank));
      $display("bank %0d: L1 result written %0d cycles after F0, L2 result %0d", bank, override_cycles, l2_cycles);
      if (override_cycles > l1_worst) l1_worst = override_cycles;
      if (l2_cycles > l2_worst) l2_worst = l2_cycles;

      // L2 alone: the block left L1 for two others in its set
      for (int index = 0; index < 2; index++) begin
        y[index] = place(bank, 10, index + 1, 2 + index, 300);
        train_bank({y[index][PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1, random_target(y[index], REGION_NEXT));
        quiesce();
      end
      result_latency(x, target, entry, override_cycles, l2_cycles);
      if (!received_override(2) || entry.meta.l1_hit) fail($sformatf("no L2 override of a block evicted from L1 in bank %0d", bank));
      $display("bank %0d: L2 result written %0d cycles after F0 by its override, %0d by its dp_report", bank,
               override_cycles, l2_cycles);
      if (override_cycles != l2_cycles)
        fail($sformatf("bank %0d: L2 result written %0d cycles after F0 by its override, %0d by its dp_report", bank,
                       override_cycles, l2_cycles));
      if (override_cycles > l2_worst) l2_worst = override_cycles;
      if (l2_cycles > l2_worst) l2_worst = l2_cycles;
    end
    $display("FIGURE l1_result_cycles %0d", l1_worst);
    $display("FIGURE l2_result_cycles %0d", l2_worst);
    if (l1_worst > L1_RESULT_LIMIT) fail($sformatf("L1 result reaches the FTQ %0d cycles after F0", l1_worst));
    if (l2_worst > L2_RESULT_LIMIT) fail($sformatf("L2 result reaches the FTQ %0d cycles after F0", l2_worst));

    // L2 overrides L1 in consecutive cycles with fetch always ready (R4)
    z    = place(2, 20, 0, 1, 310);
    w[0] = place(2, 20, 1, 2, 310);
    w[1] = place(2, 20, 2, 3, 310);
    train_bank({z[PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1, random_target(z, REGION_SAME));
    quiesce();
    train_bank({w[0][PC_BITS-1:3], 3'd1}, KIND_DIRECT, 1'b1, random_target(z, REGION_SAME));
    quiesce();
    train_bank({w[1][PC_BITS-1:3], 3'd1}, KIND_DIRECT, 1'b1, random_target(z, REGION_SAME));
    quiesce();
    train_bank({z[PC_BITS-1:3], 3'd5}, KIND_DIRECT, 1'b1, random_target(z, REGION_PREV));
    quiesce();
    for (int pass = 0; pass < 3; pass++) begin
      probe(z, entry);
      wait_core(20);
      if (!received_override(2) || !entry.meta.l1_hit || entry.end_offset != 3'd2)
        fail($sformatf("L2 did not override L1 for %h: source %0d end %0d", z, entry.source, entry.end_offset));
    end

    // Micro-BTB writes of four blocks in consecutive cycles each take their own entry
    quiesce();
    ready_hold_low = 1'b1;
    wait_core(40);
    for (int index = 0; index < 4; index++) begin
      resolve_request_t request;
      micro_blocks[index] = place(index + 3, 40 + index, 1, 6, 330);
      request.value = make_resolve({micro_blocks[index][PC_BITS-1:3], 3'd6}, KIND_DIRECT, 1'b1,
                                   random_target(micro_blocks[index], REGION_SAME), 1'b0, '0);
      request.apply_model = 1'b1;
      resolve_queue.push_back(request);
    end
    drain_resolves();
    ready_hold_low = 1'b0;
    quiesce();
    for (int index = 0; index < 4; index++) begin
      probe(micro_blocks[index], entry);
      wait_core(12);
      if (!entry.meta.micro_hit) fail($sformatf("micro-BTB lost the entry of %h written back to back", micro_blocks[index]));
    end

    // A micro-BTB write whose block is the victim of the write one cycle before it
    quiesce();
    ready_hold_low = 1'b1;
    wait_core(40);
    for (int index = 0; index < MICRO_ENTRIES; index++) begin
      resolve_request_t request;
      pc_t              block;
      block = place(index % NUM_BANKS, 50 + index / NUM_BANKS, 2, 7, 340);
      request.value = make_resolve({block[PC_BITS-1:3], 3'd6}, KIND_DIRECT, 1'b1, random_target(block, REGION_SAME),
                                   1'b0, '0);
      request.apply_model = 1'b1;
      resolve_queue.push_back(request);
    end
    drain_resolves();
    wait_core(20);
    begin
      resolve_request_t request;
      pc_t              victim_block;
      pc_t              fresh_block;
      victim_block = {model.micro[model.micro_pointer].block, 3'd6};
      fresh_block  = place(1, 60, 3, 9, 340);
      request.value = make_resolve({fresh_block[PC_BITS-1:3], 3'd6}, KIND_DIRECT, 1'b1,
                                   random_target(fresh_block, REGION_SAME), 1'b0, '0);
      request.apply_model = 1'b1;
      resolve_queue.push_back(request);
      request.value = make_resolve(victim_block, KIND_DIRECT, 1'b1, random_target(victim_block, REGION_NEXT), 1'b0, '0);
      resolve_queue.push_back(request);
      drain_resolves();
      ready_hold_low = 1'b0;
      quiesce();
      probe({fresh_block[PC_BITS-1:3], 3'd0}, entry);
      wait_core(12);
      if (!entry.meta.micro_hit) fail($sformatf("micro-BTB entry of %h lost to the next cycle's write of %h", fresh_block,
                                                victim_block));
      probe({victim_block[PC_BITS-1:3], 3'd0}, entry);
      wait_core(12);
      if (!entry.meta.micro_hit) fail($sformatf("micro-BTB entry of %h lost", victim_block));
    end

    // Redirects back to back and while the FTQ is full
    redirect_to(place(3, 30, 0, 1, 320));
    redirect_to(place(4, 31, 0, 1, 320));
    wait_core(30);
    ready_percent = 0;
    wait_core(50);
    redirect_to(place(5, 32, 1, 1, 320));
    wait_core(20);
    ready_percent = 100;
    wait_core(30);

    // FTQ full and draining with fetch stalling
    for (int round = 0; round < 6; round++) begin
      ready_percent = (round % 2 == 0) ? 30 : 0;
      wait_core(60 + round * 10);
      ready_percent = 100;
      wait_core(40);
    end
    probe(z, entry);
    ready_percent = 20;
    wait_core(300);
    ready_percent = 100;
    wait_core(100);
    quiesce();
    test_edge_targets();
  endtask

  // ==========================================================================
  // Targets at the ends of the address space, from L2 and from L1 alone
  // ==========================================================================

  // An L1 alias lies in the region of its block with bit 13 inverted, so the
  // block is trained there to give the alias a target in the region under test.
  task automatic test_edge_targets();
    logic [REGION_BITS-1:0] regions [4];
    logic [1:0]             codes [4];
    logic [REGION_BITS-1:0] alias_flip;
    pc_t                    block [NUM_BANKS][4][2];
    pc_t                    target;
    level_result_t          l1_result;
    level_result_t          l2_result;

    regions    = '{'1, '1, '0, '0};
    codes      = '{REGION_SAME, REGION_NEXT, REGION_PREV, REGION_SAME};
    alias_flip = REGION_BITS'(1) << (L1_TAG_LSB + TAG_BITS - REGION_LSB);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int index = 0; index < 4; index++) begin
        block[bank][index][0] = place(bank, 30 + index, 1, 6, int'(regions[index]));
        block[bank][index][1] = place(bank, 40 + index, 1, 6, int'(regions[index] ^ alias_flip));
        for (int copy = 0; copy < 2; copy++) begin
          target = random_target(block[bank][index][copy], codes[index]);
          target[LOW_TARGET_BITS-1:0] = regions[index][0] ? '1 : '0;
          train_bank({block[bank][index][copy][PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1, target);
        end
        block[bank][index][1] = l1_alias(block[bank][index][1]);
      end
    end
    quiesce();

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int index = 0; index < 4; index++) begin
        for (int copy = 0; copy < 2; copy++) begin
          l1_result = model.lookup_l1(block[bank][index][copy]);
          l2_result = model.lookup_l2(block[bank][index][copy]);
          if (!l1_result.hit || l2_result.hit != (copy == 0))
            fail($sformatf("edge target block %h: L1 hit %0d, L2 hit %0d", block[bank][index][copy], l1_result.hit,
                           l2_result.hit));
          probe_settled(block[bank][index][copy]);
        end
      end
    end
  endtask

  // Slot reports and direction overrides
  task automatic run_plan(pc_t start, pc_t lead_in, dp_override_t value, int delay, logic before_fetch, logic effect);
    longint begin_edge;
    dp_plan               = '{default: '0};
    dp_plan.start         = start;
    dp_plan.value         = value;
    dp_plan.delay         = delay;
    dp_plan.before_fetch  = before_fetch;
    dp_plan.expect_effect = effect;
    dp_plan.active        = 1'b1;
    ready_hold_low        = before_fetch;
    redirect_to(before_fetch ? lead_in : start);
    begin_edge = core_edge;
    while (dp_plan.active && core_edge < begin_edge + 80) @(negedge clk);
    if (dp_plan.active) begin
      fail($sformatf("override plan for %h never presented", start));
      dp_plan.active = 1'b0;
    end
    wait_core(6);
    ready_hold_low = 1'b0;
    wait_core(30);
  endtask

  function automatic dp_override_t override_of(logic [3:0] taken, logic target_valid, logic [1:0] target_slot,
                                               logic [42:0] target);
    dp_override_t value;
    value              = '0;
    value.taken        = taken;
    value.target_valid = target_valid;
    value.target_slot  = target_slot;
    value.target       = target;
    return value;
  endfunction

  // One override of start, planned delay cycles after its report with fetch
  // stalled, and a mispredicting resolve to address two cycles after the
  // override. Returns the later reports of the old path, as cycles after the
  // start's report by distance from its index, and the distance of the first
  // entry of the new path.
  task automatic override_before_redirect(pc_t start, pc_t lead_in, logic [3:0] taken, logic effect, int delay,
                                          pc_t address, output longint old_path [int], output int restart_distance);
    longint     report_edge;
    longint     presented;
    longint     begin_edge;
    logic [4:0] index;
    resolve_t   values [$];

    old_path.delete();
    restart_distance      = -1;
    dp_plan               = '{default: '0};
    dp_plan.start         = start;
    dp_plan.value         = override_of(taken, 1'b0, 2'd0, '0);
    dp_plan.delay         = delay;
    dp_plan.before_fetch  = 1'b1;
    dp_plan.expect_effect = effect;
    dp_plan.active        = 1'b1;
    ready_hold_low        = 1'b1;
    redirect_to(lead_in);
    begin_edge = core_edge;
    while (!dp_plan.index_known && core_edge < begin_edge + 80) @(negedge clk);
    if (!dp_plan.index_known) begin
      fail($sformatf("no dp_report of %h for an override against a redirect", start));
      dp_plan.active = 1'b0;
      ready_hold_low = 1'b0;
      return;
    end
    report_edge = dp_plan.report_edge;
    index       = dp_plan.value.index;
    presented   = report_edge + delay;
    values.push_back(redirect_of(address));
    resolves_from(presented + 2, values);

    // Reports up to two cycles after the resolve belong to the old path
    while (core_edge < presented + 4) @(negedge clk);
    for (int other = 0; other < FTQ_ENTRIES; other++) begin
      if (dp_report_edge[other] > report_edge && dp_report_edge[other] <= presented + 4)
        old_path[(other - int'(index) + FTQ_ENTRIES) % FTQ_ENTRIES] = dp_report_edge[other] - report_edge;
    end
    ready_hold_low = 1'b0;
    begin_edge     = core_edge;
    while (core_edge < begin_edge + 40 && !(last_restart_edge > presented + 2 && last_restart_entry.start == address))
      @(negedge clk);
    if (last_restart_edge > presented + 2 && last_restart_entry.start == address)
      restart_distance = (int'(last_restart_entry.index) - int'(index) + FTQ_ENTRIES) % FTQ_ENTRIES;
    else fail($sformatf("no new-path entry at %h after an override against a redirect", address));
    wait_core(30);
  endtask

  // Cycle named from the resolve's cycle s
  function automatic string after_resolve(longint cycle, longint resolve_edge);
    if (cycle < resolve_edge) return $sformatf("s - %0d", resolve_edge - cycle);
    return $sformatf("s + %0d", cycle - resolve_edge);
  endfunction

  // One override of start with fetch always ready, and a mispredicting
  // resolve to address in cycle t + position, where t is the override's
  // cycle. The lead-in redirect is planned, so that start is reported ten
  // cycles after it and the resolve can fall before that report is seen. The
  // ports must show no trace of the override: the old path runs on until the
  // redirect removes it, and the new path starts at address in cycle s + 10
  // with the index that the allocation pointer held.
  task automatic override_ready_redirect(pc_t start, pc_t lead_in, pc_t target, logic [3:0] taken, int delay,
                                         int position, pc_t address);
    longint     lead;
    longint     report_edge;
    longint     presented;
    longint     resolve_edge;
    longint     step;
    logic [4:0] index;
    logic [4:0] first;
    logic [4:0] expected_index;
    pc_t        expected_block;
    int         allocated;
    dp_report_t report_at [longint];
    ftq_out_t   offer_at [longint];
    resolve_t   values [$];
    string      what;

    lead         = core_edge + 4;
    report_edge  = lead + 10;
    presented    = report_edge + delay;
    resolve_edge = presented + position;
    what         = $sformatf("override %b at report + %0d with fetch ready, resolve in cycle t %s %0d", taken, delay,
                             position < 0 ? "-" : "+", position < 0 ? -position : position);

    // Fetch takes start at report + 1, and a resolve presented up to cycle t
    // has flushed the bench's record of it when the override is planned
    dp_plan               = '{default: '0};
    dp_plan.start         = start;
    dp_plan.value         = override_of(taken, 1'b0, 2'd0, '0);
    dp_plan.delay         = delay;
    dp_plan.before_fetch  = delay == 1 || position <= 0;
    dp_plan.expect_effect = 1'b0;
    dp_plan.active        = 1'b1;
    dp_redirect_plan      = resolve_edge;
    ready_hold_low        = 1'b0;

    // Ports sampled at the negative edge hold the next cycle's values
    fork
      begin
        values.push_back(redirect_of(lead_in));
        resolves_from(lead, values);
        values[0] = redirect_of(address);
        resolves_from(resolve_edge, values);
      end
      while (core_edge < resolve_edge + 10) begin
        @(negedge clk);
        if (dp_report[0]) report_at[core_edge + 1] = dp_report_t'(dp_report);
        if (ftq_valid) offer_at[core_edge + 1] = ftq_out_t'(ftq_data);
      end
    join
    dp_redirect_plan = -100;
    if (dp_plan.active) begin
      fail($sformatf("%s: override never presented", what));
      dp_plan.active = 1'b0;
    end
    if (!report_at.exists(report_edge) || report_at[report_edge].block != start[32:3]) begin
      fail($sformatf("%s: no dp_report of %h in cycle %0d, ten after the lead-in redirect", what, start, report_edge));
      return;
    end
    index = report_at[report_edge].index;

    // Old path: F0 takes the target at edge 6 of start, so the target is
    // reported six cycles after start and the blocks after it one a cycle.
    // Every entry whose L2 step is at or before edge s + 1 is reported, and
    // fetch takes each one in the cycle after its report until s + 1.
    for (longint cycle = report_edge + 1; cycle <= resolve_edge + 8; cycle++) begin
      step = cycle - report_edge - 6;
      if (step >= 0 && cycle <= resolve_edge + 2) begin
        expected_index = 5'((int'(index) + 1 + int'(step)) % FTQ_ENTRIES);
        expected_block = {target[PC_BITS-1:3] + (PC_BITS-3)'(step), 3'd0};
        if (!report_at.exists(cycle))
          fail($sformatf("%s: no dp_report in cycle %s, expected entry %0d", what, after_resolve(cycle, resolve_edge),
                         expected_index));
        else if (report_at[cycle].index != expected_index || report_at[cycle].block != expected_block[32:3])
          fail($sformatf("%s: dp_report in cycle %s of entry %0d block %h, expected entry %0d block %h", what,
                         after_resolve(cycle, resolve_edge), report_at[cycle].index, report_at[cycle].block,
                         expected_index, expected_block[32:3]));
      end else if (report_at.exists(cycle)) begin
        fail($sformatf("%s: dp_report of entry %0d in cycle %s", what, report_at[cycle].index,
                       after_resolve(cycle, resolve_edge)));
      end
    end
    for (longint cycle = report_edge + 1; cycle <= resolve_edge + 1; cycle++) begin
      step = cycle - report_edge - 7;
      expected_index = 5'((int'(index) + 1 + int'(step)) % FTQ_ENTRIES);
      expected_block = {target[PC_BITS-1:3] + (PC_BITS-3)'(step), 3'd0};
      if (cycle == report_edge + 1) begin
        expected_index = index;
        expected_block = start;
      end
      if (cycle != report_edge + 1 && step < 0) begin
        if (offer_at.exists(cycle))
          fail($sformatf("%s: entry %0d offered in cycle %s, in the gap after start's L1 override", what,
                         offer_at[cycle].index, after_resolve(cycle, resolve_edge)));
      end else if (!offer_at.exists(cycle)) begin
        fail($sformatf("%s: no entry offered in cycle %s, expected entry %0d", what, after_resolve(cycle, resolve_edge),
                       expected_index));
      end else if (offer_at[cycle].index != expected_index || offer_at[cycle].start != expected_block ||
                   offer_at[cycle].restart || offer_at[cycle].meta.dp_changed) begin
        fail($sformatf("%s: entry %0d start %h restart %0d dp_changed %0d offered in cycle %s, expected entry %0d start %h",
                       what, offer_at[cycle].index, offer_at[cycle].start, offer_at[cycle].restart,
                       offer_at[cycle].meta.dp_changed, after_resolve(cycle, resolve_edge), expected_index,
                       expected_block));
      end
    end

    // New path: the entries allocated up to edge s + 1 keep their indexes
    allocated = int'(resolve_edge - report_edge) - 2;
    if (allocated < 0) allocated = 0;
    first = 5'((int'(index) + 1 + allocated) % FTQ_ENTRIES);
    for (longint cycle = resolve_edge + 2; cycle < resolve_edge + 10; cycle++) begin
      if (offer_at.exists(cycle))
        fail($sformatf("%s: ftq_valid in cycle s + %0d, entry %0d start %h restart %0d", what, cycle - resolve_edge,
                       offer_at[cycle].index, offer_at[cycle].start, offer_at[cycle].restart));
    end
    if (!report_at.exists(resolve_edge + 9))
      fail($sformatf("%s: no dp_report in cycle s + 9", what));
    else if (report_at[resolve_edge + 9].block != address[32:3] || report_at[resolve_edge + 9].index != first)
      fail($sformatf("%s: dp_report in cycle s + 9 of entry %0d block %h, expected entry %0d block %h", what,
                     report_at[resolve_edge + 9].index, report_at[resolve_edge + 9].block, first, address[32:3]));
    if (!offer_at.exists(resolve_edge + 10))
      fail($sformatf("%s: no entry offered in cycle s + 10", what));
    else if (offer_at[resolve_edge + 10].index != first || offer_at[resolve_edge + 10].start != address ||
             !offer_at[resolve_edge + 10].restart || offer_at[resolve_edge + 10].meta.dp_changed)
      fail($sformatf("%s: first new-path entry %0d start %h restart %0d dp_changed %0d, expected entry %0d start %h restart 1",
                     what, offer_at[resolve_edge + 10].index, offer_at[resolve_edge + 10].start,
                     offer_at[resolve_edge + 10].restart, offer_at[resolve_edge + 10].meta.dp_changed, first, address));
    wait_core(12);
  endtask

  // An override in flight while a mispredicting resolve stands in the resolve
  // port register in its commit cycle is ignored. The ports must then show
  // what they show for an override without effect: every report of the old
  // path, and the first entry of the new path at the same index. With fetch
  // ready, the resolve is placed in each cycle from t - 1 to t + 2.
  task automatic test_override_redirect();
    pc_t    block;
    pc_t    lead_in;
    pc_t    address;
    pc_t    target;
    longint plain [int];
    longint ignored [int];
    int     plain_distance;
    int     ignored_distance;
    int     delays [2];

    block   = place(5, 22, 0, 9, 530);
    lead_in = {block[PC_BITS-1:3] - 1'b1, 3'd0};
    address = place(6, 23, 0, 9, 530);
    delays  = '{1, 4};
    train_bank(at_offset(block, 2), KIND_COND, 1'b1, random_target(block, REGION_SAME));
    quiesce();

    foreach (delays[position]) begin
      override_before_redirect(block, lead_in, 4'b0001, 1'b0, delays[position], address, plain, plain_distance);
      override_before_redirect(block, lead_in, 4'b0000, 1'b1, delays[position], address, ignored, ignored_distance);
      foreach (plain[distance]) begin
        if (!ignored.exists(distance))
          fail($sformatf("override at report + %0d, resolve two cycles later: entry %0d after it not reported (cycle report + %0d)",
                         delays[position], distance, plain[distance]));
        else if (ignored[distance] != plain[distance])
          fail($sformatf("override at report + %0d, resolve two cycles later: entry %0d after it reported at report + %0d, expected + %0d",
                         delays[position], distance, ignored[distance], plain[distance]));
      end
      foreach (ignored[distance]) begin
        if (!plain.exists(distance))
          fail($sformatf("override at report + %0d, resolve two cycles later: extra report of entry %0d after it",
                         delays[position], distance));
      end
      if (ignored_distance != plain_distance)
        fail($sformatf("override at report + %0d, resolve two cycles later: first new-path entry %0d after the overridden one, expected %0d",
                       delays[position], ignored_distance, plain_distance));
    end

    // Fetch ready, resolve from the cycle before the override to two after it
    block   = place(5, 22, 0, 12, 545);
    lead_in = {block[PC_BITS-1:3] - 1'b1, 3'd0};
    target  = place(1, 40, 0, 12, 545);
    address = place(6, 23, 0, 12, 545);
    train_bank(at_offset(block, 2), KIND_DIRECT, 1'b1, target);
    quiesce();
    for (int position = -1; position <= 2; position++) begin
      for (int delay = (position < 0) ? 2 : 1; delay <= 4; delay++) begin
        override_ready_redirect(block, lead_in, target, 4'b0001, delay, position, address);
        override_ready_redirect(block, lead_in, target, 4'b0000, delay, position, address);
      end
    end
  endtask

  task automatic test_direction();
    pc_t          d;
    pc_t          lead;
    pc_t          far_block;
    dp_override_t value;
    ftq_out_t     entry;
    logic [FTQ_ENTRIES-1:0] covered;

    redirect_to(place(7, 50, 0, 1, 900));
    wait_core(20);
    quiesce();

    // Block with a weak not-taken slot, a taken slot and a jump
    d    = place(3, 12, 0, 7, 500);
    lead = {d[PC_BITS-1:3] - 1'b1, 3'd0};
    train_bank({d[PC_BITS-1:3], 3'd1}, KIND_COND, 1'b1, random_target(d, REGION_SAME));
    train_bank({d[PC_BITS-1:3], 3'd1}, KIND_COND, 1'b0, '0);
    train_bank({d[PC_BITS-1:3], 3'd1}, KIND_COND, 1'b0, '0);
    train_bank({d[PC_BITS-1:3], 3'd3}, KIND_COND, 1'b1, random_target(d, REGION_NEXT));
    train_bank({d[PC_BITS-1:3], 3'd6}, KIND_DIRECT, 1'b1, random_target(d, REGION_PREV));
    quiesce();

    // Reports from each start offset whose previous instruction is not a branch
    for (int offset = 0; offset < 8; offset++) begin
      if (offset != 2 && offset != 4 && offset != 7) begin
        probe({d[PC_BITS-1:3], 3'(offset)}, entry);
        wait_core(10);
      end
    end

    // First slot with a target, after fetch took the entry
    run_plan(d, lead, override_of(4'b0001, 1'b1, 2'd0, 43'h12345678), 3, 1'b0, 1'b1);

    // Not-first slot without a target, after fetch took it
    run_plan(d, lead, override_of(4'b0100, 1'b0, 2'd0, '0), 3, 1'b0, 1'b1);

    // First slot without a target, before fetch took it
    run_plan(d, lead, override_of(4'b0001, 1'b0, 2'd0, '0), 2, 1'b1, 1'b1);

    // Not-first slot with a target, before fetch took it
    run_plan(d, lead, override_of(4'b0100, 1'b1, 2'd2, 43'h2468ace), 4, 1'b1, 1'b1);

    // No taken bit falls through; the same prediction has no effect
    run_plan(d, lead, override_of(4'b0000, 1'b0, 2'd0, '0), 3, 1'b0, 1'b1);
    run_plan(d, lead, override_of(4'b0010, 1'b0, 2'd0, '0), 3, 1'b0, 1'b0);
    run_plan(d, lead, override_of(4'b1110, 1'b1, 2'd2, 43'h55), 4, 1'b0, 1'b0);

    // Slots before the start offset are ignored
    run_plan({d[PC_BITS-1:3], 3'd5}, lead, override_of(4'b0011, 1'b0, 2'd0, '0), 3, 1'b0, 1'b1);
    run_plan({d[PC_BITS-1:3], 3'd5}, lead, override_of(4'b0101, 1'b0, 2'd0, '0), 3, 1'b0, 1'b0);

    // Overrides of an entry behind two entries that fetch has not taken, so that
    // it is later offered from its own fields, at every FTQ index
    covered = '0;
    for (int attempt = 0; attempt < 240 && covered != '1; attempt++) begin
      run_plan(d, {d[PC_BITS-1:3] - 2'd2, 3'd0}, override_of(attempt % 2 ? 4'b0001 : 4'b0100, 1'b0, 2'd0, '0),
               2 + attempt % 3, 1'b1, 1'b1);
      covered[dp_plan.value.index] = 1'b1;
      wait_core($urandom_range(0, 23));
    end
    if (covered != '1) fail($sformatf("overrides behind older entries reached FTQ indexes %b only", covered));

    // A FAR slot without a target counts as not taken
    far_block = place(4, 13, 0, 8, 510);
    train_bank({far_block[PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1, random_target(far_block, REGION_FAR));
    train_bank({far_block[PC_BITS-1:3], 3'd5}, KIND_COND, 1'b1, random_target(far_block, REGION_SAME));
    quiesce();
    run_plan(far_block, lead, override_of(4'b0001, 1'b0, 2'd0, '0), 3, 1'b0, 1'b1);
    run_plan(far_block, lead, override_of(4'b0011, 1'b0, 2'd0, '0), 3, 1'b0, 1'b1);
    run_plan(far_block, lead, override_of(4'b0001, 1'b1, 2'd0, 43'h7777), 3, 1'b0, 1'b1);

    // Two overrides of one entry, the second against the first's result
    redirect_to(d);
    drain_resolves();
    while (awaiting_restart) @(negedge clk);
    wait_core(1);
    value = override_of(4'b0100, 1'b0, 2'd0, '0);
    value.valid = 1'b1;
    value.index = last_restart_entry.index;
    dp_manual = value;
    dp_manual_valid = 1'b1;
    @(negedge clk);
    value.taken = 4'b0000;
    dp_manual = value;
    dp_manual_valid = 1'b1;
    @(negedge clk);
    wait_core(40);

    // Late overrides after a redirect, at every FTQ index: the entry is no longer live
    covered = '0;
    for (int attempt = 0; attempt < 240 && covered != '1; attempt++) begin
      redirect_to(d);
      drain_resolves();
      while (awaiting_restart) @(negedge clk);
      value = override_of(4'b0100, 1'b0, 2'd0, '0);
      value.valid = 1'b1;
      value.index = last_restart_entry.index;
      covered[value.index] = 1'b1;
      redirect_to(place(6, 40, 0, 1, 520));
      drain_resolves();
      dp_manual = value;
      dp_manual_valid = 1'b1;
      wait_core(40 + $urandom_range(0, 23));
    end
    if (covered != '1) fail($sformatf("late overrides reached FTQ indexes %b only", covered));

    // Override of an entry that an earlier override removed
    redirect_to(d);
    drain_resolves();
    while (awaiting_restart) @(negedge clk);
    wait_core(2);
    value = override_of(4'b0100, 1'b0, 2'd0, '0);
    value.valid = 1'b1;
    value.index = last_restart_entry.index;
    dp_manual = value;
    dp_manual_valid = 1'b1;
    @(negedge clk);
    value.index = index_after(value.index);
    value.taken = 4'b1111;
    dp_manual = value;
    dp_manual_valid = 1'b1;
    @(negedge clk);
    wait_core(40);

    // Override against a mispredicting resolve in its commit cycle
    test_override_redirect();

    // Random overrides on a flowing stream
    dp_random_on = 1'b1;
    branch_unit_spacing = 12;
    build_loop(10, 60, 1'b0);
    branch_unit_on = 1'b1;
    redirect_to(loop_start);
    wait_core(2500);
    dp_random_on = 1'b0;
    branch_unit_on = 1'b0;
    wait_core(50);
    $display("direction overrides: %0d with effect, %0d without", dp_effects, dp_ignored);
  endtask

  // ==========================================================================
  // Read-merge-write cases at both levels of every bank
  // ==========================================================================

  typedef struct {
    int         offset;
    logic [1:0] kind;
    logic       taken;
    logic [1:0] region;
    logic       last;
  } merge_step_t;

  function automatic merge_step_t step_of(int offset, logic [1:0] kind, logic taken, logic [1:0] region, logic last);
    merge_step_t step;
    step.offset = offset;
    step.kind   = kind;
    step.taken  = taken;
    step.region = region;
    step.last   = last;
    return step;
  endfunction

  // The same resolve at each of the four slots, one group
  task automatic merge_all(ref merge_step_t steps [$], input int offsets [4], input logic [1:0] kinds [4],
                          input logic taken);
    for (int index = 0; index < SLOTS; index++)
      steps.push_back(step_of(offsets[index], kinds[index], taken, 2'(index + 1), index == SLOTS - 1));
  endtask

  // Every case of the merge table, at every slot position. A group of
  // resolves goes to each bank's block, and the entry is then seen through
  // the block (L2) and its alias (L1 alone), from offset 0 and from the
  // offset of every slot that it holds.
  task automatic test_merge();
    merge_step_t      steps [$];
    pc_t              block [NUM_BANKS];
    pc_t              alias_block;
    resolve_request_t request;
    level_result_t    held;
    slot_t            slot;
    int               group_start;
    int               offsets [4];
    logic [1:0]       conds [4];
    logic [1:0]       jumps [4];
    logic [1:0]       indirects [4];
    logic [1:0]       mixed [4];

    offsets   = '{1, 2, 3, 4};
    conds     = '{KIND_COND, KIND_COND, KIND_COND, KIND_COND};
    jumps     = '{KIND_DIRECT, KIND_DIRECT, KIND_DIRECT, KIND_DIRECT};
    indirects = '{KIND_INDIRECT, KIND_INDIRECT, KIND_INDIRECT, KIND_INDIRECT};
    mixed     = '{KIND_INDIRECT, KIND_DIRECT, KIND_INDIRECT, KIND_DIRECT};

    // Allocate, insert before, after and between, insert into a full entry
    // (the last slot falls out) and past it (nothing changes)
    steps.push_back(step_of(4, KIND_DIRECT, 1'b1, REGION_SAME, 1'b1));
    steps.push_back(step_of(1, KIND_COND, 1'b1, REGION_NEXT, 1'b1));
    steps.push_back(step_of(6, KIND_INDIRECT, 1'b1, REGION_PREV, 1'b1));
    steps.push_back(step_of(2, KIND_COND, 1'b1, REGION_SAME, 1'b1));
    steps.push_back(step_of(3, KIND_COND, 1'b1, REGION_NEXT, 1'b1));
    steps.push_back(step_of(7, KIND_DIRECT, 1'b1, REGION_PREV, 1'b1));

    // A taken conditional replaces the jump's kind, then every bias steps
    // down to 0, holds, and steps up to 3 and holds, fields replaced when taken
    steps.push_back(step_of(4, KIND_COND, 1'b1, REGION_NEXT, 1'b1));
    repeat (3) merge_all(steps, offsets, conds, 1'b0);
    repeat (4) merge_all(steps, offsets, conds, 1'b1);

    // Kinds replaced when taken and kept when not taken
    merge_all(steps, offsets, mixed, 1'b1);
    merge_all(steps, offsets, jumps, 1'b0);
    merge_all(steps, offsets, indirects, 1'b0);
    merge_all(steps, offsets, conds, 1'b0);
    merge_all(steps, offsets, jumps, 1'b1);
    merge_all(steps, offsets, indirects, 1'b0);

    // Removes from the middle and the front, no write without a slot, then
    // the last and only slots, which leaves a valid empty entry
    steps.push_back(step_of(2, KIND_EMPTY, 1'b0, REGION_SAME, 1'b1));
    steps.push_back(step_of(1, KIND_EMPTY, 1'b1, REGION_SAME, 1'b1));
    steps.push_back(step_of(5, KIND_COND, 1'b0, REGION_SAME, 1'b0));
    steps.push_back(step_of(0, KIND_EMPTY, 1'b0, REGION_SAME, 1'b1));
    steps.push_back(step_of(4, KIND_EMPTY, 1'b0, REGION_SAME, 1'b1));
    steps.push_back(step_of(3, KIND_EMPTY, 1'b0, REGION_SAME, 1'b1));

    // Inserts into the empty entry at every position, then removes of the
    // first, the last and a middle slot of a full entry
    steps.push_back(step_of(5, KIND_INDIRECT, 1'b1, REGION_NEXT, 1'b0));
    steps.push_back(step_of(7, KIND_COND, 1'b1, REGION_PREV, 1'b0));
    steps.push_back(step_of(0, KIND_DIRECT, 1'b1, REGION_SAME, 1'b0));
    steps.push_back(step_of(3, KIND_COND, 1'b1, REGION_NEXT, 1'b1));
    steps.push_back(step_of(0, KIND_EMPTY, 1'b0, REGION_SAME, 1'b1));
    steps.push_back(step_of(6, KIND_DIRECT, 1'b1, REGION_PREV, 1'b1));
    steps.push_back(step_of(7, KIND_EMPTY, 1'b0, REGION_SAME, 1'b1));
    steps.push_back(step_of(5, KIND_EMPTY, 1'b0, REGION_SAME, 1'b1));

    for (int bank = 0; bank < NUM_BANKS; bank++) block[bank] = place(bank, 36, 0, 6, 760);
    group_start = 0;
    foreach (steps[step]) begin
      if (!steps[step].last) continue;
      park();
      request.apply_model = 1'b1;
      for (int index = group_start; index <= step; index++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          pc_t target;
          target = random_target(block[bank], steps[index].region);
          request.value = make_resolve({block[bank][PC_BITS-1:3], 3'(steps[index].offset)}, steps[index].kind,
                                       steps[index].taken, target, 1'b0, no_micro_write());
          resolve_queue.push_back(request);
        end
      end
      group_start = step + 1;
      quiesce();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        alias_block = l1_alias(block[bank]);
        held = model.lookup_l2(block[bank]);
        visit({block[bank][PC_BITS-1:3], 3'd0}, 1'b1);
        visit({alias_block[PC_BITS-1:3], 3'd0}, 1'b1);
        for (int index = 1; index < SLOTS; index++) begin
          slot = slot_at(held.slots, index);
          if (slot.kind != KIND_EMPTY) begin
            visit({block[bank][PC_BITS-1:3], slot.offset}, 1'b1);
            visit({alias_block[PC_BITS-1:3], slot.offset}, 1'b1);
          end
        end
      end
    end
  endtask

  // Six commands to each bank in consecutive cycles, with no lookup. The
  // fifth finds the queue full and is dropped. The sixth arrives at the edge
  // at which the first leaves the queue with its write, and is taken.
  task automatic queue_full(output int drops);
    pc_t              block [NUM_BANKS][6];
    pc_t              target;
    resolve_request_t request;
    logic [31:0]      status;

    park();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int index = 0; index < 6; index++) begin
        block[bank][index]  = place(bank, 50 + index, 3, 11, 730);
        target              = random_target(block[bank][index], REGION_SAME);
        target[LOW_TARGET_BITS-1:0] = ((bank + index) % 2 == 0) ? '0 : '1;
        request.value       = make_resolve({block[bank][index][PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1, target, 1'b0,
                                           no_micro_write());
        request.apply_model = (index != 4);
        resolve_queue.push_back(request);
      end
    end
    quiesce();
    ring_command(RING_COMMAND_STATUS, 400, status);
    drops = int'(status[31:16]);
    if (drops != NUM_BANKS) fail($sformatf("six commands to each bank in a row dropped %0d, expected %0d", drops, NUM_BANKS));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int index = 0; index < 6; index++) visit(block[bank][index], 1'b0);
    end
  endtask

  // Micro-BTB invalidate one cycle behind a write to the same entry. It
  // clears the entry when the pending write is of its own block, which the
  // entry holds before and after the write, and leaves it alone when the
  // pending write brings another block.
  task automatic test_micro_invalidate();
    pc_t              resident;
    pc_t              incoming;
    int               victim;
    meta_t            meta;
    ftq_out_t         entry;
    resolve_request_t request;

    // Sixteen new blocks, so that the victim pointer comes round to the first
    quiesce();
    ready_hold_low = 1'b1;
    wait_core(40);
    request.apply_model = 1'b1;
    for (int index = 0; index < MICRO_ENTRIES; index++) begin
      pc_t block;
      block = place(index % NUM_BANKS, 44 + index / NUM_BANKS, 1, 10, 740);
      request.value = make_resolve(at_offset(block, 5), KIND_COND, 1'b1, random_target(block, REGION_SAME), 1'b0, '0);
      resolve_queue.push_back(request);
    end
    drain_resolves();
    wait_core(20);
    victim           = model.micro_pointer;
    resident         = {model.micro[victim].block, 3'd5};
    incoming         = place(3, 60, 1, 10, 741);
    meta             = '0;
    meta.micro_hit   = 1'b1;
    meta.micro_index = 4'(victim);

    // Another block's write pending in the entry
    request.value = make_resolve(at_offset(incoming, 5), KIND_COND, 1'b1, random_target(incoming, REGION_SAME), 1'b0,
                                 '0);
    resolve_queue.push_back(request);
    request.value = make_resolve(resident, KIND_COND, 1'b0, '0, 1'b1, meta);
    resolve_queue.push_back(request);
    drain_resolves();
    ready_hold_low = 1'b0;
    quiesce();
    probe(at_offset(incoming, 0), entry);
    wait_core(12);
    if (!entry.meta.micro_hit || int'(entry.meta.micro_index) != victim)
      fail($sformatf("write of %h into micro-BTB entry %0d lost to an invalidate of %h one cycle later: hit %0d index %0d",
                     incoming, victim, resident, entry.meta.micro_hit, entry.meta.micro_index));
    probe(at_offset(resident, 0), entry);
    wait_core(12);
    if (entry.meta.micro_hit) fail($sformatf("%h hits in micro-BTB entry %0d after its write of %h", resident,
                                             entry.meta.micro_index, incoming));

    // Its own block's write pending in the entry
    ready_hold_low = 1'b1;
    wait_core(40);
    request.value = make_resolve(at_offset(incoming, 5), KIND_COND, 1'b1, random_target(incoming, REGION_SAME), 1'b0,
                                 '0);
    resolve_queue.push_back(request);
    request.value = make_resolve(at_offset(incoming, 5), KIND_COND, 1'b0, '0, 1'b1, meta);
    resolve_queue.push_back(request);
    drain_resolves();
    ready_hold_low = 1'b0;
    quiesce();
    probe(at_offset(incoming, 0), entry);
    wait_core(12);
    if (entry.meta.micro_hit)
      fail($sformatf("%h still hits in micro-BTB entry %0d after an invalidate one cycle behind a write of the same block",
                     incoming, entry.meta.micro_index));
  endtask

  // Update stress: bank conflicts, queue overflow, read and write meeting lookups
  task automatic test_update();
    pc_t         loop_block;
    pc_t         other_block;
    pc_t         victims [10];
    pc_t         victim_targets [10];
    ftq_out_t    entry;
    logic [31:0] status;
    int          drops;
    int          drop_total;
    branch_t     branch;
    int          checkpoints [7];

    redirect_to(place(7, 50, 0, 1, 900));
    wait_core(20);
    quiesce();
    test_merge();
    queue_full(drop_total);

    // A block that jumps to itself keeps its bank busy in every cycle
    loop_block = place(5, 5, 0, 1, 700);
    branch.kind = KIND_DIRECT;
    branch.taken_percent = 100;
    branch.target = loop_block;
    program_branches[{loop_block[PC_BITS-1:3], 3'd7}] = branch;
    train_both({loop_block[PC_BITS-1:3], 3'd7}, KIND_DIRECT, loop_block);
    quiesce();
    redirect_to(loop_block);
    wait_core(40);

    // Ten updates to the busy bank: four are queued, the rest dropped
    for (int index = 0; index < 10; index++) begin
      resolve_request_t request;
      victims[index] = place(5, 20 + index, 0, 3, 700);
      victim_targets[index] = random_target(victims[index], REGION_SAME);
      request.value = make_resolve({victims[index][PC_BITS-1:3], 3'd3}, KIND_DIRECT, 1'b1,
                                   victim_targets[index], 1'b0, no_micro_write());
      request.apply_model = 1'b0;
      resolve_queue.push_back(request);
    end
    drain_resolves();
    wait_core(30);
    quiesce();
    ring_command(RING_COMMAND_STATUS, 400, status);
    expect_status_done(status, 1'b0, "status snapshot after overflow");
    drops = int'(status[31:16]) - drop_total;
    $display("drops read over the ring: %0d", drops);
    if (drops != 6) fail($sformatf("10 updates to a bank under lookup dropped %0d, expected 6", drops));

    // The count holds between drops. Snapshots taken at unrelated core edges
    // would show a bit that moves on its own.
    for (int read = 0; read < 8; read++) begin
      wait_core(17 * read);
      ring_command(RING_COMMAND_STATUS, 400, status);
      if (int'(status[31:16]) != drop_total + 6)
        fail($sformatf("drop count reads %0d while it holds %0d", status[31:16], drop_total + 6));
    end

    // The quiesce above emptied the queue, so four commands fill it again.
    // Drops then come one a cycle, read at counts that set every bit of the
    // counter both ways, and stop at its saturation value.
    checkpoints = '{16'h0010, 16'h5555, 16'h8000, 16'haaaa, 16'hfffe, 16'hffff, 16'hffff + 40};
    drop_total  = drop_total + drops;
    begin
      resolve_request_t request;
      request.value       = idle_resolve(5);
      request.apply_model = 1'b1;
      repeat (4) resolve_queue.push_back(request);
    end
    foreach (checkpoints[point]) begin
      resolve_request_t request;
      request.value       = idle_resolve(5);
      request.apply_model = 1'b0;
      while (drop_total < checkpoints[point]) begin
        resolve_queue.push_back(request);
        drop_total++;
      end
      drain_resolves();
      wait_core(8);
      ring_command(RING_COMMAND_STATUS, 400, status);
      if (int'(status[31:16]) != ((drop_total > 16'hffff) ? 16'hffff : drop_total))
        fail($sformatf("drop count reads %h after %0d drops", status[31:16], drop_total));
    end
    drop_total = 16'hffff;
    for (int index = 0; index < 10 - drops && index < 10; index++) begin
      void'(model.apply_resolve(make_resolve({victims[index][PC_BITS-1:3], 3'd3}, KIND_DIRECT, 1'b1,
                                             victim_targets[index], 1'b0, no_micro_write())));
    end
    model.settle();
    for (int index = 0; index < 10; index++) begin
      probe(victims[index], entry);
      wait_core(8);
    end

    // Two blocks in turn leave their bank idle every other cycle: reads and writes meet lookups
    other_block = place(6, 6, 0, 1, 700);
    program_branches.delete();
    branch.target = other_block;
    program_branches[{loop_block[PC_BITS-1:3], 3'd7}] = branch;
    branch.target = loop_block;
    program_branches[{other_block[PC_BITS-1:3], 3'd7}] = branch;
    train_both({loop_block[PC_BITS-1:3], 3'd7}, KIND_DIRECT, other_block);
    train_both({other_block[PC_BITS-1:3], 3'd7}, KIND_DIRECT, loop_block);
    quiesce();
    redirect_to(loop_block);
    wait_core(30);
    for (int round = 0; round < 8; round++) begin
      pc_t block;
      block = place(5, 40 + round, round % 4, 4, 700);
      train_bank_now({block[PC_BITS-1:3], 3'd1}, KIND_COND, 1'b1, random_target(block, REGION_SAME));
      train_bank_now({block[PC_BITS-1:3], 3'd4}, KIND_DIRECT, 1'b1, random_target(block, REGION_NEXT));
      train_bank_now({loop_block[PC_BITS-1:3], 3'(round % 7)}, KIND_COND, 1'b0, '0);
      drain_resolves();
      wait_core(40 + round);
    end
    wait_core(40);
    quiesce();
    for (int round = 0; round < 8; round++) begin
      probe(place(5, 40 + round, round % 4, 4, 700), entry);
      wait_core(8);
    end

    // Bank conflicts: bursts of updates to one bank while the stream runs through
    for (int burst = 0; burst < 4; burst++) begin
      for (int index = 0; index < 4; index++) begin
        pc_t block;
        block = place(burst, 30 + index, burst, 5, 710);
        train_bank_now({block[PC_BITS-1:3], 3'(index + 2)}, KIND_DIRECT, 1'b1, random_target(block, REGION_SAME));
      end
      drain_resolves();
      wait_core(30);
    end
    quiesce();
    for (int burst = 0; burst < 4; burst++) begin
      for (int index = 0; index < 4; index++) begin
        probe(place(burst, 30 + index, burst, 5, 710), entry);
        wait_core(6);
      end
    end
    ring_command(RING_COMMAND_STATUS, 400, status);
    if (int'(status[31:16]) != drop_total)
      fail($sformatf("drop count moved to %0d without an overflow", status[31:16]));

    // Micro-BTB invalidate behind a write
    test_micro_invalidate();
  endtask

  // A far target stays with the micro-BTB and is not overridden after training (R9)
  task automatic test_far();
    build_loop(6, 80, 1'b1);
    branch_unit_on = 1'b1;
    redirect_to(loop_start);
    wait_core(600);
    overrides_l1 = 0;
    overrides_l2 = 0;
    mispredicts  = 0;
    wait_core(1000);
    if (overrides_l1 != 0 || overrides_l2 != 0 || mispredicts != 0)
      fail($sformatf("trained loop with a far branch: %0d L1 and %0d L2 overrides, %0d mispredicts",
                     overrides_l1, overrides_l2, mispredicts));

    // Evict the loop from the micro-BTB, then let the branch unit retrain it
    branch_unit_on = 1'b0;
    quiesce();
    for (int index = 0; index < MICRO_ENTRIES; index++) begin
      pc_t block;
      block = place(index % NUM_BANKS, 50, 3, 12 + index, 85);
      train_both({block[PC_BITS-1:3], 3'd6}, KIND_DIRECT, random_target(block, REGION_SAME));
    end
    quiesce();
    branch_unit_on = 1'b1;
    redirect_to(loop_start);
    wait_core(600);
    overrides_l1 = 0;
    overrides_l2 = 0;
    mispredicts  = 0;
    wait_core(800);
    if (overrides_l1 != 0 || overrides_l2 != 0 || mispredicts != 0)
      fail($sformatf("retrained far loop: %0d L1 and %0d L2 overrides, %0d mispredicts",
                     overrides_l1, overrides_l2, mispredicts));
    branch_unit_on = 1'b0;
    quiesce();
    test_micro_entries();
    for (int round = 0; round < 2; round++) test_far_offsets(4 * round);
  endtask

  // ==========================================================================
  // FAR slots with a micro-BTB hit on another offset
  // ==========================================================================

  // In each of four banks, block x has a FAR jump at offset 2 and a near jump
  // at 5, and its micro-BTB entry on 5. Block w has a FAR jump at 4 after a
  // not-taken branch at 1. Their L1 aliases have micro-BTB entries on 5 and 1,
  // written before a march emptied L1 and L2, so they hit in L1 alone. Every
  // lookup must fall through, because no micro-BTB entry is on the FAR slot.
  // The sixteen blocks fill the micro-BTB exactly.
  task automatic test_far_offsets(int first_bank);
    pc_t         x [4];
    pc_t         w [4];
    pc_t         x_alias [4];
    pc_t         w_alias [4];
    logic [31:0] status;
    prediction_t prediction;

    park();
    for (int index = 0; index < 4; index++) begin
      x[index]       = place(first_bank + index, 33, 2, 12, 1200);
      w[index]       = place(first_bank + index, 34, 2, 12, 1200);
      x_alias[index] = l1_alias(x[index]);
      w_alias[index] = l1_alias(w[index]);
      train_both({x_alias[index][PC_BITS-1:3], 3'd5}, KIND_DIRECT, random_target(x_alias[index], REGION_SAME));
      train_both({w_alias[index][PC_BITS-1:3], 3'd1}, KIND_COND, random_target(w_alias[index], REGION_SAME));
    end
    quiesce();
    march_run(status);
    expect_status_done(status, 1'b1, "march before the FAR offset blocks");

    park();
    for (int index = 0; index < 4; index++) begin
      train_bank({x[index][PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1, random_target(x[index], REGION_FAR));
      train_both({x[index][PC_BITS-1:3], 3'd5}, KIND_DIRECT, random_target(x[index], REGION_SAME));
      train_bank({w[index][PC_BITS-1:3], 3'd4}, KIND_DIRECT, 1'b1, random_target(w[index], REGION_FAR));
      train_bank({w[index][PC_BITS-1:3], 3'd1}, KIND_COND, 1'b1, random_target(w[index], REGION_SAME));
      train_bank({w[index][PC_BITS-1:3], 3'd1}, KIND_COND, 1'b0, '0);
    end
    quiesce();

    for (int index = 0; index < 4; index++) begin
      pc_t blocks [3];
      blocks = '{x[index], x_alias[index], w_alias[index]};
      foreach (blocks[which]) begin
        prediction = model.predict(blocks[which]);
        if (!prediction.micro_hit || !prediction.l1.hit || prediction.l2.hit != (which == 0) || prediction.choice.taken)
          fail($sformatf("FAR offset block %h: micro hit %0d, L1 hit %0d, L2 hit %0d, taken %0d", blocks[which],
                         prediction.micro_hit, prediction.l1.hit, prediction.l2.hit, prediction.choice.taken));
        probe_settled(blocks[which]);
      end
    end
  endtask

  // ==========================================================================
  // Every field of every micro-BTB entry
  // ==========================================================================

  // Each round writes a new block into all sixteen entries, and a march then
  // empties L1 and L2, so that the micro-BTB alone predicts each block. The
  // second round holds the complement of the first in every field of every
  // entry, and the third turns over every FAR flag and probes each entry at
  // its own offset and the offset after it.
  function automatic logic [REGION_BITS-1:0] far_region(logic [REGION_BITS-1:0] region, int entry);
    return region ^ (REGION_BITS'(1) << (1 + entry % (REGION_BITS - 1)));
  endfunction

  task automatic test_micro_entries();
    pc_t                    start [3][MICRO_ENTRIES];
    pc_t                    target [3][MICRO_ENTRIES];
    logic [1:0]             kind [3][MICRO_ENTRIES];
    logic [BLOCK_BITS-1:0]  block;
    logic [REGION_BITS-1:0] region;
    logic [31:0]            status;

    for (int entry = 0; entry < MICRO_ENTRIES; entry++) begin
      block      = {$urandom, $urandom};
      block[2:0] = 3'(entry % NUM_BANKS);
      start[0][entry] = {block, 3'($urandom)};
      region = block[BLOCK_BITS-1:BLOCK_BITS-REGION_BITS];
      case (entry % 4)
        0:       target[0][entry][PC_BITS-1:LOW_TARGET_BITS] = region;
        1:       target[0][entry][PC_BITS-1:LOW_TARGET_BITS] = region + 1'b1;
        2:       target[0][entry][PC_BITS-1:LOW_TARGET_BITS] = region - 1'b1;
        default: target[0][entry][PC_BITS-1:LOW_TARGET_BITS] = far_region(region, entry);
      endcase
      target[0][entry][LOW_TARGET_BITS-1:0] = LOW_TARGET_BITS'($urandom);
      kind[0][entry] = (entry % 2 == 0) ? KIND_COND : KIND_DIRECT;

      start[1][entry]  = ~start[0][entry];
      target[1][entry] = ~target[0][entry];
      kind[1][entry]   = (entry % 2 == 0) ? KIND_DIRECT : KIND_COND;

      block = start[0][entry][PC_BITS-1:3];
      block[BLOCK_BITS-1:BLOCK_BITS-REGION_BITS] = block[BLOCK_BITS-1:BLOCK_BITS-REGION_BITS] ^ 28'h5a5a5a5;
      start[2][entry] = {block, 3'($urandom)};
      region = block[BLOCK_BITS-1:BLOCK_BITS-REGION_BITS];
      target[2][entry][PC_BITS-1:LOW_TARGET_BITS] = (entry % 4 == 3) ? region : far_region(region, entry + 7);
      target[2][entry][LOW_TARGET_BITS-1:0] = LOW_TARGET_BITS'($urandom);
      kind[2][entry] = (entry % 2 == 0) ? KIND_INDIRECT : KIND_COND;
    end

    for (int round = 0; round < 3; round++) begin
      // Sixteen new blocks, two to a bank
      park();
      for (int entry = 0; entry < MICRO_ENTRIES; entry++) begin
        resolve_request_t request;
        request.value = make_resolve(start[round][entry], kind[round][entry], 1'b1, target[round][entry], 1'b0, '0);
        request.apply_model = 1'b1;
        resolve_queue.push_back(request);
      end
      quiesce();
      march_run(status);
      expect_status_done(status, 1'b1, $sformatf("march of micro-BTB round %0d", round));

      for (int entry = 0; entry < MICRO_ENTRIES; entry++) begin
        if (round == 1) begin
          visit({start[round][entry][PC_BITS-1:3], 3'd0}, 1'b0);
        end else begin
          visit(start[round][entry], 1'b0);
          if (round == 2 && start[round][entry][2:0] != 3'd7) visit(start[round][entry] + 1'b1, 1'b0);
        end
      end
    end
  endtask

  // March C- over the ring, then a run during traffic (R7)
  // --------------------------------------------------------------------------
  // SRAM accesses of a march run
  // --------------------------------------------------------------------------

  localparam int SWEEP_DELAYS [4] = '{0, 80, 160, 230};

  // Counts by macro: reads, writes of zeros, writes of ones, other writes
  int sram_counts [2][4];

  always @(negedge clk) begin
    if (sram_access::recording) begin
      foreach (sram_access::accesses[index]) begin
        sram_access::access_t seen;
        int                   kind;
        seen = sram_access::accesses[index];
        if (!seen.write) kind = 0;
        else if (seen.data == '0) kind = 1;
        else if (seen.macro == sram_access::MACRO_256X128 && seen.data == 256'({ENTRY_BITS{1'b1}})) kind = 2;
        else if (seen.macro == sram_access::MACRO_64X256 && seen.data == '1) kind = 2;
        else kind = 3;
        sram_counts[seen.macro][kind]++;
      end
      sram_access::accesses.delete();
    end
  end

  // March C- and the clear sweep: each L2 SRAM takes 1,280 reads, 1,024 writes
  // of zero and 512 of one, and each L1 SRAM a quarter of that
  task automatic check_march_accesses();
    int expected [2][4];
    expected[sram_access::MACRO_256X128] = '{NUM_BANKS * L2_WAYS * 1280, NUM_BANKS * L2_WAYS * 1024,
                                             NUM_BANKS * L2_WAYS * 512, 0};
    expected[sram_access::MACRO_64X256]  = '{NUM_BANKS * 320, NUM_BANKS * 256, NUM_BANKS * 128, 0};
    for (int macro = 0; macro < 2; macro++) begin
      if (sram_counts[macro] != expected[macro])
        fail($sformatf("march on %s SRAMs: %0d reads, %0d writes of 0, %0d of 1, %0d others; expected %0d, %0d, %0d, 0",
                       macro == sram_access::MACRO_64X256 ? "L1" : "L2", sram_counts[macro][0], sram_counts[macro][1],
                       sram_counts[macro][2], sram_counts[macro][3], expected[macro][0], expected[macro][1],
                       expected[macro][2]));
    end
  endtask

  // Holds one read data bit of SRAM sram of bank (4 is the L1 SRAM) and
  // marks the SRAM in the expected fail mask
  task automatic stuck_bit(int bank, int sram, int address, int position, logic value,
                           ref logic [SRAMS-1:0] mask);
    string name;
    name = sram == L2_WAYS ? $sformatf("u_bank%0d.u_l1_sram.u_macro", bank)
                           : $sformatf("u_bank%0d.l2_array[%0d].u_sram.u_macro", bank, sram);
    if (sram_access::add_fault(name, address, position, value) != 1)
      fail($sformatf("stuck-at fault names no single SRAM model: %s", name));
    mask[bank * SRAMS_PER_BANK + sram] = 1'b1;
  endtask

  task automatic test_mbist();
    logic [31:0]      status;
    logic [31:0]      mask_low;
    logic [31:0]      mask_high;
    logic [31:0]      value;
    longint           start;
    pc_t              held [4];
    pc_t              straddle [8];
    pc_t              straddle_targets [8];
    int               straddle_applied;
    pc_t              held_targets [4];
    ftq_out_t         entry;
    logic [SRAMS-1:0] fail_mask;
    int               first_bank;
    int               first_sram;

    straddle_applied = 0;

    // Register map corners
    ring_read(RING_REG_COMMAND, value);
    if (value != 0) fail($sformatf("COMMAND reads %h", value));
    ring_read(6'h2a, value);
    if (value != 0) fail($sformatf("unused register reads %h", value));
    ring_write(RING_REG_STATUS, 32'hffffffff);
    ring_write(6'h3f, 32'h5a5a5a5a);
    ring_read(RING_REG_STATUS, value);
    if (value != 0) fail($sformatf("STATUS after reset and writes reads %h", value));
    ring_frame(7'd3, 1'b0, 1'b1, RING_REG_COMMAND, 32'd1);
    ring_frame(7'd0, 1'b1, 1'b1, RING_REG_COMMAND, 32'd1);
    ring_write(RING_REG_COMMAND, 32'd0);
    ring_write(RING_REG_COMMAND, 32'd3);
    wait_core(100);
    ring_read(RING_REG_STATUS, value);
    if (value != 0) fail($sformatf("STATUS after frames that must not start anything reads %h", value));

    // Clean march over the ring, read back within 15,000 core cycles. No lookup
    // or update runs before the first redirect, so every SRAM access is the test's.
    start = core_edge;
    model.unsettle(4000);
    foreach (sram_counts[macro, kind]) sram_counts[macro][kind] = 0;
    sram_access::accesses.delete();
    sram_access::recording = 1'b1;
    ring_command(RING_COMMAND_MARCH, 15000, status);
    sram_access::recording = 1'b0;
    check_march_accesses();
    ring_read(RING_REG_FAIL_LOW, mask_low);
    ring_read(RING_REG_FAIL_HIGH, mask_high);
    $display("FIGURE mbist_cycles %0d", core_edge - start);
    if (core_edge - start > 15000) fail($sformatf("march run and read back took %0d core cycles", core_edge - start));
    expect_status_done(status, 1'b1, "march run");
    quiesce();
    model.clear_contents();
    model.settle();
    if (mask_low != 0 || mask_high != 0) fail($sformatf("fail mask %h%h on the clean design", mask_high[7:0], mask_low));

    // Command reaching the core at several points of the clear sweep after a
    // core reset: the run waits for the sweep. The first two runs have stuck
    // bits in both SRAM kinds, and the first SRAM to fail is not the lowest
    // in the mask. Stuck-at 1 shows in element M1, stuck-at 0 only from M2.
    foreach (SWEEP_DELAYS[point]) begin
      core_reset(8);
      wait_core_release();
      wait_core(SWEEP_DELAYS[point]);
      fail_mask  = '0;
      first_bank = 0;
      first_sram = 0;
      case (point)
        // Tie at M1 address 0 between bank 4 L1 and bank 6 way 2; bank 1 way 3 at M2 address 255
        0: begin
          stuck_bit(6, 2, sram_access::EVERY_WORD, 77, 1'b1, fail_mask);
          stuck_bit(4, L2_WAYS, sram_access::EVERY_WORD, 200, 1'b1, fail_mask);
          stuck_bit(1, 3, 255, 100, 1'b0, fail_mask);
          first_bank = 4;
          first_sram = L2_WAYS;
        end
        // Bank 3 way 1 at M1 address 10; bank 2 L1 at M2 address 63
        1: begin
          stuck_bit(3, 1, 10, 3, 1'b1, fail_mask);
          stuck_bit(2, L2_WAYS, 63, 255, 1'b0, fail_mask);
          first_bank = 3;
          first_sram = 1;
        end
        default: ;
      endcase
      march_run(status);
      expect_status(status, 1'b1, fail_mask, first_bank, first_sram,
                    $sformatf("march sent %0d cycles after a core reset", SWEEP_DELAYS[point]));
    end

    // Traffic during a run: no hit while the SRAMs are held, held updates applied whole
    build_loop(8, 90, 1'b0);
    branch_unit_on = 1'b1;
    redirect_to(loop_start);
    wait_core(800);
    if (hits_l1 == 0) fail("loop never hit in L1 before the run");
    branch_unit_on = 1'b0;
    drain_resolves();
    model.unsettle(4000);
    ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
    start = core_edge;
    begin
      wait_core(30);
      no_hit_window = 1'b1;
      for (int index = 0; index < 4; index++) begin
        held[index] = place(index, 44, 1, 6, 95);
        held_targets[index] = random_target(held[index], REGION_SAME);
        train_bank_now({held[index][PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1, held_targets[index]);
      end
      ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
      ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_STATUS});
      status = 32'd1;
      while (status[0] && core_edge < start + 6000) begin
        ring_read(RING_REG_STATUS, status);
        if (core_edge > start + 2500) no_hit_window = 1'b0;
      end
      no_hit_window = 1'b0;
    end
    expect_status_done(status, 1'b1, "march run during traffic");

    // The loop lost its L1 and L2 entries; the held updates stand alone
    quiesce();
    model.clear_contents();
    model.clear_contents();
    for (int index = 0; index < 4; index++) begin
      void'(model.apply_resolve(make_resolve({held[index][PC_BITS-1:3], 3'd2}, KIND_DIRECT, 1'b1,
                                             held_targets[index], 1'b0, no_micro_write())));
    end
    model.settle();
    for (int index = 0; index < 4; index++) begin
      probe(held[index], entry);
      wait_core(8);
      if (!entry.meta.l1_hit || !entry.meta.l2_hit) fail($sformatf("update held through the run lost for %h", held[index]));
    end
    status = 0;
    ring_command(RING_COMMAND_STATUS, 400, status);
    expect_status_done(status, 1'b0, "status snapshot after the run");

    // Updates across the start of a run: each lands whole after the sweep, or was wiped by it
    for (int index = 0; index < 8; index++) begin
      straddle[index] = place(index, 52, 2, 9, 97);
      train_bank({straddle[index][PC_BITS-1:3], 3'd1}, KIND_DIRECT, 1'b1, random_target(straddle[index], REGION_SAME));
    end
    quiesce();
    model.unsettle(4000);
    fork
      ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
      begin
        for (int index = 0; index < 8; index++) begin
          straddle_targets[index] = random_target(straddle[index], REGION_SAME);
          train_bank_now({straddle[index][PC_BITS-1:3], 3'd5}, KIND_DIRECT, 1'b1, straddle_targets[index]);
          wait_core(4);
        end
      end
    join
    status = 1;
    while (status[0]) ring_read(RING_REG_STATUS, status);
    expect_status_done(status, 1'b1, "march run with updates across its start");
    quiesce();
    model.clear_contents();
    model.settle();
    for (int index = 0; index < 8; index++) begin
      report_slot_t alone;
      for (int other = index; other < 8; other++) model.micro_mark(block_of(straddle[other]));
      probe(straddle[index], entry);
      wait_core(8);
      alone        = '0;
      alone.offset = 3'd5;
      alone.kind   = KIND_DIRECT;
      alone.bias   = 2'd3;
      if (entry.meta.l1_hit != entry.meta.l2_hit)
        fail($sformatf("update across the run start: L1 hit %0d, L2 hit %0d", entry.meta.l1_hit, entry.meta.l2_hit));
      if (entry.meta.l2_hit) begin
        if (last_probe_record.report.slot[0] != alone || last_probe_record.report.slot[3:1] != '0)
          fail($sformatf("update across the run start applied stale: slots %h", last_probe_record.report.slot));
        void'(model.apply_resolve(make_resolve({straddle[index][PC_BITS-1:3], 3'd5}, KIND_DIRECT, 1'b1,
                                               straddle_targets[index], 1'b0, no_micro_write())));
      end
      straddle_applied += entry.meta.l2_hit;
    end
    model.settle();
    $display("updates across the run start: %0d of 8 applied after the sweep", straddle_applied);
  endtask

  // A byte sampled while the node is in reset is lost, so its output slot
  // carries data 0. In functional mode the node leaves reset at E + 2, and the
  // last lost byte is the one sampled at E + 1. In test mode it is the one
  // sampled at the last edge that samples ring_rst_n low.
  task automatic ring_reset_bytes();
    ring_byte_t value;
    longint     start;
    longint     lost_edge;
    int         cycles;
    logic       raw;
    string      mode;

    for (int round = 0; round < 7; round++) begin
      raw    = round >= 3;
      cycles = raw ? round - 2 : round + 4;
      if (raw) mode = "test-mode";
      else mode = "functional";
      if (raw && !test_mode) begin
        wait_core(4);
        test_mode = 1'b1;
        wait_core(8);
      end

      // Reset edges are placed 1 ns ahead of a ring edge
      while (ring_queue.size() > 0) @(negedge ring_clk);
      repeat (4) @(negedge ring_clk);
      @(posedge ring_clk);
      #(0.1);
      start     = ring_edge;
      lost_edge = raw ? start + cycles : start + cycles + 2;
      for (longint sample = start + 1; sample < lost_edge; sample++) begin
        value.data  = 8'($urandom);
        value.frame = 1'b0;
        ring_queue.push_back(value);
      end
      value.data  = raw ? 8'h60 : 8'h7c;
      value.frame = raw ? 1'b0 : 1'(round % 2);
      ring_queue.push_back(value);
      #(RING_PERIOD_NS - 1.1);
      ring_rst_n = 1'b0;
      #(real'(cycles) * RING_PERIOD_NS);
      ring_rst_n = 1'b1;

      while (ring_edge < lost_edge + 1) @(negedge ring_clk);
      if (ring_out_data !== 8'h00 || ring_out_frame !== 1'b0)
        fail($sformatf("%s ring reset of %0d cycles: byte %h sampled at ring edge %0d passed on as %h frame %b, expected data 0",
                       mode, cycles, value.data, lost_edge, ring_out_data, ring_out_frame));
    end
    wait_core(4);
    test_mode = 1'b0;
    wait_core(4);
  endtask

  // Each reset alone in mid-traffic, then both at their minimum length
  task automatic test_reset();
    logic [31:0] status;
    logic [31:0] status_before;
    longint      count;

    build_loop(8, 100, 1'b0);
    branch_unit_on = 1'b1;
    redirect_to(loop_start);
    wait_core(600);
    ring_command(RING_COMMAND_STATUS, 400, status_before);

    // Core reset alone, with redirects presented in every cycle up to E + 1: none is taken
    release_action = 1;
    fork
      core_reset(9);
      begin
        for (int index = 0; index < 12; index++) ring_read(RING_REG_STATUS, status);
      end
    join
    branch_unit_on = 1'b0;
    wait_core_release();
    count = transfers;
    wait_core(60);
    if (transfers != count) fail("the stream started from a resolve presented during reset");
    ring_read(RING_REG_STATUS, status);
    if (status != status_before) fail($sformatf("core reset alone changed STATUS from %h to %h", status_before, status));

    // Second core reset: a redirect in the first cycle after reset starts the stream
    release_action = 2;
    core_reset(8);
    wait_core_release();
    wait_core(40);
    if (last_restart_edge < core_release_edge || last_restart_entry.start != loop_start)
      fail("redirect in the first cycle after reset was not taken");
    branch_unit_on = 1'b1;
    wait_core(700);

    // Ring reset alone in mid-traffic; a frame at E + 2 is served
    mispredicts           = 0;
    ring_frame_at_release = 1'b1;
    fork
      ring_reset(5);
      begin
        repeat (2) @(negedge ring_clk);
        ring_frame(7'd0, 1'b0, 1'b0, RING_REG_STATUS, '0);
      end
    join
    while (ring_reset_now || ring_frame_at_release) @(negedge ring_clk);
    repeat (10) @(negedge ring_clk);
    if (response_count == release_response_count) fail("no response to a frame sent in the first cycle after ring reset");
    else if (response_data != 0) fail($sformatf("STATUS read at E + 2 of the ring reset: %h", response_data));
    ring_read(RING_REG_STATUS, status);
    if (status != 0) fail($sformatf("STATUS after a ring reset reads %h", status));
    ring_command(RING_COMMAND_STATUS, 400, status);
    expect_status_done(status, 1'b0, "status snapshot after ring reset");
    wait_core(200);
    if (mispredicts != 0) fail("ring reset disturbed the core stream");

    // Both resets together at their minimum length, from a busy state
    ring_frame(7'd0, 1'b0, 1'b1, RING_REG_COMMAND, {30'd0, RING_COMMAND_STATUS});
    release_action        = 2;
    ring_frame_at_release = 1'b1;
    fork
      core_reset(8);
      begin
        #(real'($urandom_range(0, 8000)) / 1000.0);
        ring_reset(4);
      end
    join
    branch_unit_on = 1'b0;
    wait_core_release();
    while (ring_reset_now || ring_frame_at_release) @(negedge ring_clk);
    wait_core(300);
    branch_unit_on = 1'b1;
    march_run(status);
    expect_status_done(status, 1'b1, "march after both resets");
    wait_core(300);

    // Bytes sampled during a ring reset
    ring_reset_bytes();
  endtask

  // A status snapshot whose synchronized request is high after core edge c
  // raises its acknowledge at c + 3 with the drop count of the cycle that
  // ends there. The drop of a resolve presented in cycle t is counted at the
  // edge ending t + 5, so it is read one edge before, at and one edge after
  // c + 3. Fetch is parked, and the fifth of five idle resolves to one bank in
  // a row is the one dropped.
  task automatic drop_count_edges();
    logic [31:0] status;
    logic [31:0] result;
    longint      count;
    longint      request_edge;
    longint      drop_cycle;
    int          count_before;
    int          expected;
    resolve_t    values [$];

    park();
    for (int offset = -1; offset <= 1; offset++) begin
      ring_command(RING_COMMAND_STATUS, 400, status);
      count_before = int'(status[31:16]);
      control_post(1'b1, RING_REG_COMMAND, {30'd0, RING_COMMAND_STATUS}, count, request_edge);
      drop_cycle = request_edge + 3 + offset - 5;
      values.delete();
      repeat (5) values.push_back(idle_resolve(3));
      resolves_from(drop_cycle - 4, values);
      control_response(count, 1'b1, RING_REG_COMMAND, {30'd0, RING_COMMAND_STATUS}, result);
      status = 1;
      while (status[0]) ring_read(RING_REG_STATUS, status);
      expected = count_before + ((offset < 0) ? 1 : 0);
      if (int'(status[31:16]) != expected)
        fail($sformatf("snapshot acknowledged at core edge %0d reads %0d drops, expected %0d: the drop of the resolve in cycle %0d counts at edge %0d",
                       request_edge + 3, status[31:16], expected, drop_cycle, drop_cycle + 5));
      ring_command(RING_COMMAND_STATUS, 400, status);
      if (int'(status[31:16]) != count_before + 1)
        fail($sformatf("five resolves in a row to an idle bank: drop count %0d, expected %0d", status[31:16], count_before + 1));
    end
    ready_hold_low = 1'b0;
  endtask

  // Resets in each cycle of the two handshakes
  task automatic test_handshake();
    logic [31:0] status;
    ftq_out_t    entry;
    pc_t         marker;
    int          outcome_done;
    int          outcome_aborted;

    redirect_to(place(7, 50, 0, 1, 900));
    wait_core(20);
    quiesce();
    marker = place(2, 33, 0, 1, 110);
    train_bank({marker[PC_BITS-1:3], 3'd4}, KIND_DIRECT, 1'b1, random_target(marker, REGION_SAME));
    quiesce();
    drop_count_edges();

    // Ring reset in each ring cycle of a status handshake
    for (int offset = 0; offset < 14; offset++) begin
      ring_frame(7'd0, 1'b0, 1'b1, RING_REG_COMMAND, {30'd0, RING_COMMAND_STATUS});
      repeat (6 + offset) @(negedge ring_clk);
      ring_reset(4);
      while (ring_reset_now || ring_release_edge < 0) @(negedge ring_clk);
      ring_read(RING_REG_STATUS, status);
      if (status[31:1] != 0) fail($sformatf("STATUS after a ring reset at offset %0d reads %h", offset, status));
      status = 1;
      while (status[0]) ring_read(RING_REG_STATUS, status);
      ring_command(RING_COMMAND_STATUS, 400, status);
      expect_status_done(status, 1'b0, $sformatf("status snapshot after ring reset at offset %0d", offset));
    end
    probe(marker, entry);
    wait_core(10);
    if (!entry.meta.l1_hit) fail("the tables were cleared, so a march ran after a ring reset");

    // Core reset in each core cycle of a status handshake
    outcome_done    = 0;
    outcome_aborted = 0;
    for (int offset = 0; offset < 36; offset++) begin
      ring_frame(7'd0, 1'b0, 1'b1, RING_REG_COMMAND, {30'd0, RING_COMMAND_STATUS});
      repeat (2) @(negedge ring_clk);
      wait_core(offset);
      core_reset(8);
      wait_core_release();
      redirect_to(marker);
      status = 1;
      while (status[0]) ring_read(RING_REG_STATUS, status);
      if (status[1] && !status[2]) begin
        outcome_done++;
        expect_status_done(status, 1'b0, $sformatf("status snapshot that beat a core reset at offset %0d", offset));
      end else begin
        outcome_aborted++;
        registers.abort(16'd0);
        if (status != registers.read(RING_REG_STATUS))
          fail($sformatf("STATUS %h after a core reset at offset %0d, expected %h", status, offset,
                         registers.read(RING_REG_STATUS)));
      end
      ring_command(RING_COMMAND_STATUS, 600, status);
      expect_status_done(status, 1'b0, $sformatf("next command after a core reset at offset %0d", offset));
    end
    $display("core reset during a status handshake: %0d completed, %0d aborted", outcome_done, outcome_aborted);
    if (outcome_done == 0 || outcome_aborted == 0) fail("the core reset sweep missed one side of the handshake");

    // Core reset during a march, with all-ones words left in the SRAMs; lookups must not hit them
    for (int point = 0; point < 2; point++) begin
      logic [VA_BITS-1:0] va;
      model.unsettle(4000);
      ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
      wait_core(point == 0 ? 700 : 2700);
      core_reset(8);
      wait_core_release();
      va = '0;
      va[L1_TAG_LSB +: TAG_BITS] = '1;
      redirect_to(pc_of(va));
      wait_core(300);
      probe(pc_of(va), entry);
      va = '0;
      va[L2_TAG_LSB +: TAG_BITS] = '1;
      probe(pc_of(va), entry);
      status = 1;
      while (status[0]) ring_read(RING_REG_STATUS, status);
      registers.abort(16'd0);
      if (status != registers.read(RING_REG_STATUS))
        fail($sformatf("STATUS %h after a core reset during a march, expected %h", status, registers.read(RING_REG_STATUS)));
    end

    // Ring reset during a march: not reported, and the next command waits for it
    for (int point = 0; point < 2; point++) begin
      model.unsettle(4000);
      ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
      wait_core(2790 + point * 24);
      ring_reset(4);
      while (ring_reset_now || ring_release_edge < 0) @(negedge ring_clk);
      wait_core(200);
      ring_read(RING_REG_STATUS, status);
      if (status[31:1] != 0) fail($sformatf("march reported after a ring reset near its end: STATUS %h", status));
      status = 1;
      while (status[0]) ring_read(RING_REG_STATUS, status);
      quiesce();
      model.clear_contents();
      model.settle();
    end
    model.unsettle(4000);
    ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
    wait_core(400);
    ring_reset(4);
    while (ring_reset_now || ring_release_edge < 0) @(negedge ring_clk);
    wait_core(200);
    ring_read(RING_REG_STATUS, status);
    if (status[31:1] != 0) fail($sformatf("march reported after a ring reset: STATUS %h", status));

    // A snapshot written now waits for the march to end, and a march written
    // while the snapshot is outstanding is ignored
    ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_STATUS});
    wait_core(100);
    ring_read(RING_REG_STATUS, status);
    if (!status[0]) fail("a snapshot written during a march does not show busy");
    ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
    begin
      longint start;
      start = core_edge;
      while (status[0] && core_edge < start + 8000) ring_read(RING_REG_STATUS, status);
    end
    expect_status_done(status, 1'b0, "snapshot queued behind a march, with a march written while busy");
    quiesce();
    model.clear_contents();
    model.settle();

    // The next run starts without a ring reset and passes
    march_run(status);
    expect_status_done(status, 1'b1, "march after the reset sweeps");

    // Resets in test mode act on the raw inputs: a domain is in reset from the
    // first edge that samples its reset low and leaves it at the first edge
    // that samples it high. A redirect in the cycle after that edge and a ring
    // frame that starts there are both taken, which the synchronized resets
    // would not allow.
    wait_core(4);
    test_mode = 1'b1;
    wait_core(8);
    release_action  = 3;
    release_address = marker;
    core_reset(8);
    wait_core_release();
    wait_core(40);
    if (last_restart_edge < core_release_edge || last_restart_entry.start != marker)
      fail("redirect in the cycle after a test-mode core reset was not taken");
    ring_frame_at_release = 1'b1;
    ring_frame_early      = 1'b1;
    ring_reset(4);
    while (ring_reset_now || ring_frame_at_release) @(negedge ring_clk);
    repeat (10) @(negedge ring_clk);
    if (response_count == release_response_count) fail("no response to a frame sent at the end of a test-mode ring reset");
    else if (response_data != 0) fail($sformatf("STATUS read at the end of a test-mode ring reset: %h", response_data));
    fork
      core_reset(8);
      ring_reset(4);
    join
    wait_core_release();
    while (ring_reset_now) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    wait_core(4);
    test_mode = 1'b0;
    wait_core(4);
    fork
      core_reset(8);
      ring_reset(4);
    join
    wait_core_release();
    while (ring_reset_now) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    redirect_to(marker);
    wait_core(300);
    ring_command(RING_COMMAND_STATUS, 400, status);
    expect_status_done(status, 1'b0, "status snapshot after the test-mode resets");
  endtask

  // Random program, fetch stalls and direction overrides
  // A target in another bank, so that no loop keeps one bank busy in every cycle
  function automatic pc_t pool_target(pc_t pool [32], int from);
    int choice;
    choice = $urandom_range(0, 31);
    while (bank_of(pool[choice]) == bank_of(pool[from])) choice = $urandom_range(0, 31);
    return {pool[choice][PC_BITS-1:3], 3'($urandom_range(0, 3))};
  endfunction

  task automatic test_random();
    pc_t         blocks [32];
    branch_t     branch;
    logic [31:0] status;
    for (int index = 0; index < 32; index++) begin
      blocks[index] = place(index % NUM_BANKS, (index * 7) % 64, index % 4, index, 130 + index % 3);
    end
    blocks[30] = place(6, 20, 1, 30, 2130);
    blocks[31] = place(7, 21, 1, 31, 2131);

    // Every block ends in a taken branch back into the pool, after a few conditional ones
    for (int index = 0; index < 32; index++) begin
      int last;
      last = $urandom_range(4, 7);
      branch.kind          = ($urandom_range(0, 2) == 0) ? KIND_INDIRECT : KIND_DIRECT;
      branch.taken_percent = 100;
      branch.target        = pool_target(blocks, index);
      program_branches[{blocks[index][PC_BITS-1:3], 3'(last)}] = branch;
      for (int offset = 0; offset < last; offset++) begin
        if ($urandom_range(0, 3) == 0) begin
          branch.kind          = KIND_COND;
          branch.taken_percent = $urandom_range(0, 4) * 25;
          branch.target        = pool_target(blocks, index);
          program_branches[{blocks[index][PC_BITS-1:3], 3'(offset)}] = branch;
        end
      end
    end
    branch_unit_on      = 1'b1;
    branch_unit_spacing = 12;
    dp_random_on        = 1'b1;
    redirect_to(blocks[0]);
    for (int phase = 0; phase < 10; phase++) begin
      ready_percent = (phase % 3 == 1) ? 60 : 100;
      wait_core(600);
      if (phase % 4 == 3) begin
        ring_command(RING_COMMAND_STATUS, 400, status);
        expect_status_done(status, 1'b0, "status snapshot in random traffic");
      end

      // Indirect branches change their targets
      foreach (program_branches[pc]) begin
        if (program_branches[pc].kind == KIND_INDIRECT && $urandom_range(0, 3) == 0) begin
          for (int index = 0; index < 32; index++) begin
            if (block_of(blocks[index]) == block_of(pc)) program_branches[pc].target = pool_target(blocks, index);
          end
        end
      end
      if (!awaiting_restart && $urandom_range(0, 2) == 0) begin
        branch_unit_on = 1'b0;
        quiesce();
        branch_unit_on = 1'b1;
        redirect_to(blocks[$urandom_range(0, 31)]);
      end
    end
    ready_percent = 100;
    dp_random_on  = 1'b0;
    wait_core(100);
  endtask

  // ==========================================================================
  // Micro-BTB disable
  // ==========================================================================

  // CONTROL as the bench expects it, by the time of each change
  real         control_change_time [$];
  logic        control_change_value [$];

  // F0 edges from which the micro-BTB cannot hit, to the last such edge (-1 while open)
  longint      disabled_from [$];
  longint      disabled_to [$];

  // Entries taken by fetch, by the edge that loaded their block into F0
  logic        entry_log_on;
  ftq_out_t    entry_by_f0 [longint];
  longint      monitor_edge;
  longint      report_edge_of [FTQ_ENTRIES];
  logic [29:0] report_block_of [FTQ_ENTRIES];

  // Ring reset planned by control_ring_reset
  logic        ring_reset_planned;
  longint      ring_reset_copy_edge;

  initial begin
    entry_log_on         = 1'b0;
    monitor_edge         = 0;
    ring_reset_planned   = 1'b0;
    ring_reset_copy_edge = -1;
    for (int index = 0; index < FTQ_ENTRIES; index++) begin
      report_edge_of[index]  = -100;
      report_block_of[index] = '0;
    end
  end

  function automatic logic control_at(real at);
    logic value;
    value = 1'b0;
    foreach (control_change_time[index]) begin
      if (control_change_time[index] < at) value = control_change_value[index];
    end
    return value;
  endfunction

  function automatic logic control_now();
    if (control_change_value.size() == 0) return 1'b0;
    return control_change_value[control_change_value.size()-1];
  endfunction

  // The core copy sampled at this clk edge is CONTROL as the first stage took it two edges earlier
  function automatic logic micro_copy_sampled();
    return control_at($realtime - 2.0 * period_ns);
  endfunction

  // Core edge n falls at (n - 0.5) periods
  function automatic longint first_edge_after(real at);
    return longint'($floor(at / period_ns + 0.5)) + 1;
  endfunction

  function automatic real edge_distance(real at);
    real position;
    position = at / period_ns + 0.5;
    position = position - $floor(position);
    return ((position < 0.5) ? position : 1.0 - position) * period_ns;
  endfunction

  function automatic logic disabled_at(longint f0_edge);
    foreach (disabled_from[index]) begin
      if (f0_edge >= disabled_from[index] && (disabled_to[index] < 0 || f0_edge <= disabled_to[index])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A change of CONTROL at the given time, which the core copy takes at copy_edge
  function automatic void control_changed(real change, logic value, longint copy_edge);
    logic previous;
    previous = control_now();
    control_change_time.push_back(change);
    control_change_value.push_back(value);
    if (value && !previous) begin
      disabled_from.push_back(copy_edge + 1);
      disabled_to.push_back(-1);
    end
    if (!value && previous) disabled_to[disabled_to.size()-1] = copy_edge + 1;
    if (debug) $display("[%0d] CONTROL %0d at %0.3f ns, core copy at edge %0d", core_edge, value, change, copy_edge);
  endfunction

  // ------------------------------------------------------------------------
  // Monitor of entries by F0 edge
  // ------------------------------------------------------------------------

  // A block loaded into F0 at edge e is reported in the cycle ending at e + 7
  always @(posedge clk) begin
    ftq_out_t   entry;
    dp_report_t report;
    longint     f0_edge;
    monitor_edge = monitor_edge + 1;
    entry  = ftq_data;
    report = dp_report;
    if (ftq_valid === 1'b1 && ftq_ready === 1'b1 && !$isunknown(entry.index) && entry.index < FTQ_ENTRIES) begin
      if (report_block_of[entry.index] == entry.start[32:3] && report_edge_of[entry.index] > 0) begin
        f0_edge = report_edge_of[entry.index] - 7;
        if (entry_log_on) entry_by_f0[f0_edge] = entry;
        if (disabled_at(f0_edge) && (entry.meta.micro_hit || entry.source == SOURCE_MICRO))
          fail($sformatf("entry %0d start %h loaded into F0 at edge %0d with micro_disable set: micro hit %0d source %0d",
                         entry.index, entry.start, f0_edge, entry.meta.micro_hit, entry.source));
      end
    end
    if (report.valid === 1'b1 && !$isunknown(report.index) && report.index < FTQ_ENTRIES) begin
      report_edge_of[report.index]  = monitor_edge;
      report_block_of[report.index] = report.block;
    end
  end

  function automatic void check_f0(longint f0_edge, pc_t start, logic micro_hit, string what);
    if (!entry_by_f0.exists(f0_edge)) begin
      fail($sformatf("%s: no entry of the block loaded into F0 at edge %0d", what, f0_edge));
      return;
    end
    if (entry_by_f0[f0_edge].start != start)
      fail($sformatf("%s: F0 at edge %0d held %h, expected %h", what, f0_edge, entry_by_f0[f0_edge].start, start));
    if (entry_by_f0[f0_edge].meta.micro_hit != micro_hit)
      fail($sformatf("%s: block %h loaded into F0 at edge %0d has micro hit %0d, expected %0d", what, start, f0_edge,
                     entry_by_f0[f0_edge].meta.micro_hit, micro_hit));
  endfunction

  function automatic void check_micro_index(longint f0_edge, int index, string what);
    if (entry_by_f0.exists(f0_edge) && int'(entry_by_f0[f0_edge].meta.micro_index) != index)
      fail($sformatf("%s: micro-BTB entry %0d hit at F0 edge %0d, expected entry %0d", what,
                     entry_by_f0[f0_edge].meta.micro_index, f0_edge, index));
  endfunction

  // ------------------------------------------------------------------------
  // Ring access with a known change time
  // ------------------------------------------------------------------------

  // Posts one frame to this node. Byte 0 is sampled at the ring edge after
  // this one and byte 2 two edges later, so a CONTROL write changes the
  // register at the fourth ring edge from here. A change within 100 ps of a
  // core edge would leave the synchronizer free to take it at either of two
  // edges, so such a ring edge is skipped.
  task automatic control_post(logic write, logic [5:0] register, logic [31:0] data, output longint count,
                              output longint copy_edge);
    real change;
    while (ring_queue.size() > 0) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    do begin
      @(posedge ring_clk);
      change = $realtime + 4.0 * RING_PERIOD_NS;
    end while (edge_distance(change) < 0.1);
    count     = response_count;
    copy_edge = first_edge_after(change) + 1;
    ring_frame(7'd0, 1'b0, write, register, data);
    if (write && register == RING_REG_CONTROL) control_changed(change, data[0], copy_edge);
  endtask

  task automatic control_response(longint count, logic write, logic [5:0] register, logic [31:0] data,
                                  output logic [31:0] result);
    longint start;
    start = ring_edge;
    while (response_count == count && ring_edge < start + 40) @(negedge ring_clk);
    result = response_data;
    if (response_count == count) begin
      fail($sformatf("no ring response to a frame for register %0d", register));
      return;
    end
    if (response_register != register || response_write != write)
      fail($sformatf("ring response names register %0d write %0d, expected %0d write %0d", response_register,
                     response_write, register, write));
    if (write && result != data) fail($sformatf("CONTROL write response data %h, expected %h", result, data));
  endtask

  task automatic control_set(logic value, output longint copy_edge);
    longint      count;
    logic [31:0] result;
    control_post(1'b1, RING_REG_CONTROL, {31'd0, value}, count, copy_edge);
    control_response(count, 1'b1, RING_REG_CONTROL, {31'd0, value}, result);
  endtask

  task automatic control_write(logic [31:0] data);
    longint      count;
    longint      copy_edge;
    logic [31:0] result;
    control_post(1'b1, RING_REG_CONTROL, data, count, copy_edge);
    control_response(count, 1'b1, RING_REG_CONTROL, data, result);
  endtask

  task automatic control_expect(string what);
    logic [31:0] value;
    ring_read(RING_REG_CONTROL, value);
    if (value != {31'd0, control_now()}) fail($sformatf("%s: CONTROL reads %h, expected %0d", what, value, control_now()));
  endtask

  // Ring reset alone for its minimum of four ring cycles. It returns CONTROL
  // to 0 at the third ring edge that samples it low, and a read of CONTROL
  // has its byte 0 sampled in the first cycle after the reset, at E + 2.
  task automatic control_ring_reset();
    real         start;
    real         change;
    longint      count;
    logic [31:0] value;
    while (ring_queue.size() > 0) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    do begin
      @(posedge ring_clk);
      start  = $realtime;
      change = start + 3.0 * RING_PERIOD_NS;
    end while (edge_distance(change) < 0.1);
    ring_reset_copy_edge = first_edge_after(change) + 1;
    control_changed(change, 1'b0, ring_reset_copy_edge);
    ring_reset_planned = 1'b1;

    #(1.0);
    ring_rst_n = 1'b0;
    #(4.0 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;

    repeat (2) @(posedge ring_clk);
    count = response_count;
    ring_frame(7'd0, 1'b0, 1'b0, RING_REG_CONTROL, 32'hffffffff);
    control_response(count, 1'b0, RING_REG_CONTROL, '0, value);
    if (value != 0) fail($sformatf("CONTROL read in the first cycle after a ring reset: %h", value));
    ring_reset_planned = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Resolves at given cycles
  // ------------------------------------------------------------------------

  // Presents the resolves in consecutive cycles from the given one
  task automatic resolves_from(longint cycle, resolve_t values [$]);
    resolve_request_t request;
    if (core_edge >= cycle - 2) fail($sformatf("resolves for cycle %0d planned too late", cycle));
    while (core_edge < cycle - 2) @(negedge clk);
    if (resolve_queue.size() != 0) fail("resolve queue busy at a planned resolve");
    request.apply_model = 1'b1;
    foreach (values[index]) begin
      request.value = values[index];
      resolve_queue.push_back(request);
    end
  endtask

  function automatic resolve_t micro_write_of(pc_t pc, pc_t target);
    return make_resolve(pc, KIND_DIRECT, 1'b1, target, 1'b0, '0);
  endfunction

  function automatic resolve_t redirect_of(pc_t address);
    return make_resolve(address - 1'b1, KIND_COND, 1'b0, '0, 1'b1, '0);
  endfunction

  function automatic pc_t at_offset(pc_t block, int offset);
    return {block[PC_BITS-1:3], 3'(offset)};
  endfunction

  // Predictions that fetch takes on the path, per 1,000 cycles
  task automatic accepted_rate(longint cycles, output longint rate, output longint loose);
    longint accepted;
    longint loose_before;
    accepted     = checked_exact + checked_loose;
    loose_before = checked_loose;
    wait_core(cycles);
    rate  = (checked_exact + checked_loose - accepted) * 1000 / cycles;
    loose = checked_loose - loose_before;
  endtask

  // ------------------------------------------------------------------------
  // Register
  // ------------------------------------------------------------------------

  task automatic test_control_register();
    logic [31:0] patterns [10];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] status_clear;
    logic [5:0]  neighbours [10];
    logic        ok;
    ring_byte_t  cut;

    patterns   = '{32'h00000001, 32'hfffffffe, 32'hffffffff, 32'h00000000, 32'h00000100, 32'h01010100,
                   32'h80000001, 32'h55555555, 32'haaaaaaaa, 32'h00000001};
    neighbours = '{6'h04, 6'h07, 6'h01, 6'h0d, 6'h15, 6'h25, 6'h00, 6'h06, 6'h02, 6'h3f};

    // Ring reset value
    control_expect("after the ring reset");

    // Bit 0 only
    foreach (patterns[index]) begin
      control_write(patterns[index]);
      control_expect($sformatf("after writing %h", patterns[index]));
    end
    for (int index = 0; index < 6; index++) begin
      control_write($urandom);
      control_expect("after a random write");
    end

    // Other addresses and reads leave CONTROL alone, and COMMAND gets values that it ignores
    control_write(32'h1);
    foreach (neighbours[index]) begin
      ring_write(neighbours[index], (neighbours[index] == RING_REG_COMMAND) ? 32'h0 : 32'hfffffffe);
      ring_access(1'b0, neighbours[index], 32'hfffffffe, value, ok);
      if (neighbours[index] != RING_REG_STATUS && neighbours[index] != RING_REG_FAIL_HIGH && value != 0)
        fail($sformatf("register %h reads %h with CONTROL at 1", neighbours[index], value));
    end
    ring_read(RING_REG_FAIL_HIGH, value);
    if (value != 0) fail($sformatf("FAIL_HIGH reads %h with CONTROL at 1", value));
    ring_read(RING_REG_STATUS, status);
    control_expect("after writes and reads of other registers");
    control_write(32'h0);
    ring_read(RING_REG_STATUS, status_clear);
    if (status_clear != status) fail($sformatf("STATUS reads %h with CONTROL at 1 and %h at 0", status, status_clear));
    foreach (neighbours[index]) begin
      ring_write(neighbours[index], (neighbours[index] == RING_REG_COMMAND) ? 32'h3 : 32'hffffffff);
      ring_access(1'b0, neighbours[index], 32'hffffffff, value, ok);
    end
    control_expect("after writes of 1 to other registers");

    // Frames that are not writes to this node
    ring_frame(7'd2, 1'b0, 1'b1, RING_REG_CONTROL, 32'h1);
    ring_frame(7'd0, 1'b1, 1'b1, RING_REG_CONTROL, 32'h1);
    ring_access(1'b0, RING_REG_CONTROL, 32'hffffffff, value, ok);
    if (value != 0) fail($sformatf("CONTROL reads %h after frames for other nodes and a response", value));

    // A write cut short before its byte 2 by a new frame
    control_write(32'h1);
    while (ring_queue.size() > 0) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    cut.frame = 1'b1;
    cut.data  = 8'h00;
    ring_queue.push_back(cut);
    cut.frame = 1'b0;
    cut.data  = {1'b1, 1'b0, RING_REG_CONTROL};
    ring_queue.push_back(cut);
    ring_frame(7'd0, 1'b0, 1'b0, RING_REG_CONTROL, '0);
    repeat (20) @(negedge ring_clk);
    control_expect("after a write cut short by a new frame");

    // Taken while a march keeps the command busy; the march write leaves CONTROL alone
    control_write(32'h0);
    model.unsettle(4000);
    ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
    ring_read(RING_REG_STATUS, status);
    if (!status[0]) fail("march not busy after its COMMAND write");
    control_expect("after the COMMAND write of a march");
    control_write(32'h1);
    control_expect("written while a march is busy");
    control_write(32'h0);
    control_expect("cleared while a march is busy");
    ring_read(RING_REG_STATUS, status);
    if (!status[0]) fail("march finished before the CONTROL writes, so they were not made while busy");
    while (status[0]) ring_read(RING_REG_STATUS, status);
    expect_status_done(status, 1'b1, "march with CONTROL writes");
    quiesce();
    model.clear_contents();
    model.settle();
  endtask

  // ------------------------------------------------------------------------
  // Workload with the micro-BTB off
  // ------------------------------------------------------------------------

  // The workload's loop with its last block in a far region, so that two of
  // its branches are far. Every prediction is checked exactly against the model.
  task automatic test_workload_disabled();
    longint copy_edge;
    longint rate;
    longint loose;
    longint mispredicts_before;

    branch_unit_on = 1'b0;
    quiesce();
    control_set(1'b1, copy_edge);
    program_branches.delete();
    build_loop(12, 40, 1'b1);
    branch_unit_on = 1'b1;
    redirect_to(loop_start);
    wait_core(1500);

    mispredicts_before = mispredicts;
    accepted_rate(4000, rate, loose);
    $display("FIGURE predictions_per_kcycle_disabled %0d", rate);
    $display("with micro_disable set: %0d mispredicts in 4000 cycles", mispredicts - mispredicts_before);
    if (loose != 0) fail($sformatf("%0d entries of the disabled workload not checked exactly", loose));
    if (mispredicts == mispredicts_before) fail("far branches were not mispredicted with micro_disable set");

    // Cleared, the micro-BTB fills again and the loop runs at one block per cycle
    control_set(1'b0, copy_edge);
    wait_core(1500);
    accepted_rate(2000, rate, loose);
    $display("after micro_disable is cleared: %0d predictions per 1000 cycles", rate);
    if (rate < 1000) fail($sformatf("far loop after micro_disable is cleared: %0d predictions per 1000 cycles", rate));
    if (loose != 0) fail($sformatf("%0d entries after micro_disable is cleared not checked exactly", loose));
  endtask

  // ------------------------------------------------------------------------
  // Set and clear in mid-traffic
  // ------------------------------------------------------------------------

  // One set and clear. A chain of six micro-BTB blocks runs into block x,
  // which reaches F0 at edge k, the last edge at which a lookup can hit, on a
  // write made at k. With far_x, x already holds a far target that the write
  // replaces, and its L1 and L2 steps keep the micro-BTB target after the
  // clear. The write matched at k + 1 goes to a resident block (match 0), to
  // the block of the pending write (1) or to a new one (2). At the clear the
  // write of c - 2 is dropped and that of c - 1 is kept. With self_redirect
  // the kept write is itself a redirect into its block, which reaches F0 at
  // c + 1, the last edge without a hit, and hits after its L1 override.
  task automatic control_round(int round, logic far_x, int match, logic self_redirect);
    pc_t      chain [6];
    pc_t      x;
    pc_t      y;
    pc_t      y_new;
    pc_t      pending_block;
    pc_t      new_block;
    pc_t      fresh [3];
    pc_t      dropped;
    pc_t      kept;
    pc_t      kept_target;
    pc_t      next_after_x;
    longint   k;
    longint   c;
    longint   count;
    int       base;
    int       region;
    int       pointer_before;
    int       x_index;
    int       expected_pointer;
    int       kept_index;
    resolve_t values [$];
    ftq_out_t entry;
    logic [31:0] result;

    base   = (round * 16) % 64;
    region = 160 + 4 * round;
    for (int index = 0; index < 6; index++) chain[index] = place(index, base + index, 1, 3, region);
    x             = place(6, base + 6, 1, 3, region);
    y             = far_x ? place(7, base + 7, 1, 3, region + 977) : place(7, base + 7, 1, 3, region);
    y_new         = place(0, base + 8, 1, 3, region + 977);
    pending_block = place(1, base + 9, 1, 3, region);
    new_block     = place(2, base + 10, 1, 3, region);
    for (int index = 0; index < 3; index++) fresh[index] = place(3 + index, base + 11 + index, 1, 3, region);
    dropped       = place(6, base + 14, 1, 3, region);
    kept          = place(7, base + 15, 1, 3, region);
    kept_target   = place(0, base + 15, 2, 3, region);

    // The chain and y are trained in the micro-BTB and both levels, x and kept
    // in both levels only (a far branch also writes the micro-BTB)
    branch_unit_on = 1'b0;
    quiesce();
    for (int index = 0; index < 5; index++) train_both(at_offset(chain[index], 6), KIND_DIRECT, chain[index + 1]);
    train_both(at_offset(chain[5], 6), KIND_DIRECT, x);
    train_bank(at_offset(x, 5), KIND_DIRECT, 1'b1, y);
    train_both(at_offset(y, 4), KIND_DIRECT, chain[0]);
    if (far_x) train_both(at_offset(y_new, 4), KIND_DIRECT, chain[0]);
    if (self_redirect) train_bank(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept);
    else train_bank(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept_target);
    quiesce();
    if (far_x != (model.micro_owner(block_of(x)) >= 0)) fail($sformatf("round %0d: x held in the micro-BTB %0d", round,
                                                                      model.micro_owner(block_of(x)) >= 0));
    entry_log_on = 1'b1;
    redirect_to(chain[0]);
    wait_core(60);

    // Set. F0 takes the chain from k - 6, x at k and its target at k + 1.
    control_post(1'b1, RING_REG_CONTROL, 32'h1, count, k);
    values.delete();
    values.push_back(redirect_of(chain[0]));
    resolves_from(k - 8, values);
    next_after_x = far_x ? y_new : y;
    values.delete();
    values.push_back(micro_write_of(at_offset(x, 5), next_after_x));
    values.push_back(micro_write_of(at_offset(pending_block, 3), random_target(pending_block, REGION_SAME)));
    case (match)
      0:       values.push_back(micro_write_of(at_offset(chain[2], 6), chain[3]));
      1:       values.push_back(micro_write_of(at_offset(pending_block, 3), random_target(pending_block, REGION_SAME)));
      default: values.push_back(micro_write_of(at_offset(new_block, 2), random_target(new_block, REGION_SAME)));
    endcase
    resolves_from(k - 3, values);
    pointer_before   = model.micro_pointer;
    x_index          = far_x ? model.micro_owner(block_of(x)) : pointer_before;
    expected_pointer = pointer_before + (far_x ? 0 : 1) + 1 + ((match == 2) ? 1 : 0);
    control_response(count, 1'b1, RING_REG_CONTROL, 32'h1, result);
    while (core_edge < k + 40) @(negedge clk);

    for (int index = 0; index < 6; index++)
      check_f0(k - 6 + index, chain[index], 1'b1, $sformatf("round %0d, chain block %0d before the set", round, index));
    check_f0(k, x, 1'b1, $sformatf("round %0d, block at edge k on the write made at k", round));
    check_micro_index(k, x_index, $sformatf("round %0d, block at edge k", round));
    if (entry_by_f0.exists(k)) begin
      entry = entry_by_f0[k];
      if (!entry.taken || entry.end_offset != 3'd5 || entry.taken_far != far_x)
        fail($sformatf("round %0d: block at edge k predicted taken %0d end %0d far %0d, expected taken at 5, far %0d",
                       round, entry.taken, entry.end_offset, entry.taken_far, far_x));
    end
    check_f0(k + 1, next_after_x, 1'b0, $sformatf("round %0d, first block after the set", round));

    // Writes while the bit is set are dropped and each takes the victim
    for (int index = 0; index < 3; index++) begin
      resolve_request_t request;
      request.value       = micro_write_of(at_offset(fresh[index], 1), random_target(fresh[index], REGION_SAME));
      request.apply_model = 1'b1;
      resolve_queue.push_back(request);
      wait_core(15);
    end
    wait_core(40);
    expected_pointer = (expected_pointer + 3) % MICRO_ENTRIES;
    if (model.micro_pointer != expected_pointer)
      fail($sformatf("round %0d: model victim pointer %0d, expected %0d", round, model.micro_pointer, expected_pointer));

    // Clear. The write of c - 2 is dropped, that of c - 1 is kept.
    control_post(1'b1, RING_REG_CONTROL, 32'h0, count, c);
    values.delete();
    values.push_back(micro_write_of(at_offset(dropped, 4), random_target(dropped, REGION_SAME)));
    if (self_redirect) begin
      values.push_back(make_resolve(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept, 1'b1, '0));
    end else begin
      values.push_back(micro_write_of(at_offset(kept, 5), kept_target));
      values.push_back(redirect_of(kept));
    end
    resolves_from(c - 2, values);
    kept_index = (model.micro_pointer + 1) % MICRO_ENTRIES;
    control_response(count, 1'b1, RING_REG_CONTROL, 32'h0, result);
    while (core_edge < c + 40) @(negedge clk);

    if (self_redirect) begin
      check_f0(c + 1, kept, 1'b0, $sformatf("round %0d, block at edge c + 1", round));
      for (longint f0_edge = c + 2; f0_edge <= c + 6; f0_edge++) begin
        if (entry_by_f0.exists(f0_edge))
          fail($sformatf("round %0d: entry %h from F0 edge %0d survived the L1 override at c + 6", round,
                         entry_by_f0[f0_edge].start, f0_edge));
      end
      check_f0(c + 7, kept, 1'b1, $sformatf("round %0d, block after its L1 override", round));
      check_micro_index(c + 7, kept_index, $sformatf("round %0d, first write after the clear", round));
    end else begin
      check_f0(c + 2, kept, 1'b1, $sformatf("round %0d, block at edge c + 2", round));
      check_micro_index(c + 2, kept_index, $sformatf("round %0d, first write after the clear", round));
      check_f0(c + 3, kept_target, 1'b0, $sformatf("round %0d, target of the first hit after the clear", round));
    end
    entry_log_on = 1'b0;
    entry_by_f0.delete();

    // The micro-BTB came back empty, and the dropped writes left nothing
    probe(chain[0], entry);
    if (entry.meta.micro_hit) fail($sformatf("round %0d: entry of %h survived the clear", round, chain[0]));
    probe(pending_block, entry);
    if (entry.meta.micro_hit) fail($sformatf("round %0d: write dropped at k + 1 hit", round));
    probe(dropped, entry);
    if (entry.meta.micro_hit) fail($sformatf("round %0d: write dropped at c hit", round));
    probe(fresh[1], entry);
    if (entry.meta.micro_hit) fail($sformatf("round %0d: write dropped while set hit", round));
    wait_core(20);
  endtask

  task automatic test_control_edges();
    control_round(0, 1'b0, 0, 1'b0);
    control_round(1, 1'b1, 1, 1'b1);
    control_round(2, 1'b0, 2, 1'b1);
    control_round(3, 1'b1, 0, 1'b0);
    control_expect("after the set and clear rounds");
  endtask

  // ------------------------------------------------------------------------
  // Resets with the bit set
  // ------------------------------------------------------------------------

  task automatic test_control_resets();
    longint   copy_edge;
    longint   rate;
    longint   loose;
    pc_t      kept;
    pc_t      kept_target;
    pc_t      dropped;
    pc_t      first_branch;
    int       kept_index;
    resolve_t values [$];
    ftq_out_t entry;

    kept         = place(5, 58, 1, 13, 170);
    kept_target  = place(2, 59, 1, 13, 170);
    dropped      = place(4, 57, 1, 13, 170);
    first_branch = {loop_start[PC_BITS-1:3], 3'd7};
    if (!program_branches.exists(first_branch)) fail("no branch at the end of the loop's first block");

    // Set in mid-traffic
    control_set(1'b1, copy_edge);
    wait_core(400);

    // Ring reset alone, which turns the micro-BTB back on, empty, at its clear edge
    branch_unit_on = 1'b0;
    train_bank(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept_target);
    redirect_to(loop_start);
    wait_core(60);
    entry_log_on = 1'b1;
    fork
      control_ring_reset();
      begin
        while (!ring_reset_planned) @(negedge clk);
        values.delete();
        values.push_back(micro_write_of(at_offset(dropped, 4), random_target(dropped, REGION_SAME)));
        values.push_back(micro_write_of(at_offset(kept, 5), kept_target));
        values.push_back(redirect_of(kept));
        resolves_from(ring_reset_copy_edge - 2, values);
        kept_index = (model.micro_pointer + 1) % MICRO_ENTRIES;
      end
    join
    while (core_edge < ring_reset_copy_edge + 40) @(negedge clk);
    check_f0(ring_reset_copy_edge + 2, kept, 1'b1, "ring reset, block at edge c + 2");
    check_micro_index(ring_reset_copy_edge + 2, kept_index, "ring reset, first write after the clear");
    check_f0(ring_reset_copy_edge + 3, kept_target, 1'b0, "ring reset, target of the first hit");
    entry_log_on = 1'b0;
    entry_by_f0.delete();
    probe(loop_start, entry);
    if (entry.meta.micro_hit) fail("micro-BTB entry survived a ring reset with micro_disable set");
    probe(dropped, entry);
    if (entry.meta.micro_hit) fail("write dropped at the ring reset's clear edge hit");
    control_expect("after the ring reset");

    // The loop fills the micro-BTB and runs at one block per cycle again
    redirect_to(loop_start);
    branch_unit_on = 1'b1;
    wait_core(800);
    accepted_rate(1000, rate, loose);
    if (rate < 1000) fail($sformatf("loop after a ring reset cleared micro_disable: %0d per 1000 cycles", rate));

    // Core reset alone, after which the bit stays set and the micro-BTB off. A
    // redirect that writes the micro-BTB is taken in the first cycle after it.
    control_set(1'b1, copy_edge);
    wait_core(300);
    branch_unit_on = 1'b0;
    fork
      begin
        @(negedge clk);
        core_reset(8);
      end
      begin
        resolve_request_t request;
        while (!core_reset_now) @(negedge clk);
        while (!(core_high_edge >= 0 && core_edge == core_high_edge)) @(negedge clk);
        request.value       = make_resolve(first_branch, program_branches[first_branch].kind, 1'b1,
                                           program_branches[first_branch].target, 1'b1, '0);
        request.apply_model = 1'b1;
        resolve_queue.push_back(request);
        wait_core(16);
        if (last_restart_edge < core_release_edge || last_restart_entry.start != program_branches[first_branch].target)
          fail("redirect in the first cycle after the core reset was not taken");
      end
    join
    branch_unit_on = 1'b1;
    wait_core(600);
    control_expect("after a core reset");

    // Cleared in traffic; entries written after the core reset's victim pointer
    control_set(1'b0, copy_edge);
    wait_core(800);
    accepted_rate(1000, rate, loose);
    if (rate < 1000) fail($sformatf("loop after micro_disable is cleared: %0d per 1000 cycles", rate));
    if (loose != 0) fail($sformatf("%0d entries after the core reset not checked exactly", loose));

    // Both resets with the bit set
    control_set(1'b1, copy_edge);
    wait_core(200);
    branch_unit_on = 1'b0;
    fork
      control_ring_reset();
      begin
        @(negedge clk);
        wait_core($urandom_range(0, 12));
        core_reset(8);
      end
    join
    wait_core_release();
    wait_core(300);
    control_expect("after both resets");
    redirect_to(loop_start);
    branch_unit_on = 1'b1;
    wait_core(800);
    accepted_rate(1000, rate, loose);
    if (rate < 1000) fail($sformatf("loop after both resets: %0d per 1000 cycles", rate));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    error_count       = 0;
    core_edge         = 0;
    ring_edge         = 0;
    model             = new();
    registers         = new();
    debug             = $test$plusargs("debug");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Bench state
    ready_percent     = 100;
    ready_hold_low    = 1'b0;
    branch_unit_on    = 1'b0;
    branch_unit_spacing = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) bank_resolve_edge[bank] = -100;
    dp_plan           = '{default: '0};
    dp_random_on      = 1'b0;
    dp_manual_valid   = 1'b0;
    dp_presented_edge = -100;
    dp_effect_edge    = -100;
    resend_watch      = 1'b0;
    dp_flush_edge     = -100;
    dp_redirect_plan  = -100;
    fill_on           = 1'b1;
    awaiting_restart  = 1'b0;
    redirect_edge     = -100;
    start_known       = 1'b0;
    index_known       = 1'b0;
    offer_held        = 1'b0;
    no_hit_window     = 1'b0;
    last_restart_edge = -1;
    core_release_edge = -1;
    ring_release_edge = -1;
    core_high_edge    = -1;
    ring_high_edge    = -1;
    sweep_end_edge    = 0;
    core_idle         = 1'b1;
    release_action    = 0;
    ring_frame_at_release  = 1'b0;
    ring_frame_early       = 1'b0;
    release_response_count = 0;
    loop_start        = '0;
    restart_taken     = 1'b0;
    ready_run_edge    = 0;
    longest_restart   = 0;
    window_start      = -1;
    window_end        = -1;
    response_position = -1;
    response_count    = 0;
    frame_position    = -1;
    for (int index = 0; index < 3; index++) begin
      core_sample[index] = 1'b1;
      ring_sample[index] = 1'b1;
    end
    core_reset_now    = 1'b0;
    ring_reset_now    = 1'b0;
    core_armed        = 1'b0;
    fill_armed        = 1'b0;
    ring_armed        = 1'b0;
    for (int index = 0; index < FTQ_ENTRIES; index++) begin
      reports[index]        = '{default: '0};
      dp_expect[index]      = '{default: '0};
      live[index]           = 1'b0;
      dp_report_edge[index] = -100;
    end
    stage1_valid      = 1'b0;
    stage2_valid      = 1'b0;
    stage1_data_known = 1'b0;
    stage2_data_known = 1'b0;
    fill_ctrl_known   = 0;

    // Ports
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    ftq_ready     = 1'b0;
    resolve_valid = 1'b0;
    resolve_data  = '0;
    dp_override   = '0;
    fill_in_data  = '0;
    fill_in_ctrl  = '0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;

    // Both resets at their minimum length from the power-up state
    fork
      begin
        #(8.0 * period_ns + 0.3);
        rst_n = 1'b1;
      end
      begin
        #(4.0 * RING_PERIOD_NS + 0.7 + ring_phase_ns);
        ring_rst_n = 1'b1;
      end
    join
    wait_core_release();
    while (ring_reset_now) @(negedge ring_clk);
    wait_core(300);

    case (test_name)
      "workload":  begin test_workload(); test_workload_disabled(); end
      "override":  test_override();
      "direction": test_direction();
      "update":    test_update();
      "far":       begin test_far(); test_control_edges(); end
      "mbist":     begin test_mbist(); test_control_register(); end
      "reset":     begin test_reset(); test_control_resets(); end
      "handshake": test_handshake();
      "replace":   test_replace();
      "sweep":     test_sweep();
      "random":    test_random();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(20);
    $display("FIGURE cycles %0d", core_edge);
    if (longest_restart > 0) $display("FIGURE redirect_to_fetch_cycles %0d", longest_restart);
    if (longest_restart > 10) fail($sformatf("first new-path entry %0d cycles after its redirect", longest_restart));
    $display("transfers %0d (exact %0d, loose %0d), redirects %0d, resolves %0d, L1 overrides %0d, L2 overrides %0d, fill %0d",
             transfers, checked_exact, checked_loose, redirects_seen, resolves_sent, overrides_l1, overrides_l2,
             fill_transfers);
    if (transfers == 0) fail("no entry reached fetch");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(60000.0 * 4.0);
    $display("BENCH FAIL watchdog at core edge %0d", core_edge);
    $finish;
  end

endmodule
