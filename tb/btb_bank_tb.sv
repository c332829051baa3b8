// ============================================================================
// btb_bank_tb.sv
// Self-checking testbench of one BTB bank
// ============================================================================

module btb_bank_tb;

  import btb_pkg::*;
  import btb_model::*;

  localparam int L1_LATENCY   = 3;
  localparam int L2_LATENCY   = 4;
  localparam int QUIET_CYCLES = 24;

  // ==========================================================================
  // Clock and run control
  // ==========================================================================

  real    period_ns;
  logic   clk;
  longint edge_count;
  int     error_count;
  string  test_name;
  int     seed;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0t, edge %0d: %s", $time, edge_count + 1, message);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                        rst_n;
  logic                        lookup_valid;
  logic [VA_BITS-1:SET_LSB]    lookup_va;
  logic [2:0]                  lookup_offset;
  logic                        update_valid;
  logic [L2_SET_BITS-1:0]      update_set;
  logic [TAG_BITS-1:0]         update_l1_tag;
  logic [TAG_BITS-1:0]         update_l2_tag;
  logic [2:0]                  update_offset;
  logic [1:0]                  update_kind;
  logic                        update_taken;
  logic [1:0]                  update_region;
  logic [LOW_TARGET_BITS-1:0]  update_target;
  logic                        update_drop;
  logic                        result_l1_hit;
  logic                        result_l1_taken;
  logic [1:0]                  result_l1_slot;
  logic                        result_l1_way;
  logic [PC_BITS-1:0]          result_l1_target;
  logic [RESULT_SLOT_BITS-1:0] result_l1_slots;
  logic                        result_l2_hit;
  logic                        result_l2_taken;
  logic [1:0]                  result_l2_slot;
  logic [1:0]                  result_l2_way;
  logic [PC_BITS-1:0]          result_l2_target;
  logic [RESULT_SLOT_BITS-1:0] result_l2_slots;
  logic                        bist_active;
  logic                        bist_write;
  logic                        bist_read;
  logic [7:0]                  bist_address;
  logic                        bist_data;
  logic                        bist_expect;
  logic                        bist_clear;
  logic [SRAMS_PER_BANK-1:0]   bist_fail;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  btb_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .lookup_valid     (lookup_valid),
    .lookup_va        (lookup_va),
    .lookup_offset    (lookup_offset),
    .update_valid     (update_valid),
    .update_set       (update_set),
    .update_l1_tag    (update_l1_tag),
    .update_l2_tag    (update_l2_tag),
    .update_offset    (update_offset),
    .update_kind      (update_kind),
    .update_taken     (update_taken),
    .update_region    (update_region),
    .update_target    (update_target),
    .update_drop      (update_drop),
    .result_l1_hit    (result_l1_hit),
    .result_l1_taken  (result_l1_taken),
    .result_l1_slot   (result_l1_slot),
    .result_l1_way    (result_l1_way),
    .result_l1_target (result_l1_target),
    .result_l1_slots  (result_l1_slots),
    .result_l2_hit    (result_l2_hit),
    .result_l2_taken  (result_l2_taken),
    .result_l2_slot   (result_l2_slot),
    .result_l2_way    (result_l2_way),
    .result_l2_target (result_l2_target),
    .result_l2_slots  (result_l2_slots),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    longint        at_edge;
    pc_t           fetch;
    level_result_t l1;
    level_result_t l2;
    logic          l1_any_way;
    logic          l2_any_way;
    logic          l1_way_seen;
  } lookup_t;

  btb_reference model;
  lookup_t      lookups [$];
  longint       drop_pulses;
  longint       lookups_checked;
  longint       hits_seen;
  longint       accesses_checked;
  logic         debug;
  longint       ignore_until;
  logic         bist_noise = 1'b0;
  logic [31:0]  noise_state;
  initial debug = $test$plusargs("debug");

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // The bank sees VA[47:8], so the model's addresses carry bank 0
  function automatic logic [VA_BITS-1:SET_LSB] va_high_of(pc_t pc);
    logic [VA_BITS-1:0] va;
    va = va_of(pc);
    return va[VA_BITS-1:SET_LSB];
  endfunction

  function automatic pc_t random_pc();
    pc_t pc;
    pc = {$urandom, $urandom};
    pc[SET_LSB-OFFSET_LSB-1:3] = '0;
    return pc;
  endfunction

  function automatic update_t make_update(pc_t pc, logic [1:0] kind, logic taken, pc_t target);
    resolve_t resolve;
    resolve        = '0;
    resolve.pc     = pc;
    resolve.kind   = kind;
    resolve.taken  = taken;
    resolve.target = target;
    return update_of(resolve);
  endfunction

  // A far slot forms its target from the fetch region, as a slot of the same region does
  function automatic logic result_matches(level_result_t expected, logic hit, logic taken, logic [1:0] slot,
                                          logic [1:0] way, pc_t target, logic [RESULT_SLOT_BITS-1:0] slots,
                                          logic any_way);
    if (!expected.hit) return !hit && !taken && slot == 0 && way == 0 && target == 0 && slots == 0;
    if (!hit || (way != expected.way && !any_way) || slots != expected.slots || taken != expected.taken) return 1'b0;
    if (!expected.taken) return slot == 0 && target == 0;
    return slot == expected.slot && target == expected.target;
  endfunction

  function automatic string describe(level_result_t result);
    return $sformatf("hit %0d way %0d taken %0d slot %0d target %h slots %h",
                     result.hit, result.way, result.taken, result.slot, result.target, result.slots);
  endfunction

  // Results of a lookup from the tables as its SRAM read finds them
  function automatic lookup_t expect_lookup(lookup_t record, logic read);
    entry_t [L2_WAYS-1:0] l1_set_ways;
    entry_t [L2_WAYS-1:0] l2_set_ways;
    logic [VA_BITS-1:0]   va;
    int                   l1_matches;
    int                   l2_matches;

    record.l1         = '0;
    record.l2         = '0;
    record.l1_any_way = 1'b0;
    record.l2_any_way = 1'b0;
    if (!read) return record;

    va          = va_of(record.fetch);
    l1_set_ways = model.l1_ways(0, l1_set_of(record.fetch));
    l2_set_ways = model.l2_ways(0, l2_set_of(record.fetch));
    record.l1   = search(l1_set_ways, L1_WAYS, l1_tag(va), record.fetch);
    record.l2   = search(l2_set_ways, L2_WAYS, l2_tag(va), record.fetch);

    // Repeated tags come only from memory test patterns, and the bank then reports a merged way
    l1_matches = 0;
    l2_matches = 0;
    for (int way = 0; way < L1_WAYS; way++) begin
      if (l1_set_ways[way].valid && l1_set_ways[way].tag == l1_tag(va)) l1_matches++;
    end
    for (int way = 0; way < L2_WAYS; way++) begin
      if (l2_set_ways[way].valid && l2_set_ways[way].tag == l2_tag(va)) l2_matches++;
    end
    record.l1_any_way = (l1_matches > 1);
    record.l2_any_way = (l2_matches > 1);
    return record;
  endfunction

  // ==========================================================================
  // SRAM owner and update engine
  // ==========================================================================

  // The owner of the SRAMs at an edge follows from the inputs sampled at the
  // edge before: the memory test first, then a lookup, then the update engine.
  typedef enum {STEP_READ, STEP_COMPARE, STEP_SELECT, STEP_MERGE, STEP_WRITE} step_t;

  typedef struct {
    longint  at_edge;
    update_t update;
  } command_t;

  // Merge of the head command, decided at its read and taken into the model
  // at the edge after its write, where the bank's replacement touch lands
  typedef struct {
    longint               commit_edge;
    update_t              update;
    logic                 l1_write;
    int                   l1_way;
    entry_t [L1_WAYS-1:0] l1_word;
    logic                 l2_write;
    int                   l2_way;
    entry_t               l2_word;
  } merge_t;

  typedef struct {
    int           macro;
    logic         write;
    int           address;
    logic [255:0] data;
  } due_t;

  command_t engine_queue [$];
  logic     command_valid_q = 1'b0;
  command_t command_q;
  step_t    step            = STEP_READ;
  merge_t   head_merge;
  merge_t   commits [$];
  logic     owner_lookup_q  = 1'b0;
  logic     owner_update_q  = 1'b0;
  logic     bist_q          = 1'b1;
  logic     bist_write_q    = 1'b0;
  logic     bist_read_q     = 1'b0;
  int       bist_address_q  = 0;
  logic     bist_data_q     = 1'b0;
  int       lookup_set_q    = 0;
  logic     drop_due_q      = 1'b0;
  due_t     due [$];

  function automatic void due_access(int macro, logic write, int address, logic [255:0] data);
    due_t access;
    access.macro   = macro;
    access.write   = write;
    access.address = address;
    access.data    = data;
    due.push_back(access);
  endfunction

  // The L1 word and all four L2 ways of one set
  function automatic void due_read(int set);
    for (int way = 0; way < L2_WAYS; way++) due_access(sram_access::MACRO_256X128, 1'b0, set, '0);
    due_access(sram_access::MACRO_64X256, 1'b0, set % L1_SETS, '0);
  endfunction

  // Merge at both levels, with the victims of the state after the read
  function automatic merge_t decide(command_t command);
    merge_t result;
    int     way;
    entry_t word;
    int     l1_set;
    int     l2_set;
    l1_set          = int'(command.update.set[L1_SET_BITS-1:0]);
    l2_set          = int'(command.update.set);
    result.update   = command.update;
    result.l1_write = merge(model.l1_ways(0, l1_set), L1_WAYS, model.l1_victim(0, l1_set),
                            command.update.l1_tag, command.update, way, word);
    result.l1_way   = way;
    for (int index = 0; index < L1_WAYS; index++) result.l1_word[index] = model.l1[0][l1_set][index];
    if (result.l1_write) result.l1_word[way] = word;
    result.l2_write = merge(model.l2_ways(0, l2_set), L2_WAYS, model.l2_victim(0, l2_set),
                            command.update.l2_tag, command.update, way, word);
    result.l2_way   = way;
    result.l2_word  = word;
    return result;
  endfunction

  function automatic void commit(merge_t write);
    int l1_set;
    int l2_set;
    l1_set = int'(write.update.set[L1_SET_BITS-1:0]);
    l2_set = int'(write.update.set);
    if (write.l1_write) begin
      model.l1[0][l1_set][write.l1_way] = write.l1_word[write.l1_way];
      model.l1_touch(0, l1_set, write.l1_way);
    end
    if (write.l2_write) begin
      model.l2[0][l2_set][write.l2_way] = write.l2_word;
      model.l2_touch(0, l2_set, write.l2_way);
    end
  endfunction

  function automatic logic engine_busy();
    return command_valid_q || (engine_queue.size() > 0) || (step != STEP_READ) || (commits.size() > 0);
  endfunction

  // Accesses due at this edge, then the engine's state after it
  function automatic void schedule(longint now_edge);
    logic    read_done;
    logic    write_needed;
    logic    write_done;
    logic    push;
    update_t sampled;

    due.delete();
    if (bist_q) begin
      if (bist_write_q || bist_read_q) begin
        for (int way = 0; way < L2_WAYS; way++) begin
          due_access(sram_access::MACRO_256X128, bist_write_q, bist_address_q, 256'({ENTRY_BITS{bist_data_q}}));
        end
        if (bist_address_q < L1_SETS) begin
          due_access(sram_access::MACRO_64X256, bist_write_q, bist_address_q, {256{bist_data_q}});
        end
      end
    end else if (owner_lookup_q) begin
      due_read(lookup_set_q);
    end

    // The head reads in a free cycle and writes from four edges later in the next free one
    read_done    = owner_update_q && (step == STEP_READ) && (engine_queue.size() > 0);
    write_needed = head_merge.l1_write || head_merge.l2_write;
    write_done   = !bist_q && (step == STEP_WRITE) && (owner_update_q || !write_needed);
    if (read_done) begin
      due_read(int'(engine_queue[0].update.set));
      head_merge = decide(engine_queue[0]);
      if (debug) $display("[%0d] update read of set %0d, L1 write %0d way %0d, L2 write %0d way %0d", now_edge,
                          engine_queue[0].update.set, head_merge.l1_write, head_merge.l1_way,
                          head_merge.l2_write, head_merge.l2_way);
    end
    if (write_done && write_needed) begin
      if (head_merge.l1_write) begin
        due_access(sram_access::MACRO_64X256, 1'b1, int'(head_merge.update.set[L1_SET_BITS-1:0]), head_merge.l1_word);
      end
      if (head_merge.l2_write) begin
        due_access(sram_access::MACRO_256X128, 1'b1, int'(head_merge.update.set), 256'(head_merge.l2_word));
      end
      head_merge.commit_edge = now_edge + 1;
      commits.push_back(head_merge);
    end

    // A reset clears the engine, but the accesses of its first edge still take place
    if (!rst_n) begin
      engine_queue.delete();
      command_valid_q = 1'b0;
      step            = STEP_READ;
      owner_lookup_q  = 1'b0;
      owner_update_q  = 1'b0;
      bist_q          = 1'b1;
      bist_write_q    = 1'b0;
      bist_read_q     = 1'b0;
      drop_due_q      = 1'b0;
      return;
    end

    // Steps, each of which sends the command back to its read while the memory test holds the SRAMs
    case (step)
      STEP_READ:    if (read_done) step = STEP_COMPARE;
      STEP_COMPARE: step = bist_q ? STEP_READ : STEP_SELECT;
      STEP_SELECT:  step = bist_q ? STEP_READ : STEP_MERGE;
      STEP_MERGE:   step = bist_q ? STEP_READ : STEP_WRITE;
      default:      if (write_done || bist_q) step = STEP_READ;
    endcase

    // Queue of four, which takes a command at the edge where the head leaves
    push       = command_valid_q && ((engine_queue.size() < 4) || write_done);
    drop_due_q = command_valid_q && !push;
    if (write_done) void'(engine_queue.pop_front());
    if (push) engine_queue.push_back(command_q);

    // Inputs sampled at this edge
    sampled.set       = update_set;
    sampled.l1_tag    = update_l1_tag;
    sampled.l2_tag    = update_l2_tag;
    sampled.offset    = update_offset;
    sampled.kind      = update_kind;
    sampled.taken     = update_taken;
    sampled.region    = update_region;
    sampled.target    = update_target;
    command_valid_q   = update_valid;
    command_q.at_edge = now_edge;
    command_q.update  = sampled;
    bist_q            = bist_active;
    bist_write_q      = bist_write;
    bist_read_q       = bist_read;
    bist_address_q    = int'(bist_address);
    bist_data_q       = bist_data;
    owner_lookup_q    = lookup_valid && !bist_active;
    owner_update_q    = !lookup_valid && !bist_active;
    lookup_set_q      = int'(lookup_va[SET_LSB +: L2_SET_BITS]);
  endfunction

  // ==========================================================================
  // Result checker
  // ==========================================================================

  always @(posedge clk) begin
    longint        now_edge;
    logic          l1_expected;
    logic          l2_expected;
    int            l1_index;
    int            l2_index;
    lookup_t       record;
    level_result_t l1_touched;
    level_result_t l2_touched;

    // Other blocks see the count of the previous edge at this one
    now_edge  = edge_count + 1;
    model.now = now_edge;

    // Drops where the queue model has one, and nowhere else
    if (edge_count > 0) begin
      if (update_drop !== drop_due_q) begin
        fail($sformatf("update_drop %b, expected %b", update_drop, drop_due_q));
      end
      if (update_drop === 1'b1) drop_pulses++;
    end

    // Only one lookup can be due at each level in a cycle
    l1_index = -1;
    l2_index = -1;
    for (int index = 0; index < lookups.size(); index++) begin
      if (lookups[index].at_edge + L1_LATENCY == now_edge) l1_index = index;
      if (lookups[index].at_edge + L2_LATENCY == now_edge) l2_index = index;
    end
    l1_expected = (l1_index >= 0);
    l2_expected = (l2_index >= 0);
    if (now_edge < ignore_until) begin
      l1_expected = 1'b1;
      l2_expected = 1'b1;
      l1_index    = -1;
      l2_index    = -1;
    end

    // L2 result of the older lookup, whose touches land at this edge
    if (l2_index >= 0) begin
      record = lookups[l2_index];
      if (!result_matches(record.l2, result_l2_hit, result_l2_taken, result_l2_slot,
                          result_l2_way, result_l2_target, result_l2_slots, record.l2_any_way)) begin
        fail($sformatf("L2 result for %h at edge %0d: hit %0d way %0d taken %0d slot %0d target %h slots %h, expected %s",
                       record.fetch, record.at_edge, result_l2_hit, result_l2_way, result_l2_taken,
                       result_l2_slot, result_l2_target, result_l2_slots, describe(record.l2)));
      end
      l1_touched = record.l1;
      l2_touched = record.l2;
      if (record.l1_any_way) l1_touched.way = {1'b0, record.l1_way_seen};
      if (record.l2_any_way) l2_touched.way = result_l2_way;
      model.touch_lookup(record.fetch, l1_touched, l2_touched);
      if (record.l1.hit || record.l2.hit) hits_seen++;
      lookups_checked++;
    end

    // L1 result of the younger lookup
    if (l1_index >= 0) begin
      record = lookups[l1_index];
      if (!result_matches(record.l1, result_l1_hit, result_l1_taken, result_l1_slot,
                          {1'b0, result_l1_way}, result_l1_target, result_l1_slots, record.l1_any_way)) begin
        fail($sformatf("L1 result for %h at edge %0d: hit %0d way %0d taken %0d slot %0d target %h slots %h, expected %s",
                       record.fetch, record.at_edge, result_l1_hit, result_l1_way, result_l1_taken,
                       result_l1_slot, result_l1_target, result_l1_slots, describe(record.l1)));
      end
      lookups[l1_index].l1_way_seen = result_l1_way;
    end
    while (lookups.size() > 0 && lookups[0].at_edge + L2_LATENCY <= now_edge) void'(lookups.pop_front());

    // Zero when idle, so that the banks merge by OR. The registers hold no
    // defined value before the first edge, which the reset then clears.
    if (!l1_expected && edge_count > 0) begin
      if (result_l1_hit !== 1'b0 || result_l1_taken !== 1'b0 ||
          result_l1_slot !== 2'b0 || result_l1_way !== 1'b0 || result_l1_target !== '0 || result_l1_slots !== '0) begin
        fail($sformatf("L1 result ports not zero without a result: hit %b taken %b slot %0d way %0d target %h slots %h",
                       result_l1_hit, result_l1_taken, result_l1_slot, result_l1_way, result_l1_target,
                       result_l1_slots));
      end
    end
    if (!l2_expected && edge_count > 0) begin
      if (result_l2_hit !== 1'b0 || result_l2_taken !== 1'b0 ||
          result_l2_slot !== 2'b0 || result_l2_way !== 2'b0 || result_l2_target !== '0 || result_l2_slots !== '0) begin
        fail($sformatf("L2 result ports not zero without a result: hit %b taken %b slot %0d way %0d target %h slots %h",
                       result_l2_hit, result_l2_taken, result_l2_slot, result_l2_way, result_l2_target,
                       result_l2_slots));
      end
    end

    // Update writes of the last edge, with their touches after the lookup's
    while (commits.size() > 0 && commits[0].commit_edge <= now_edge) begin
      commit(commits[0]);
      void'(commits.pop_front());
    end

    // Lookups that read the SRAMs at this edge, or met the memory test
    for (int index = 0; index < lookups.size(); index++) begin
      if (lookups[index].at_edge + 1 == now_edge) lookups[index] = expect_lookup(lookups[index], owner_lookup_q);
    end

    schedule(now_edge);
  end

  // ==========================================================================
  // SRAM accesses
  // ==========================================================================

  // Every SRAM enabled at an edge must match an access that the schedule
  // gives for it, with the same address and, for a write, the same word.
  function automatic string access_name(int macro, logic write, int address);
    string sram;
    string action;
    sram   = (macro == sram_access::MACRO_64X256) ? "L1 SRAM" : "L2 SRAM";
    action = write ? "write" : "read";
    return $sformatf("%s %s at address %0d", sram, action, address);
  endfunction

  always @(negedge clk) begin
    sram_access::access_t seen;
    due_t                 left [$];
    int                   found;
    if (sram_access::recording) begin
      left = due;
      foreach (sram_access::accesses[index]) begin
        seen  = sram_access::accesses[index];
        found = -1;
        for (int slot = 0; slot < left.size() && found < 0; slot++) begin
          if (left[slot].macro == seen.macro && left[slot].write == seen.write && left[slot].address == seen.address &&
              (!seen.write || left[slot].data == seen.data)) found = slot;
        end
        if (found >= 0) begin
          left.delete(found);
          accesses_checked++;
        end else if (seen.write) begin
          fail($sformatf("%s, data %h, at edge %0d, which the schedule does not give",
                         access_name(seen.macro, seen.write, seen.address), seen.data, edge_count));
        end else begin
          fail($sformatf("%s at edge %0d, which the schedule does not give",
                         access_name(seen.macro, seen.write, seen.address), edge_count));
        end
      end
      foreach (left[slot]) begin
        fail($sformatf("%s missing at edge %0d", access_name(left[slot].macro, left[slot].write, left[slot].address),
                       edge_count));
      end
      sram_access::accesses.delete();
    end
  end

  // ==========================================================================
  // Stimulus, one cycle a call, driven at the falling edge
  // ==========================================================================

  task automatic drive_idle();
    lookup_valid  = 1'b0;
    lookup_va     = va_high_of(random_pc());
    lookup_offset = 3'($urandom);
    update_valid  = 1'b0;
    update_set    = 8'($urandom);
    update_l1_tag = 19'($urandom);
    update_l2_tag = 19'($urandom);
    update_offset = 3'($urandom);
    update_kind   = 2'($urandom);
    update_taken  = 1'($urandom);
    update_region = 2'($urandom);
    update_target = 18'($urandom);
    bist_write    = 1'b0;
    bist_read     = 1'b0;
    bist_clear    = 1'b0;

    // Memory test commands without bist_active must change nothing. They
    // come from a shift register of their own, because any call of the
    // simulator's generator would change the traffic of the run.
    if (bist_noise && !bist_active) begin
      noise_state  = noise_state ^ (noise_state << 13);
      noise_state  = noise_state ^ (noise_state >> 17);
      noise_state  = noise_state ^ (noise_state << 5);
      bist_write   = noise_state[0];
      bist_read    = noise_state[1];
      bist_address = noise_state[9:2];
      bist_data    = noise_state[10];
      bist_expect  = noise_state[11];
    end
  endtask

  // Sets the inputs for the cycle that ends at the next rising edge, then waits for the falling edge
  task automatic cycle(input logic do_lookup, input pc_t fetch, input logic do_update, input update_t update);
    lookup_t record;
    drive_idle();
    if (do_lookup) begin
      lookup_valid   = 1'b1;
      lookup_va      = va_high_of(fetch);
      lookup_offset  = fetch[2:0];
      record         = '{default: '0};
      record.fetch   = fetch;
      record.at_edge = edge_count + 1;
      lookups.push_back(record);
    end
    if (do_update) begin
      update_valid  = 1'b1;
      update_set    = update.set;
      update_l1_tag = update.l1_tag;
      update_l2_tag = update.l2_tag;
      update_offset = update.offset;
      update_kind   = update.kind;
      update_taken  = update.taken;
      update_region = update.region;
      update_target = update.target;
      if (debug) $display("[%0d] update set %0d l1 tag %h l2 tag %h offset %0d kind %0d taken %0d region %0d target %h",
                          edge_count + 1, update.set, update.l1_tag, update.l2_tag, update.offset, update.kind,
                          update.taken, update.region, update.target);
    end
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    for (int index = 0; index < cycles; index++) cycle(1'b0, '0, 1'b0, '0);
  endtask

  task automatic lookup(pc_t fetch);
    cycle(1'b1, fetch, 1'b0, '0);
  endtask

  task automatic update(update_t value);
    cycle(1'b0, '0, 1'b1, value);
  endtask

  // Without lookups every queued update completes, and the last results arrive
  task automatic quiesce();
    int waited;
    idle(2);
    waited = 0;
    while (engine_busy() && waited < 200) begin
      idle(1);
      waited++;
    end
    if (engine_busy()) fail("update engine still busy after 200 idle cycles");
    idle(L2_LATENCY + 2);
  endtask

  // ==========================================================================
  // Memory test commands
  // ==========================================================================

  task automatic bist_command(logic write, logic read, int address, logic data, logic expect_value);
    drive_idle();
    bist_write   = write;
    bist_read    = read;
    bist_address = 8'(address);
    bist_data    = data;
    bist_expect  = expect_value;
    @(negedge clk);
  endtask

  task automatic bist_begin();
    bist_active = 1'b1;
    idle(2);
  endtask

  task automatic bist_end();
    idle(4);
    bist_active = 1'b0;
    idle(2);
  endtask

  task automatic clear_flags();
    drive_idle();
    bist_clear = 1'b1;
    @(negedge clk);
    idle(2);
  endtask

  // Writes zero to every word, as the controller does after reset
  task automatic clear_sweep();
    bist_begin();
    drive_idle();
    bist_clear = 1'b1;
    @(negedge clk);
    for (int address = 0; address < L2_SETS; address++) bist_command(1'b1, 1'b0, address, 1'b0, 1'b0);
    model.clear_contents();
    bist_end();
  endtask

  task automatic expect_flags(logic [SRAMS_PER_BANK-1:0] expected, string what);
    idle(6);
    if (bist_fail !== expected) fail($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Results due after the first reset edge are dropped by the bank
  task automatic bank_reset(int cycles);
    rst_n = 1'b0;
    lookups.delete();
    ignore_until = edge_count + 2;
    drive_idle();
    repeat (cycles) @(negedge clk);
    lookups.delete();
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Address pools
  // ==========================================================================

  // Blocks that share an L1 set and sit in distinct L2 sets
  function automatic pc_t conflict_pc(int l1_set, int l2_upper, int tag_seed);
    logic [VA_BITS-1:0] va;
    va = '0;
    va[SET_LSB +: L1_SET_BITS] = L1_SET_BITS'(l1_set);
    va[SET_LSB + L1_SET_BITS +: 2] = 2'(l2_upper);
    va[SET_LSB + L2_SET_BITS +: 16] = 16'(tag_seed * 40503 + 17);
    va[REGION_LSB +: 8] = 8'(tag_seed * 7 + 3);
    return va[VA_BITS-1:OFFSET_LSB];
  endfunction

  // Blocks that share an L2 set
  function automatic pc_t same_l2_pc(int l2_set, int tag_seed);
    logic [VA_BITS-1:0] va;
    va = '0;
    va[SET_LSB +: L2_SET_BITS] = L2_SET_BITS'(l2_set);
    va[SET_LSB + L2_SET_BITS +: 20] = 20'(tag_seed * 69069 + 5);
    return va[VA_BITS-1:OFFSET_LSB];
  endfunction

  function automatic pc_t target_near(pc_t pc, logic [1:0] region);
    pc_t target;
    target = {$urandom, $urandom};
    case (region)
      REGION_SAME: target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc);
      REGION_NEXT: target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc) + 1'b1;
      REGION_PREV: target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc) - 1'b1;
      default:     target[PC_BITS-1:REGION_LSB-OFFSET_LSB] = region_of(pc) + 28'd1000;
    endcase
    return target;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Every merge rule, with lookups after each step
  task automatic test_merge();
    pc_t block;
    pc_t target;
    block = same_l2_pc(37, 1);

    // Insert out of order, then overflow the four slots
    update(make_update({block_of(block), 3'd5}, KIND_DIRECT, 1'b1, target_near(block, REGION_SAME)));
    update(make_update({block_of(block), 3'd2}, KIND_COND, 1'b1, target_near(block, REGION_NEXT)));
    update(make_update({block_of(block), 3'd7}, KIND_INDIRECT, 1'b1, target_near(block, REGION_PREV)));
    quiesce();
    for (int offset = 0; offset < 8; offset++) lookup({block_of(block), 3'(offset)});
    quiesce();
    update(make_update({block_of(block), 3'd3}, KIND_COND, 1'b1, target_near(block, REGION_FAR)));
    update(make_update({block_of(block), 3'd0}, KIND_DIRECT, 1'b1, target_near(block, REGION_SAME)));
    quiesce();
    for (int offset = 0; offset < 8; offset++) lookup({block_of(block), 3'(offset)});

    // Bias down and up, saturating
    for (int step = 0; step < 4; step++) update(make_update({block_of(block), 3'd2}, KIND_COND, 1'b0, '0));
    quiesce();
    for (int offset = 0; offset < 4; offset++) lookup({block_of(block), 3'(offset)});
    for (int step = 0; step < 5; step++) update(make_update({block_of(block), 3'd2}, KIND_COND, 1'b1, target_near(block, REGION_NEXT)));
    quiesce();
    lookup({block_of(block), 3'd1});

    // Kind and target replaced when taken
    update(make_update({block_of(block), 3'd3}, KIND_DIRECT, 1'b1, target_near(block, REGION_PREV)));
    update(make_update({block_of(block), 3'd0}, KIND_INDIRECT, 1'b1, target_near(block, REGION_NEXT)));
    quiesce();
    for (int offset = 0; offset < 8; offset++) lookup({block_of(block), 3'(offset)});

    // Removal moves later slots up
    update(make_update({block_of(block), 3'd0}, KIND_EMPTY, 1'b0, '0));
    update(make_update({block_of(block), 3'd6}, KIND_EMPTY, 1'b0, '0));
    quiesce();
    for (int offset = 0; offset < 8; offset++) lookup({block_of(block), 3'(offset)});
    update(make_update({block_of(block), 3'd3}, KIND_EMPTY, 1'b0, '0));
    update(make_update({block_of(block), 3'd2}, KIND_EMPTY, 1'b0, '0));
    update(make_update({block_of(block), 3'd5}, KIND_EMPTY, 1'b0, '0));
    quiesce();
    for (int offset = 0; offset < 8; offset++) lookup({block_of(block), 3'(offset)});

    // Not taken without a match writes nothing
    update(make_update({block_of(block) + 43'd64, 3'd4}, KIND_COND, 1'b0, '0));
    update(make_update({block_of(block), 3'd1}, KIND_COND, 1'b0, '0));
    quiesce();
    lookup({block_of(block) + 43'd64, 3'd0});
    lookup({block_of(block), 3'd0});
    quiesce();

    // Every region code, formed target checked
    for (int region = 0; region < 4; region++) begin
      target = target_near(block, 2'(region));
      update(make_update({block_of(block) + 43'd256 * 43'(region + 1), 3'(region + 2)}, KIND_DIRECT, 1'b1, target));
    end
    quiesce();
    for (int region = 0; region < 4; region++) lookup({block_of(block) + 43'd256 * 43'(region + 1), 3'd0});
    quiesce();
  endtask

  // First invalid way, then the LRU and tree-PLRU victims, with lookups touching
  task automatic test_replacement();
    pc_t blocks [6];
    int  order [6];

    // L1: three blocks in one L1 set
    for (int index = 0; index < 3; index++) blocks[index] = conflict_pc(21, index, index + 11);
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 3; index++) begin
        update(make_update({block_of(blocks[(index + round) % 3]), 3'(index + 1)}, KIND_DIRECT, 1'b1,
                           target_near(blocks[index], REGION_SAME)));
        quiesce();
        for (int probe = 0; probe < 3; probe++) lookup(blocks[(probe + round) % 3]);
        quiesce();
      end
    end

    // L2: six blocks in one L2 set, touched in a shuffled order
    for (int index = 0; index < 6; index++) blocks[index] = same_l2_pc(200, index + 3);
    for (int index = 0; index < 6; index++) order[index] = index;
    for (int round = 0; round < 4; round++) begin
      order.shuffle();
      for (int index = 0; index < 6; index++) begin
        update(make_update({block_of(blocks[order[index]]), 3'(round)}, KIND_COND, 1'b1,
                           target_near(blocks[order[index]], REGION_NEXT)));
        quiesce();
        lookup(blocks[order[(index + 3) % 6]]);
        lookup(blocks[order[(index + 1) % 6]]);
        quiesce();
      end
    end

    // Refill and probe every block
    for (int index = 0; index < 4; index++) begin
      update(make_update({block_of(blocks[index]), 3'd7}, KIND_DIRECT, 1'b1, target_near(blocks[index], REGION_SAME)));
      quiesce();
    end
    for (int index = 0; index < 6; index++) lookup(blocks[index]);
    quiesce();
  endtask

  // A lookup hit in way 2 or 3 turns PLRU bit 2 to the other way of the pair, in
  // every L2 set. A write first points the bit at the looked-up way, and a touch
  // of way 0 afterwards sends the next victim into ways 2 and 3, where the bit decides.
  task automatic test_plru_paths();
    pc_t blocks [6];
    for (int way = 2; way < L2_WAYS; way++) begin
      clear_sweep();
      for (int set = 0; set < L2_SETS; set++) begin
        for (int index = 0; index < 5; index++) blocks[index] = same_l2_pc(set, index + 8 * way + 1000);
        fill_ways(blocks);
        update(make_update({block_of(blocks[5 - way]), 3'd4}, KIND_DIRECT, 1'b1,
                           target_near(blocks[5 - way], REGION_SAME)));
        quiesce();
        lookup(blocks[way]);
        quiesce();
        lookup(blocks[0]);
        quiesce();
        update(make_update({block_of(blocks[4]), 3'd1}, KIND_DIRECT, 1'b1, target_near(blocks[4], REGION_SAME)));
        quiesce();
        for (int index = 0; index < 5; index++) lookup(blocks[index]);
        quiesce();
      end
    end
  endtask

  // Four blocks of one L2 set written in turn take ways 0 to 3
  task automatic fill_ways(pc_t blocks [6]);
    for (int index = 0; index < L2_WAYS; index++) begin
      update(make_update({block_of(blocks[index]), 3'd1}, KIND_DIRECT, 1'b1, target_near(blocks[index], REGION_SAME)));
      quiesce();
    end
  endtask

  // Full sets in every L1 set: victims follow the lookup and write touches
  task automatic test_replace(int steps);
    pc_t blocks [64][6];
    for (int group = 0; group < 64; group++) begin
      // Five tags share an L2 set and all six share the L1 set
      for (int tag = 0; tag < 6; tag++) blocks[group][tag] = same_l2_pc(group + ((tag == 5) ? 64 * (1 + group % 3) : 0),
                                                                       group * 16 + tag + 900);
    end
    for (int step = 0; step < steps; step++) begin
      int   group;
      int   tag;
      int   kind;
      group = (step < 64) ? step : $urandom_range(0, 63);
      for (int probe = $urandom_range(0, 3); probe > 0; probe--) begin
        lookup({block_of(blocks[group][$urandom_range(0, 5)]), 3'($urandom)});
      end
      idle(6);
      tag  = $urandom_range(0, 5);
      kind = $urandom_range(0, 9);
      update(make_update({block_of(blocks[group][tag]), 3'($urandom)},
                         (kind == 0) ? KIND_EMPTY : (kind < 4) ? KIND_COND : KIND_DIRECT,
                         (kind == 0) ? 1'($urandom) : 1'($urandom_range(0, 3) != 0),
                         target_near(blocks[group][tag], 2'($urandom))));
      idle(14);
    end
    quiesce();
  endtask

  // Every L2 set: four tags in an order of its own, lookup passes, then fills
  // that evict by the touches. Tags sit on odd values of VA[19:16], eight to a region.
  function automatic pc_t sweep_pc(int tag, int set);
    logic [VA_BITS-1:0] va;
    va = '0;
    va[SET_LSB +: L2_SET_BITS]      = L2_SET_BITS'(set);
    va[SET_LSB + L2_SET_BITS +: 4]  = 4'(2 * (tag % 8) + 1);
    va[REGION_LSB +: 12]            = 12'(300 + tag / 8);
    va[OFFSET_LSB +: 3]             = 3'((set + tag) % 8);
    return va[VA_BITS-1:OFFSET_LSB];
  endfunction

  function automatic int sweep_order_tag(int set, int round);
    int order;
    int left [4];
    int pick;
    order = (set * 13) % 24;
    for (int tag = 0; tag < 4; tag++) left[tag] = tag;
    for (int step = 0; step <= round; step++) begin
      pick = order % (4 - step);
      order = order / (4 - step);
      if (step == round) return left[pick];
      for (int position = pick; position < 3 - step; position++) left[position] = left[position + 1];
    end
    return 0;
  endfunction

  // Trained taken and then not taken, in descending order, so the entries hit without a taken slot
  task automatic sweep_fill(int tags [L2_SETS]);
    pc_t pc;
    for (int set = 0; set < L2_SETS; set++) begin
      pc = sweep_pc(tags[set], set);
      update(make_update(pc, KIND_COND, 1'b1, target_near(pc, REGION_SAME)));
      idle(5);
    end
    for (int set = L2_SETS - 1; set >= 0; set--) begin
      update(make_update(sweep_pc(tags[set], set), KIND_COND, 1'b0, '0));
      idle(5);
    end
    quiesce();
  endtask

  task automatic sweep_fill_tag(int tag);
    int tags [L2_SETS];
    for (int set = 0; set < L2_SETS; set++) tags[set] = tag;
    sweep_fill(tags);
  endtask

  task automatic sweep_pass(int tag);
    pc_t pc;
    for (int set = 0; set < L2_SETS; set++) begin
      pc = sweep_pc(tag, set);
      lookup({block_of(pc), 3'd0});
    end
    quiesce();
  endtask

  // The last L1 touch before a fill lands in the given way, so a set that takes
  // touches meant for other sets picks another victim
  task automatic sweep_marker(int way);
    level_result_t found;
    pc_t           pc;
    for (int tag = 0; tag < 13; tag++) begin
      for (int set = L2_SETS - 1; set >= 0; set--) begin
        pc    = sweep_pc(tag, set);
        found = model.lookup_l1({block_of(pc), 3'd0});
        if (found.hit && int'(found.way) == way) begin
          lookup({block_of(pc), 3'd0});
          quiesce();
          return;
        end
      end
    end
    fail($sformatf("no sweep entry in L1 way %0d", way));
  endtask

  task automatic test_sweep();
    int tags [L2_SETS];
    for (int round = 0; round < 4; round++) begin
      for (int set = 0; set < L2_SETS; set++) tags[set] = sweep_order_tag(set, round);
      sweep_fill(tags);
    end
    sweep_pass(2);
    sweep_pass(0);
    sweep_pass(3);
    sweep_pass(1);
    sweep_pass(2);
    sweep_marker(0);
    sweep_fill_tag(4);
    sweep_pass(4);
    sweep_pass(2);
    sweep_marker(1);
    sweep_fill_tag(5);
    sweep_pass(0);
    sweep_pass(5);
    sweep_pass(1);
    sweep_marker(0);
    sweep_fill_tag(6);
    sweep_pass(3);
    sweep_pass(6);
    sweep_pass(4);
    sweep_marker(1);
    for (int tag = 8; tag < 13; tag++) sweep_fill_tag(tag);
    for (int tag = 12; tag >= 8; tag--) sweep_pass(tag);
  endtask

  // Exact result latency, back-to-back lookups, results in order
  task automatic test_stream();
    pc_t blocks [16];
    for (int index = 0; index < 16; index++) begin
      blocks[index] = same_l2_pc(56 + index % 8 + 64 * (index / 8), index + 500);
      update(make_update({block_of(blocks[index]), 3'($urandom_range(0, 7))}, KIND_DIRECT, 1'b1,
                         target_near(blocks[index], 2'($urandom))));
      quiesce();
    end
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 0; index < 16; index++) lookup({block_of(blocks[$urandom_range(0, 15)]), 3'($urandom)});
    end
    quiesce();
  endtask

  // Reads and writes that meet: a lookup between an update's read and write, two updates to one set
  task automatic test_meet();
    pc_t block;
    pc_t other;
    pc_t neighbour;
    for (int gap = 0; gap < 6; gap++) begin
      for (int run = 1; run < 5; run++) begin
        block     = same_l2_pc(gap * 4 + run - 1, gap * 8 + run);
        other     = same_l2_pc(gap * 4 + run - 1, gap * 8 + run + 100);
        neighbour = same_l2_pc(32 + gap * 4 + run - 1, gap * 8 + run + 200);
        update(make_update({block_of(block), 3'd6}, KIND_DIRECT, 1'b1, target_near(block, REGION_SAME)));
        quiesce();

        // Two updates to one entry and one to a second tag of the set
        update(make_update({block_of(block), 3'd1}, KIND_COND, 1'b1, target_near(block, REGION_NEXT)));
        update(make_update({block_of(block), 3'd3}, KIND_DIRECT, 1'b1, target_near(block, REGION_PREV)));
        update(make_update({block_of(other), 3'd2}, KIND_DIRECT, 1'b1, target_near(other, REGION_SAME)));
        idle(gap);
        for (int index = 0; index < run; index++) lookup((index % 2 == 0) ? block : neighbour);
        idle(1);
        for (int index = 0; index < run; index++) lookup((index % 2 == 0) ? other : block);
        idle(1);
        lookup(neighbour);
        lookup(block);
        quiesce();
        lookup(block);
        lookup(other);
        lookup(neighbour);
        quiesce();
      end
    end

    // A lookup of an empty set that reads between an update's read and write
    // must not move the way that the update touches. The written way 3 leaves
    // the victim at way 0, a touch of way 0 would move it to way 2.
    for (int gap = 0; gap < 4; gap++) begin
      pc_t blocks [6];
      for (int index = 0; index < 5; index++) blocks[index] = same_l2_pc(140 + gap, index + 600 + 8 * gap);
      fill_ways(blocks);
      update(make_update({block_of(blocks[3]), 3'd5}, KIND_COND, 1'b1, target_near(blocks[3], REGION_NEXT)));
      idle(gap);
      lookup(same_l2_pc(210 + gap, 700 + gap));
      quiesce();
      update(make_update({block_of(blocks[4]), 3'd1}, KIND_DIRECT, 1'b1, target_near(blocks[4], REGION_SAME)));
      quiesce();
      for (int index = 0; index < 5; index++) lookup(blocks[index]);
      quiesce();
    end
  endtask

  // A full queue drops the newest command; the queued ones apply in order
  task automatic test_drop();
    pc_t    busy;
    pc_t    blocks [10];
    longint drops_before;
    int     kept;
    busy = random_pc();
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 10; index++) blocks[index] = same_l2_pc(round * 50 + index, round * 10 + index);

      // Lookups every cycle leave the SRAMs no idle cycle
      drops_before = drop_pulses;
      lookup(busy);
      lookup(busy);
      for (int index = 0; index < 10; index++) begin
        cycle(1'b1, busy, 1'b1, make_update({block_of(blocks[index]), 3'd4}, KIND_DIRECT, 1'b1,
                                            target_near(blocks[index], REGION_SAME)));
      end
      for (int index = 0; index < 8; index++) lookup(blocks[index % 10]);
      for (int index = 0; index < 20; index++) lookup(busy);
      kept = 10 - int'(drop_pulses - drops_before);
      $display("queue under lookups kept %0d of 10 updates", kept);
      if (kept != 4) fail($sformatf("queue of four under lookups kept %0d of 10 updates", kept));
      quiesce();
      for (int index = 0; index < 10; index++) lookup(blocks[index]);
      quiesce();
    end
  endtask

  // Memory test commands: backgrounds, compare flags, L1 range, lookups and updates held
  task automatic test_bist();
    pc_t         ones_l1;
    pc_t         ones_l2;
    pc_t         block;
    logic [VA_BITS-1:0] va;
    update_t     held;

    // Cleared words read against background 0 leave every flag low
    bist_begin();
    for (int address = 0; address < L2_SETS; address++) bist_command(1'b0, 1'b1, address, 1'b0, 1'b0);
    expect_flags('0, "reads of the cleared words");

    // All-ones background reaches every bit
    for (int address = 0; address < L2_SETS; address++) bist_command(1'b1, 1'b0, address, 1'b1, 1'b0);
    for (int address = 0; address < L2_SETS; address++) bist_command(1'b0, 1'b1, address, 1'b0, 1'b1);
    expect_flags('0, "reads of background 1");
    for (int address = L1_SETS; address < L2_SETS; address++) bist_command(1'b1, 1'b0, address, 1'b0, 1'b0);
    for (int address = 0; address < L1_SETS; address++) bist_command(1'b0, 1'b1, address, 1'b0, 1'b1);
    expect_flags('0, "L1 kept its words while the upper addresses were written");
    for (int address = L1_SETS; address < L2_SETS; address++) bist_command(1'b0, 1'b1, address, 1'b0, 1'b0);
    expect_flags('0, "reads of background 0 above the L1 range");
    bist_command(1'b0, 1'b1, 100, 1'b0, 1'b1);
    expect_flags(5'b01111, "L2 mismatch above the L1 range");
    bist_command(1'b0, 1'b1, 101, 1'b0, 1'b0);
    expect_flags(5'b01111, "flags are sticky");
    clear_flags();
    expect_flags('0, "flags cleared");
    bist_command(1'b0, 1'b1, 10, 1'b0, 1'b0);
    expect_flags(5'b11111, "mismatch in every SRAM");
    clear_flags();
    for (int address = L1_SETS; address < L2_SETS; address++) bist_command(1'b1, 1'b0, address, 1'b1, 1'b0);
    for (int set = 0; set < L1_SETS; set++) begin
      for (int way = 0; way < L1_WAYS; way++) model.l1[0][set][way] = '1;
    end
    for (int set = 0; set < L2_SETS; set++) begin
      for (int way = 0; way < L2_WAYS; way++) model.l2[0][set][way] = '1;
    end
    bist_end();

    // Lookups read all-ones words: valid, tag all ones, every slot field ones
    va = '0;
    va[L1_TAG_LSB +: TAG_BITS] = '1;
    ones_l1 = va[VA_BITS-1:OFFSET_LSB];
    va = '0;
    va[L2_TAG_LSB +: TAG_BITS] = '1;
    ones_l2 = va[VA_BITS-1:OFFSET_LSB];
    lookup(ones_l1);
    lookup(ones_l2);
    lookup({block_of(ones_l2), 3'd7});
    lookup(random_pc());
    quiesce();
    clear_sweep();

    // One SRAM at a time differs from the background
    for (int way = 0; way < L2_WAYS; way++) begin
      update(make_update({block_of(same_l2_pc(7, way + 30)), 3'd1}, KIND_DIRECT, 1'b1, '0));
      quiesce();
    end
    bist_begin();
    bist_command(1'b0, 1'b1, 7, 1'b0, 1'b0);
    expect_flags(5'b11111, "four L2 ways and L1 written at address 7");
    clear_flags();
    bist_end();
    clear_sweep();
    update(make_update({block_of(same_l2_pc(71, 1)), 3'd1}, KIND_DIRECT, 1'b1, '0));
    quiesce();
    update(make_update({block_of(same_l2_pc(71, 2)), 3'd1}, KIND_DIRECT, 1'b1, '0));
    quiesce();
    update(make_update({block_of(same_l2_pc(7, 3)), 3'd1}, KIND_DIRECT, 1'b1, '0));
    quiesce();
    bist_begin();
    bist_command(1'b0, 1'b1, 71, 1'b0, 1'b0);
    expect_flags(5'b00011, "ways 0 and 1 at address 71");
    bist_command(1'b0, 1'b1, 7, 1'b0, 1'b0);
    expect_flags(5'b10011, "L1 at address 7 joins the flags");
    clear_flags();
    bist_end();
    clear_sweep();

    // Lookups miss while the SRAMs are held, updates wait
    block = random_pc();
    update(make_update({block_of(block), 3'd2}, KIND_DIRECT, 1'b1, target_near(block, REGION_SAME)));
    quiesce();
    bist_begin();
    for (int index = 0; index < 8; index++) lookup(block);
    held = make_update({block_of(block), 3'd5}, KIND_COND, 1'b1, target_near(block, REGION_NEXT));
    update(held);
    idle(30);
    for (int index = 0; index < 8; index++) lookup({block_of(block), 3'(index)});
    for (int address = 0; address < L2_SETS; address++) bist_command(1'b1, 1'b0, address, 1'b0, 1'b0);
    model.clear_contents();
    bist_end();
    quiesce();
    lookup(block);
    lookup({block_of(block), 3'd3});
    quiesce();

    // An update that meets the rise of bist_active is written before it or read again after it
    for (int offset = 0; offset < 8; offset++) begin
      pc_t straddle;
      straddle = same_l2_pc(150 + offset, offset + 60);
      update(make_update({block_of(straddle), 3'd1}, KIND_DIRECT, 1'b1, target_near(straddle, REGION_SAME)));
      update(make_update({block_of(straddle), 3'd4}, KIND_DIRECT, 1'b1, target_near(straddle, REGION_SAME)));
      quiesce();
      update(make_update({block_of(straddle), 3'd6}, KIND_COND, 1'b1, target_near(straddle, REGION_PREV)));
      idle(offset);
      bist_active = 1'b1;
      idle(2);
      for (int address = 0; address < L2_SETS; address++) bist_command(1'b1, 1'b0, address, 1'b0, 1'b0);
      model.clear_contents();
      bist_active = 1'b0;
      idle(QUIET_CYCLES);
      lookup(straddle);
      lookup({block_of(straddle), 3'd5});
      quiesce();
    end
  endtask

  // Reset in mid-traffic: outputs quiet, queue emptied, replacement state back to 0
  task automatic test_reset();
    pc_t blocks [4];
    for (int index = 0; index < 4; index++) blocks[index] = conflict_pc(33, index, index + 70);

    // L1 set with both ways valid, state pointing at way 1
    update(make_update({block_of(blocks[0]), 3'd2}, KIND_DIRECT, 1'b1, '0));
    quiesce();
    update(make_update({block_of(blocks[1]), 3'd2}, KIND_DIRECT, 1'b1, '0));
    quiesce();
    lookup(blocks[0]);
    quiesce();

    // Reset in the middle of lookups
    for (int index = 0; index < 6; index++) lookup(blocks[index % 2]);
    bank_reset(4);
    for (int set = 0; set < L1_SETS; set++) model.l1_lru[0][set] = 1'b0;
    for (int set = 0; set < L2_SETS; set++) model.l2_plru[0][set] = 3'b000;

    // First cycle after reset takes a lookup; a new block then evicts way 0
    lookup(blocks[3]);
    quiesce();
    update(make_update({block_of(blocks[2]), 3'd2}, KIND_DIRECT, 1'b1, '0));
    quiesce();
    for (int index = 0; index < 3; index++) lookup(blocks[index]);
    quiesce();

    // Reset with updates queued behind lookups: none is applied after reset
    for (int index = 0; index < 3; index++) begin
      cycle(1'b1, blocks[3], 1'b1, make_update({block_of(same_l2_pc(222 - index, index)), 3'd3}, KIND_DIRECT, 1'b1, '0));
    end
    lookup(blocks[3]);
    bank_reset(3);
    for (int set = 0; set < L1_SETS; set++) model.l1_lru[0][set] = 1'b0;
    for (int set = 0; set < L2_SETS; set++) model.l2_plru[0][set] = 3'b000;
    update(make_update({block_of(same_l2_pc(5, 9)), 3'd3}, KIND_DIRECT, 1'b1, '0));
    quiesce();
    for (int index = 0; index < 3; index++) lookup(same_l2_pc(222 - index, index));
    lookup(same_l2_pc(5, 9));
    quiesce();
  endtask

  // One update, paced so that the queue never fills
  task automatic train(update_t value);
    update(value);
    idle(4);
  endtask

  function automatic update_t slot_update(pc_t block, int offset, logic [1:0] kind, logic taken, logic [1:0] region,
                                          logic [LOW_TARGET_BITS-1:0] target);
    update_t value;
    value        = make_update({block_of(block), 3'(offset)}, kind, taken, '0);
    value.region = region;
    value.target = target;
    return value;
  endfunction

  task automatic lookup_offsets(pc_t blocks [L2_WAYS]);
    foreach (blocks[index]) begin
      for (int offset = 0; offset < 8; offset++) lookup({block_of(blocks[index]), 3'(offset)});
    end
    quiesce();
  endtask

  // Every slot field in every way of both levels. Over six rounds each way and
  // slot position takes every region code and kind and both values of each
  // offset and target bit, and lookups from every fetch offset put the first
  // taken slot before, at and after it. The same slots then take every merge
  // rule, which the write check compares word by word.
  task automatic test_fields();
    int                         offsets [6][SLOTS] = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{3, 4, 6, 7},
                                                       '{0, 1, 4, 5}, '{2, 3, 5, 6}, '{1, 2, 4, 7}};
    logic [LOW_TARGET_BITS-1:0] targets [L2_WAYS][SLOTS];
    pc_t                        blocks [L2_WAYS];
    int                         set;
    int                         spare;
    int                         slot;
    logic [1:0]                 kind;

    for (int round = 0; round < 6; round++) begin
      set = 96 + 17 * round;
      for (int way = 0; way < L2_WAYS; way++) blocks[way] = same_l2_pc(set, 7000 + 10 * round + way);

      // Ways 0 to 3 of L2 in turn; L1 keeps the last two, in ways 0 and 1
      for (int way = 0; way < L2_WAYS; way++) begin
        for (int step = 0; step < SLOTS; step++) begin
          slot = (3 * step + round + way) % SLOTS;
          if (round % 2 == 0) targets[way][slot] = LOW_TARGET_BITS'($urandom);
          else targets[way][slot] = ~targets[way][slot];
          train(slot_update(blocks[way], offsets[(round + way) % 6][slot], 2'(1 + (round + 2 * way + slot) % 3), 1'b1,
                            2'((round + way + slot) % 4), targets[way][slot]));
        end
      end
      lookup_offsets(blocks);

      // Conditional slots turned not taken
      for (int way = 0; way < L2_WAYS; way++) begin
        for (slot = 0; slot < SLOTS; slot++) begin
          if ((round + 2 * way + slot) % 3 == 0) begin
            train(slot_update(blocks[way], offsets[(round + way) % 6][slot], KIND_COND, 1'b0, '0, '0));
          end
        end
      end
      lookup_offsets(blocks);

      // Each merge rule on each slot, and updates at a free offset that write nothing
      for (int way = 0; way < L2_WAYS; way++) begin
        spare = 0;
        while (spare == offsets[(round + way) % 6][0] || spare == offsets[(round + way) % 6][1] ||
               spare == offsets[(round + way) % 6][2] || spare == offsets[(round + way) % 6][3]) spare++;
        for (slot = 0; slot < SLOTS; slot++) begin
          int offset;
          offset = offsets[(round + way) % 6][slot];
          for (int step = 0; step < 3; step++) train(slot_update(blocks[way], offset, KIND_COND, 1'b0, '0, '0));
          for (int step = 0; step < 4; step++) begin
            train(slot_update(blocks[way], offset, KIND_COND, 1'b1, 2'(step), LOW_TARGET_BITS'($urandom)));
          end
          kind = (slot % 2 == 0) ? KIND_DIRECT : KIND_INDIRECT;
          train(slot_update(blocks[way], offset, kind, 1'b1, 2'(slot), LOW_TARGET_BITS'($urandom)));
          train(slot_update(blocks[way], offset, kind, 1'b0, '0, '0));
          train(slot_update(blocks[way], offset, KIND_EMPTY, 1'b0, '0, '0));
          train(slot_update(blocks[way], offset, KIND_EMPTY, 1'b1, '0, '0));
          train(slot_update(blocks[way], offset, kind, 1'b1, 2'(3 - slot), LOW_TARGET_BITS'($urandom)));
          train(slot_update(blocks[way], spare, KIND_COND, 1'b0, '0, '0));
          train(slot_update(blocks[way], spare, KIND_EMPTY, 1'b1, '0, '0));
          train(slot_update(blocks[way], spare, KIND_DIRECT, 1'b0, '0, '0));
        end
      end
      lookup_offsets(blocks);

      // Inserts into four full slots, at every free offset in turn
      for (int way = 0; way < L2_WAYS; way++) begin
        for (int offset = 7; offset >= 0; offset--) begin
          train(slot_update(blocks[way], offset, KIND_DIRECT, 1'b1, 2'(offset), LOW_TARGET_BITS'($urandom)));
        end
      end
      lookup_offsets(blocks);
    end
  endtask

  // The queue takes a command at the edge where its head leaves, also when
  // full, and drops it when full without a leaving head. Lookups hold the
  // queue, one free cycle lets the head read, and the new command meets the
  // head's write with or without a lookup in its cycle. A head that writes
  // nothing leaves without a free cycle.
  task automatic test_queue();
    pc_t     busy;
    pc_t     blocks [5];
    update_t value;
    busy = same_l2_pc(250, 9000);
    for (int count = 1; count <= 4; count++) begin
      for (int meet = 0; meet < 4; meet++) begin
        for (int index = 0; index < 5; index++) blocks[index] = same_l2_pc(count * 8 + meet, 9100 + 10 * index + meet);
        lookup(busy);
        for (int index = 0; index < count; index++) begin
          if (meet >= 2 && index == 0) value = make_update({block_of(blocks[index]), 3'd5}, KIND_COND, 1'b0, '0);
          else value = make_update({block_of(blocks[index]), 3'(index)}, KIND_DIRECT, 1'b1,
                                   target_near(blocks[index], 2'(index)));
          cycle(1'b1, busy, 1'b1, value);
        end
        lookup(busy);
        lookup(busy);
        idle(1);
        while (step != STEP_MERGE) lookup(busy);
        cycle(meet % 2 == 1, busy, 1'b1, make_update({block_of(blocks[4]), 3'd6}, KIND_INDIRECT, 1'b1,
                                                     target_near(blocks[4], REGION_NEXT)));
        for (int index = 0; index < 6; index++) lookup(busy);
        quiesce();
        for (int index = 0; index < 5; index++) lookup(blocks[index]);
        quiesce();
      end
    end
  endtask

  // Every L2 set, both touch sources and every way. Two lookups set the tree so
  // that the touch of the way under test changes each bit that it owns and the
  // other pair's bit differs from what a touch of the wrong pair would write.
  // Two allocations then read the victim pair with the other pair's bit, and
  // the touched pair's bit. Sets are taken in pairs, so a touch that also
  // reaches the other set of the pair shows there.
  task automatic test_plru_sets();
    int  setup [L2_WAYS][2] = '{'{1, 3}, '{0, 2}, '{3, 1}, '{2, 0}};
    pc_t resident [2][L2_WAYS];
    pc_t fresh [2][2];
    int  sets [2];
    int  serial;
    clear_sweep();
    serial = 0;
    for (int first = 0; first < L2_SETS / 2; first++) begin
      sets[0] = first;
      sets[1] = first + L2_SETS / 2;
      for (int way = 0; way < L2_WAYS; way++) begin
        for (int pair = 0; pair < 2; pair++) begin
          resident[pair][way] = same_l2_pc(sets[pair], 11000 + serial);
          serial++;
          train(make_update({block_of(resident[pair][way]), 3'd1}, KIND_DIRECT, 1'b1,
                            target_near(resident[pair][way], REGION_SAME)));
        end
      end
      quiesce();
      for (int source = 0; source < 2; source++) begin
        for (int way = 0; way < L2_WAYS; way++) begin
          for (int pair = 0; pair < 2; pair++) begin
            for (int index = 0; index < L2_WAYS; index++) lookup(resident[pair][index]);
          end
          for (int pair = 0; pair < 2; pair++) lookup(resident[pair][setup[way][0]]);
          for (int pair = 0; pair < 2; pair++) lookup(resident[pair][setup[way][1]]);
          for (int pair = 0; pair < 2; pair++) begin
            if (source == 0) lookup(resident[pair][way]);
            else train(make_update({block_of(resident[pair][way]), 3'd1}, KIND_DIRECT, 1'b1,
                                   target_near(resident[pair][way], REGION_SAME)));
          end
          idle(2);
          for (int step = 0; step < 2; step++) begin
            for (int pair = 0; pair < 2; pair++) begin
              fresh[pair][step] = same_l2_pc(sets[pair], 11000 + serial);
              serial++;
              train(make_update({block_of(fresh[pair][step]), 3'd1}, KIND_DIRECT, 1'b1,
                                target_near(fresh[pair][step], REGION_SAME)));
            end
          end
          quiesce();

          // The model names the ways that the new blocks took
          for (int pair = 0; pair < 2; pair++) begin
            for (int step = 0; step < 2; step++) begin
              for (int index = 0; index < L2_WAYS; index++) begin
                if (model.l2[0][sets[pair]][index].valid &&
                    model.l2[0][sets[pair]][index].tag == l2_tag(va_of(fresh[pair][step]))) begin
                  resident[pair][index] = fresh[pair][step];
                end
              end
            end
          end
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        for (int index = 0; index < L2_WAYS; index++) lookup(resident[pair][index]);
      end
      quiesce();
    end
  endtask

  // Every L1 set, both touch sources and both ways. A lookup of the other way
  // points the LRU bit at the way under test, its touch turns it back, and the
  // allocation after it must take the other way. Sets are taken in pairs.
  task automatic test_lru_sets();
    pc_t resident [2][L1_WAYS];
    pc_t fresh [2];
    int  sets [2];
    int  serial;
    clear_sweep();
    serial = 0;
    for (int first = 0; first < L1_SETS / 2; first++) begin
      sets[0] = first;
      sets[1] = first + L1_SETS / 2;
      for (int way = 0; way < L1_WAYS; way++) begin
        for (int pair = 0; pair < 2; pair++) begin
          resident[pair][way] = conflict_pc(sets[pair], serial % 4, 12000 + serial);
          serial++;
          train(make_update({block_of(resident[pair][way]), 3'd2}, KIND_DIRECT, 1'b1,
                            target_near(resident[pair][way], REGION_PREV)));
        end
      end
      quiesce();
      for (int source = 0; source < 2; source++) begin
        for (int way = 0; way < L1_WAYS; way++) begin
          for (int pair = 0; pair < 2; pair++) begin
            for (int index = 0; index < L1_WAYS; index++) lookup(resident[pair][index]);
          end
          for (int pair = 0; pair < 2; pair++) lookup(resident[pair][1 - way]);
          for (int pair = 0; pair < 2; pair++) begin
            if (source == 0) lookup(resident[pair][way]);
            else train(make_update({block_of(resident[pair][way]), 3'd2}, KIND_DIRECT, 1'b1,
                                   target_near(resident[pair][way], REGION_PREV)));
          end
          idle(2);
          for (int pair = 0; pair < 2; pair++) begin
            fresh[pair] = conflict_pc(sets[pair], serial % 4, 12000 + serial);
            serial++;
            train(make_update({block_of(fresh[pair]), 3'd2}, KIND_DIRECT, 1'b1, target_near(fresh[pair], REGION_PREV)));
          end
          quiesce();
          for (int pair = 0; pair < 2; pair++) begin
            for (int index = 0; index < L1_WAYS; index++) begin
              if (model.l1[0][sets[pair]][index].valid &&
                  model.l1[0][sets[pair]][index].tag == l1_tag(va_of(fresh[pair]))) begin
                resident[pair][index] = fresh[pair];
              end
            end
          end
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        for (int index = 0; index < L1_WAYS; index++) lookup(resident[pair][index]);
      end
      quiesce();
    end
  endtask

  // Random lookups and updates on a pool that never overfills a set. Every
  // other block of 400 cycles also drives random memory test writes, reads,
  // addresses and data with bist_active low, which the result and SRAM checks
  // must not see and which must leave the fail flags as they were.
  task automatic test_random(int cycles);
    pc_t                       pool [24];
    logic [SRAMS_PER_BANK-1:0] flags;
    for (int index = 0; index < 12; index++) begin
      pool[2*index]     = conflict_pc(index * 5 + 1, 0, index + 200);
      pool[2*index + 1] = conflict_pc(index * 5 + 1, 1 + index % 3, index + 300);
    end
    flags = bist_fail;
    for (int step = 0; step < cycles; step++) begin
      logic    do_lookup;
      logic    do_update;
      pc_t     block;
      logic [1:0] kind;
      do_lookup = ($urandom_range(0, 99) < 60);
      do_update = ($urandom_range(0, 99) < 25);
      block = pool[$urandom_range(0, 23)];
      kind  = 2'($urandom_range(0, 3));
      bist_noise = ((step / 400) % 2 == 0);
      cycle(do_lookup, {block_of(pool[$urandom_range(0, 23)]), 3'($urandom)}, do_update,
            make_update({block_of(block), 3'($urandom)}, kind, 1'($urandom_range(0, 3) != 0),
                        target_near(block, 2'($urandom))));
      if (bist_fail !== flags) fail($sformatf("bist_fail %b without bist_active, expected %b", bist_fail, flags));
      if (step % 400 == 399) quiesce();
    end
    quiesce();
    bist_noise = 1'b1;
    for (int index = 0; index < 24; index++) lookup(pool[index]);
    quiesce();
    bist_noise = 1'b0;
    idle(2);
    if (bist_fail !== flags) fail($sformatf("bist_fail %b after the random traffic, expected %b", bist_fail, flags));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    longint limit_ns;
    error_count      = 0;
    drop_pulses      = 0;
    lookups_checked  = 0;
    hits_seen        = 0;
    accesses_checked = 0;
    ignore_until    = 0;
    model           = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    noise_state = 32'(seed) * 32'd2654435761 + 32'd1;

    rst_n        = 1'b0;
    bist_active  = 1'b0;
    bist_address = '0;
    bist_data    = 1'b0;
    bist_expect  = 1'b0;
    drive_idle();
    repeat (4) @(negedge clk);

    // SRAM accesses are judged from the first edge after the reset
    sram_access::accesses.delete();
    sram_access::recording = 1'b1;
    rst_n = 1'b1;
    clear_sweep();
    quiesce();

    case (test_name)
      "merge":   begin test_fields(); test_merge(); test_replacement(); end
      "replace": begin test_lru_sets(); test_replace(900); end
      "sweep":   begin test_sweep(); test_plru_paths(); test_plru_sets(); end
      "meet":    begin test_stream(); test_meet(); end
      "drop":    begin test_drop(); test_queue(); end
      "bist":   test_bist();
      "reset":  test_reset();
      "random": test_random(12000);
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    idle(10);
    $display("FIGURE cycles %0d", edge_count);
    $display("lookups checked %0d, hits %0d, drops %0d, SRAM accesses checked %0d", lookups_checked, hits_seen,
             drop_pulses, accesses_checked);
    if (lookups_checked == 0) fail("no lookup was checked");
    if (accesses_checked == 0) fail("no SRAM access was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("BENCH FAIL watchdog at edge %0d", edge_count);
    $finish;
  end

endmodule
