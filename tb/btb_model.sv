// ============================================================================
// btb_model.sv
// Reference model of the BTB tables and prediction rules
// ============================================================================

package btb_model;

  import btb_pkg::*;

  typedef logic [PC_BITS-1:0]    pc_t;
  typedef logic [BLOCK_BITS-1:0] block_t;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    block_t     block;
    logic [2:0] offset;
    logic [1:0] kind;
    pc_t        target;
  } micro_entry_t;

  typedef struct packed {
    logic                   hit;
    logic                   taken;
    logic [1:0]             slot;
    logic [1:0]             way;
    pc_t                    target;
    logic [RESULT_SLOT_BITS-1:0] slots;
  } level_result_t;

  typedef struct packed {
    logic [2:0] end_offset;
    logic       taken;
    logic [1:0] kind;
    logic       far_target;
    pc_t        next;
  } choice_t;

  typedef struct packed {
    pc_t                         start;
    logic                        micro_hit;
    logic [3:0]                  micro_index;
    micro_entry_t                micro;
    level_result_t               l1;
    level_result_t               l2;
    choice_t                     choice;
    logic [1:0]                  source;
    logic                        l1_override;
    logic                        l2_override;
    meta_t                       meta;
    logic [RESULT_SLOT_BITS-1:0] slots;
  } prediction_t;

  typedef struct packed {
    longint   at_edge;
    resolve_t resolve;
  } micro_match_t;

  typedef struct packed {
    logic [L2_SET_BITS-1:0]     set;
    logic [TAG_BITS-1:0]        l1_tag;
    logic [TAG_BITS-1:0]        l2_tag;
    logic [2:0]                 offset;
    logic [1:0]                 kind;
    logic                       taken;
    logic [1:0]                 region;
    logic [LOW_TARGET_BITS-1:0] target;
  } update_t;

  // ==========================================================================
  // Address fields
  // ==========================================================================

  function automatic logic [VA_BITS-1:0] va_of(pc_t pc);
    return {pc, 2'b00};
  endfunction

  function automatic block_t block_of(pc_t pc);
    return pc[PC_BITS-1:3];
  endfunction

  function automatic int bank_of(pc_t pc);
    logic [VA_BITS-1:0] va;
    va = va_of(pc);
    return int'(va[BLOCK_LSB +: BANK_BITS]);
  endfunction

  function automatic int l1_set_of(pc_t pc);
    logic [VA_BITS-1:0] va;
    va = va_of(pc);
    return int'(va[SET_LSB +: L1_SET_BITS]);
  endfunction

  function automatic int l2_set_of(pc_t pc);
    logic [VA_BITS-1:0] va;
    va = va_of(pc);
    return int'(va[SET_LSB +: L2_SET_BITS]);
  endfunction

  function automatic pc_t sequential_of(pc_t pc);
    return {block_of(pc) + 1'b1, 3'b000};
  endfunction

  function automatic logic [REGION_BITS-1:0] region_of(pc_t pc);
    return pc[PC_BITS-1:REGION_LSB-OFFSET_LSB];
  endfunction

  function automatic logic [1:0] region_code(pc_t pc, pc_t target);
    logic [REGION_BITS-1:0] from;
    logic [REGION_BITS-1:0] to;
    from = region_of(pc);
    to   = region_of(target);
    if (to == from) return REGION_SAME;
    if (to == from + 1'b1) return REGION_NEXT;
    if (to == from - 1'b1) return REGION_PREV;
    return REGION_FAR;
  endfunction

  function automatic pc_t form_target(pc_t fetch, slot_t slot);
    logic [REGION_BITS-1:0] region;
    region = region_of(fetch);
    case (slot.region)
      REGION_NEXT: region = region + 1'b1;
      REGION_PREV: region = region - 1'b1;
      default:     region = region;
    endcase
    return {region, slot.target};
  endfunction

  function automatic logic slot_taken(slot_t slot);
    case (slot.kind)
      KIND_COND:     return slot.bias[1];
      KIND_DIRECT:   return 1'b1;
      KIND_INDIRECT: return 1'b1;
      default:       return 1'b0;
    endcase
  endfunction

  function automatic slot_t slot_at(logic [RESULT_SLOT_BITS-1:0] slots, int index);
    return slots[index*SLOT_BITS +: SLOT_BITS];
  endfunction

  function automatic update_t update_of(resolve_t resolve);
    update_t update;
    logic [VA_BITS-1:0] va;
    va = va_of(resolve.pc);
    update.set    = va[SET_LSB +: L2_SET_BITS];
    update.l1_tag = l1_tag(va);
    update.l2_tag = l2_tag(va);
    update.offset = resolve.pc[2:0];
    update.kind   = resolve.kind;
    update.taken  = resolve.taken;
    update.region = region_code(resolve.pc, resolve.target);
    update.target = resolve.target[LOW_TARGET_BITS-1:0];
    return update;
  endfunction

  // ==========================================================================
  // Level search
  // ==========================================================================

  function automatic level_result_t search(entry_t [L2_WAYS-1:0] ways, int count,
                                           logic [TAG_BITS-1:0] tag, pc_t fetch);
    level_result_t result;
    slot_t slot;
    result = '0;
    for (int way = 0; way < count; way++) begin
      if (!result.hit && ways[way].valid && ways[way].tag == tag) begin
        result.hit   = 1'b1;
        result.way   = 2'(way);
        result.slots = ways[way].slot;
      end
    end
    if (result.hit) begin
      for (int index = 0; index < SLOTS; index++) begin
        slot = slot_at(result.slots, index);
        if (!result.taken && slot.kind != KIND_EMPTY && slot.offset >= fetch[2:0] && slot_taken(slot)) begin
          result.taken  = 1'b1;
          result.slot   = 2'(index);
          result.target = form_target(fetch, slot);
        end
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Merge of one update into one level
  // ==========================================================================

  function automatic logic merge(entry_t [L2_WAYS-1:0] ways, int count, int victim,
                                 logic [TAG_BITS-1:0] tag, update_t update,
                                 output int written, output entry_t word);
    int    match;
    int    found;
    int    used;
    slot_t fresh;
    slot_t list [SLOTS+1];
    slot_t swap;

    match = -1;
    for (int way = count - 1; way >= 0; way--) begin
      if (ways[way].valid && ways[way].tag == tag) match = way;
    end

    fresh        = '0;
    fresh.offset = update.offset;
    fresh.kind   = update.kind;
    fresh.bias   = (update.kind == KIND_COND) ? 2'd2 : 2'd3;
    fresh.region = update.region;
    fresh.target = update.target;

    written = -1;
    word    = '0;

    // No matching way
    if (match < 0) begin
      if (!update.taken || update.kind == KIND_EMPTY) return 1'b0;
      word.valid   = 1'b1;
      word.tag     = tag;
      word.slot[0] = fresh;
      written      = victim;
      return 1'b1;
    end

    word  = ways[match];
    found = -1;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (word.slot[index].kind != KIND_EMPTY && word.slot[index].offset == update.offset) found = index;
    end

    // Matching slot
    if (found >= 0) begin
      if (update.kind == KIND_EMPTY) begin
        for (int index = found; index < SLOTS - 1; index++) word.slot[index] = word.slot[index+1];
        word.slot[SLOTS-1] = '0;
      end else begin
        // A jump or an indirect branch is always taken, so its counter goes to 3
        if (update.kind == KIND_COND) begin
          if (update.taken && word.slot[found].bias != 2'd3) word.slot[found].bias = word.slot[found].bias + 2'd1;
          if (!update.taken && word.slot[found].bias != 2'd0) word.slot[found].bias = word.slot[found].bias - 2'd1;
        end else begin
          word.slot[found].bias = 2'd3;
        end
        if (update.taken) begin
          word.slot[found].kind   = update.kind;
          word.slot[found].region = update.region;
          word.slot[found].target = update.target;
        end
      end
      written = match;
      return 1'b1;
    end

    // Insert in offset order
    if (!update.taken || update.kind == KIND_EMPTY) return 1'b0;
    used = 0;
    for (int index = 0; index < SLOTS; index++) begin
      if (word.slot[index].kind != KIND_EMPTY) begin
        list[used] = word.slot[index];
        used++;
      end
    end
    list[used] = fresh;
    used++;
    for (int pass = 0; pass < used; pass++) begin
      for (int index = 0; index + 1 < used; index++) begin
        if (list[index].offset > list[index+1].offset) begin
          swap          = list[index];
          list[index]   = list[index+1];
          list[index+1] = swap;
        end
      end
    end
    for (int index = 0; index < SLOTS; index++) word.slot[index] = (index < used) ? list[index] : slot_t'('0);
    written = match;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Replacement
  // ==========================================================================

  function automatic int victim_l1(entry_t [L2_WAYS-1:0] ways, logic lru);
    for (int way = 0; way < L1_WAYS; way++) begin
      if (!ways[way].valid) return way;
    end
    return int'(lru);
  endfunction

  function automatic int victim_l2(entry_t [L2_WAYS-1:0] ways, logic [2:0] plru);
    for (int way = 0; way < L2_WAYS; way++) begin
      if (!ways[way].valid) return way;
    end
    if (!plru[0]) return plru[1] ? 1 : 0;
    return plru[2] ? 3 : 2;
  endfunction

  function automatic logic touched_l1(int way);
    return (way == 0) ? 1'b1 : 1'b0;
  endfunction

  // The bits on the touched way's path point away from it
  function automatic logic [2:0] touched_l2(logic [2:0] plru, int way);
    logic [2:0] result;
    result = plru;
    if (way < 2) begin
      result[0] = 1'b1;
      result[1] = (way == 0) ? 1'b1 : 1'b0;
    end else begin
      result[0] = 1'b0;
      result[2] = (way == 2) ? 1'b1 : 1'b0;
    end
    return result;
  endfunction

  // ==========================================================================
  // Direction override
  // ==========================================================================

  function automatic choice_t override_choice(pc_t start, logic [RESULT_SLOT_BITS-1:0] slots,
                                              dp_override_t override_value);
    choice_t choice;
    slot_t   slot;
    for (int index = 0; index < SLOTS; index++) begin
      slot = slot_at(slots, index);
      if (slot.kind != KIND_EMPTY && slot.offset >= start[2:0] && override_value.taken[index]) begin
        if (override_value.target_valid && override_value.target_slot == 2'(index)) begin
          choice            = '0;
          choice.end_offset = slot.offset;
          choice.taken      = 1'b1;
          choice.kind       = slot.kind;
          choice.next       = {start[PC_BITS-1:43], override_value.target};
          return choice;
        end
        if (slot.region != REGION_FAR) begin
          choice            = '0;
          choice.end_offset = slot.offset;
          choice.taken      = 1'b1;
          choice.kind       = slot.kind;
          choice.next       = form_target(start, slot);
          return choice;
        end
      end
    end
    choice            = '0;
    choice.end_offset = 3'd7;
    choice.next       = sequential_of(start);
    return choice;
  endfunction

  function automatic logic same_choice(choice_t left, choice_t right);
    return left.end_offset == right.end_offset && left.taken == right.taken && left.next == right.next;
  endfunction

  // Slots before the start offset are reported empty
  function automatic logic [4*$bits(report_slot_t)-1:0] report_slots(pc_t start,
                                                                      logic [RESULT_SLOT_BITS-1:0] slots);
    report_slot_t [SLOTS-1:0] report;
    slot_t slot;
    for (int index = 0; index < SLOTS; index++) begin
      slot = slot_at(slots, index);
      report[index] = '0;
      if (!(slot.kind != KIND_EMPTY && slot.offset < start[2:0])) begin
        report[index].offset = slot.offset;
        report[index].kind   = slot.kind;
        report[index].bias   = slot.bias;
      end
    end
    return report;
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  class btb_reference;

    entry_t       l1 [NUM_BANKS][L1_SETS][L1_WAYS];
    logic         l1_lru [NUM_BANKS][L1_SETS];
    entry_t       l2 [NUM_BANKS][L2_SETS][L2_WAYS];
    logic [2:0]   l2_plru [NUM_BANKS][L2_SETS];
    micro_entry_t micro [MICRO_ENTRIES];
    int           micro_pointer;

    // Micro-BTB writes between their match and write edges
    micro_match_t micro_matches [$];
    logic         pending_valid;
    logic         pending_invalidate;
    int           pending_index;
    micro_entry_t pending_entry;

    // Change times, for the checks that tolerate update latency
    longint       now;
    longint       l1_changed [NUM_BANKS][L1_SETS];
    longint       l2_changed [NUM_BANKS][L2_SETS];
    longint       micro_changed [block_t];
    longint       tables_unsettled_until;

    function new();
      clear_tables();
      clear_micro();
      now = 0;
      tables_unsettled_until = 0;
    endfunction

    function void clear_tables();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int set = 0; set < L1_SETS; set++) begin
          l1_lru[bank][set] = 1'b0;
          l1_changed[bank][set] = -1000000;
          for (int way = 0; way < L1_WAYS; way++) l1[bank][set][way] = '0;
        end
        for (int set = 0; set < L2_SETS; set++) begin
          l2_plru[bank][set] = 3'b000;
          l2_changed[bank][set] = -1000000;
          for (int way = 0; way < L2_WAYS; way++) l2[bank][set][way] = '0;
        end
      end
    endfunction

    // A clear sweep empties the SRAMs and leaves the replacement flops alone
    function void clear_contents();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int set = 0; set < L1_SETS; set++) begin
          for (int way = 0; way < L1_WAYS; way++) l1[bank][set][way] = '0;
        end
        for (int set = 0; set < L2_SETS; set++) begin
          for (int way = 0; way < L2_WAYS; way++) l2[bank][set][way] = '0;
        end
      end
    endfunction

    function void clear_micro();
      for (int index = 0; index < MICRO_ENTRIES; index++) micro[index] = '0;
      micro_pointer = 0;
      micro_changed.delete();
      micro_matches.delete();
      pending_valid      = 1'b0;
      pending_invalidate = 1'b0;
      pending_index      = 0;
      pending_entry      = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Set access
    // ------------------------------------------------------------------------

    function entry_t [L2_WAYS-1:0] l1_ways(int bank, int set);
      entry_t [L2_WAYS-1:0] ways;
      ways = '0;
      for (int way = 0; way < L1_WAYS; way++) ways[way] = l1[bank][set][way];
      return ways;
    endfunction

    function entry_t [L2_WAYS-1:0] l2_ways(int bank, int set);
      entry_t [L2_WAYS-1:0] ways;
      for (int way = 0; way < L2_WAYS; way++) ways[way] = l2[bank][set][way];
      return ways;
    endfunction

    function int l1_victim(int bank, int set);
      return victim_l1(l1_ways(bank, set), l1_lru[bank][set]);
    endfunction

    function int l2_victim(int bank, int set);
      return victim_l2(l2_ways(bank, set), l2_plru[bank][set]);
    endfunction

    function void l1_touch(int bank, int set, int way);
      l1_lru[bank][set] = touched_l1(way);
    endfunction

    function void l2_touch(int bank, int set, int way);
      l2_plru[bank][set] = touched_l2(l2_plru[bank][set], way);
    endfunction

    // ------------------------------------------------------------------------
    // Bank lookup
    // ------------------------------------------------------------------------

    function level_result_t lookup_l1(pc_t fetch);
      logic [VA_BITS-1:0] va;
      va = va_of(fetch);
      return search(l1_ways(bank_of(fetch), l1_set_of(fetch)), L1_WAYS, l1_tag(va), fetch);
    endfunction

    function level_result_t lookup_l2(pc_t fetch);
      logic [VA_BITS-1:0] va;
      va = va_of(fetch);
      return search(l2_ways(bank_of(fetch), l2_set_of(fetch)), L2_WAYS, l2_tag(va), fetch);
    endfunction

    function void touch_lookup(pc_t fetch, level_result_t l1_result, level_result_t l2_result);
      if (l1_result.hit) l1_touch(bank_of(fetch), l1_set_of(fetch), int'(l1_result.way));
      if (l2_result.hit) l2_touch(bank_of(fetch), l2_set_of(fetch), int'(l2_result.way));
    endfunction

    // ------------------------------------------------------------------------
    // Bank update, returns 1 when a word changed
    // ------------------------------------------------------------------------

    function logic apply_update(int bank, update_t update);
      int     set;
      int     way;
      entry_t word;
      logic   changed;
      changed = 1'b0;

      set = int'(update.set[L1_SET_BITS-1:0]);
      if (merge(l1_ways(bank, set), L1_WAYS, l1_victim(bank, set), update.l1_tag, update, way, word)) begin
        if (l1[bank][set][way] != word) begin
          changed = 1'b1;
          l1_changed[bank][set] = now;
        end
        l1[bank][set][way] = word;
        l1_touch(bank, set, way);
      end

      set = int'(update.set);
      if (merge(l2_ways(bank, set), L2_WAYS, l2_victim(bank, set), update.l2_tag, update, way, word)) begin
        if (l2[bank][set][way] != word) begin
          changed = 1'b1;
          l2_changed[bank][set] = now;
        end
        l2[bank][set][way] = word;
        l2_touch(bank, set, way);
      end
      return changed;
    endfunction

    // ------------------------------------------------------------------------
    // Micro-BTB
    // ------------------------------------------------------------------------

    function int micro_find(pc_t fetch);
      for (int index = 0; index < MICRO_ENTRIES; index++) begin
        if (micro[index].valid && micro[index].block == block_of(fetch) && micro[index].offset >= fetch[2:0]) return index;
      end
      return -1;
    endfunction

    function int micro_owner(block_t block);
      for (int index = 0; index < MICRO_ENTRIES; index++) begin
        if (micro[index].valid && micro[index].block == block) return index;
      end
      return -1;
    endfunction

    function void micro_mark(block_t block);
      micro_changed[block] = now;
    endfunction

    function logic micro_writes(resolve_t resolve);
      return resolve.taken && resolve.kind != KIND_EMPTY &&
             (!resolve.meta.micro_hit || resolve.mispredict || region_code(resolve.pc, resolve.target) == REGION_FAR);
    endfunction

    function logic micro_invalidates(resolve_t resolve);
      return !resolve.taken && resolve.mispredict && resolve.meta.micro_hit;
    endfunction

    // A resolve presented in cycle t is matched at edge t + 2, against the
    // entries as they stand before that edge with the write pending from the
    // edge before taken as made, and written at edge t + 3
    function void micro_resolve(resolve_t resolve);
      micro_match_t match;
      match.at_edge = now + 2;
      match.resolve = resolve;
      micro_matches.push_back(match);
    endfunction

    // One clk edge. Disabled is the core copy of micro_disable as this edge
    // samples it. While it is 1 every valid bit is cleared, the write made at
    // this edge is lost and the write matched here does not become pending,
    // although its match still takes the round-robin victim.
    function void micro_edge(logic disabled);
      resolve_t     resolve;
      int           index;
      logic         next_valid;
      logic         next_invalidate;
      int           next_index;
      micro_entry_t next_entry;
      next_valid      = 1'b0;
      next_invalidate = 1'b0;
      next_index      = 0;
      next_entry      = '0;

      // Match
      while (micro_matches.size() > 0 && micro_matches[0].at_edge <= now) begin
        resolve = micro_matches.pop_front().resolve;
        if (micro_writes(resolve)) begin
          next_entry.valid  = 1'b1;
          next_entry.block  = block_of(resolve.pc);
          next_entry.offset = resolve.pc[2:0];
          next_entry.kind   = resolve.kind;
          next_entry.target = resolve.target;
          // The pending write counts as made, so its entry no longer belongs to the block it replaces
          index = micro_owner(next_entry.block);
          if (pending_valid && !pending_invalidate && index == pending_index) index = -1;
          if (pending_valid && !pending_invalidate && pending_entry.block == next_entry.block) index = pending_index;
          if (index < 0) begin
            index = micro_pointer;
            micro_pointer = (micro_pointer + 1) % MICRO_ENTRIES;
          end
          next_valid      = !disabled;
          next_invalidate = 1'b0;
          next_index      = index;
        end else if (micro_invalidates(resolve)) begin
          index = int'(resolve.meta.micro_index);
          if (micro[index].valid && micro[index].block == block_of(resolve.pc)) begin
            next_valid       = !disabled;
            next_invalidate  = 1'b1;
            next_index       = index;
            next_entry       = '0;
            next_entry.block = block_of(resolve.pc);
          end
        end
      end

      // Write matched at the edge before
      if (pending_valid && !disabled) begin
        if (!pending_invalidate && micro[pending_index] != pending_entry) begin
          if (micro[pending_index].valid) micro_mark(micro[pending_index].block);
          micro_mark(pending_entry.block);
          micro[pending_index] = pending_entry;
        end else if (pending_invalidate && micro[pending_index].valid && micro[pending_index].block == pending_entry.block) begin
          micro_mark(pending_entry.block);
          micro[pending_index].valid = 1'b0;
        end
      end

      // Clear while disabled
      if (disabled) begin
        for (index = 0; index < MICRO_ENTRIES; index++) begin
          if (micro[index].valid) micro_mark(micro[index].block);
          micro[index].valid = 1'b0;
        end
      end

      pending_valid      = next_valid;
      pending_invalidate = next_invalidate;
      pending_index      = next_index;
      pending_entry      = next_entry;
    endfunction

    // A resolve trains the bank of its block and the micro-BTB
    function logic apply_resolve(resolve_t resolve);
      logic changed;
      changed = apply_update(bank_of(resolve.pc), update_of(resolve));
      micro_resolve(resolve);
      return changed;
    endfunction

    // ------------------------------------------------------------------------
    // Prediction of one block
    // ------------------------------------------------------------------------

    function choice_t level_choice(pc_t start, level_result_t result, logic micro_hit, micro_entry_t entry);
      choice_t choice;
      slot_t   slot;
      choice            = '0;
      choice.end_offset = 3'd7;
      choice.next       = sequential_of(start);
      if (!result.taken) return choice;
      slot = slot_at(result.slots, int'(result.slot));
      if (slot.region == REGION_FAR) begin
        if (micro_hit && entry.offset == slot.offset) begin
          choice.end_offset = slot.offset;
          choice.taken      = 1'b1;
          choice.kind       = slot.kind;
          choice.far_target        = 1'b1;
          choice.next       = entry.target;
        end
        return choice;
      end
      choice.end_offset = slot.offset;
      choice.taken      = 1'b1;
      choice.kind       = slot.kind;
      choice.next       = result.target;
      return choice;
    endfunction

    function prediction_t predict(pc_t start);
      prediction_t prediction;
      choice_t     choice;
      int          index;
      prediction       = '0;
      prediction.start = start;

      index = micro_find(start);
      if (index >= 0) begin
        prediction.micro_hit   = 1'b1;
        prediction.micro_index = 4'(index);
        prediction.micro       = micro[index];
        prediction.choice.end_offset = micro[index].offset;
        prediction.choice.taken      = 1'b1;
        prediction.choice.kind       = micro[index].kind;
        prediction.choice.far_target = region_code(start, micro[index].target) == REGION_FAR;
        prediction.choice.next       = micro[index].target;
        prediction.source            = SOURCE_MICRO;
      end else begin
        prediction.choice.end_offset = 3'd7;
        prediction.choice.next       = sequential_of(start);
        prediction.source            = SOURCE_SEQUENTIAL;
      end

      prediction.l1 = lookup_l1(start);
      prediction.l2 = lookup_l2(start);

      // A level that hits supplies the fields; only a difference redirects
      if (prediction.l1.hit) begin
        choice = level_choice(start, prediction.l1, prediction.micro_hit, prediction.micro);
        prediction.l1_override = !same_choice(choice, prediction.choice);
        prediction.choice      = choice;
        prediction.source      = SOURCE_L1;
      end
      if (prediction.l2.hit) begin
        choice = level_choice(start, prediction.l2, prediction.micro_hit, prediction.micro);
        prediction.l2_override = !same_choice(choice, prediction.choice);
        prediction.choice      = choice;
        prediction.source      = SOURCE_L2;
      end
      if (!prediction.choice.taken) prediction.choice.kind = KIND_EMPTY;

      if (prediction.l2.hit) prediction.slots = prediction.l2.slots;
      else if (prediction.l1.hit) prediction.slots = prediction.l1.slots;

      prediction.meta.micro_hit   = prediction.micro_hit;
      prediction.meta.micro_index = prediction.micro_index;
      prediction.meta.l1_hit      = prediction.l1.hit;
      prediction.meta.l1_way      = prediction.l1.way[0];
      prediction.meta.l2_hit      = prediction.l2.hit;
      prediction.meta.l2_way      = prediction.l2.way;
      return prediction;
    endfunction

    // ------------------------------------------------------------------------
    // Settled state: no table change that a lookup of this block could miss
    // ------------------------------------------------------------------------

    function logic settled(pc_t start, longint window);
      int bank;
      bank = bank_of(start);
      if (now < tables_unsettled_until) return 1'b0;
      if (l1_changed[bank][l1_set_of(start)] + window > now) return 1'b0;
      if (l2_changed[bank][l2_set_of(start)] + window > now) return 1'b0;
      if (micro_changed.exists(block_of(start)) && micro_changed[block_of(start)] + window > now) return 1'b0;
      return 1'b1;
    endfunction

    // Every queued update has been applied
    function void settle();
      tables_unsettled_until = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int set = 0; set < L1_SETS; set++) l1_changed[bank][set] = -1000000;
        for (int set = 0; set < L2_SETS; set++) l2_changed[bank][set] = -1000000;
      end
      micro_changed.delete();
    endfunction

    function void unsettle(longint cycles);
      if (now + cycles > tables_unsettled_until) tables_unsettled_until = now + cycles;
    endfunction

  endclass

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  class ring_reference;

    logic [31:0] status;
    logic [39:0] fail_mask;
    logic        busy;

    function new();
      ring_reset();
    endfunction

    function void ring_reset();
      status    = '0;
      fail_mask = '0;
      busy      = 1'b0;
    endfunction

    // Results of a command whose handshake has ended
    function void complete(logic march, logic [39:0] mask, logic [2:0] first_bank, logic [2:0] first_sram,
                           logic [15:0] drops);
      fail_mask         = march ? mask : '0;
      status            = '0;
      status[1]         = 1'b1;
      status[3]         = march && mask != 0;
      status[4]         = march;
      status[10:8]      = march ? first_bank : 3'd0;
      status[14:12]     = march ? first_sram : 3'd0;
      status[31:16]     = drops;
    endfunction

    function void abort(logic [15:0] drops);
      fail_mask     = '0;
      status        = '0;
      status[2]     = 1'b1;
      status[31:16] = drops;
    endfunction

    function logic [31:0] read(logic [5:0] register);
      case (register)
        RING_REG_STATUS:    return {status[31:1], busy};
        RING_REG_FAIL_LOW:  return fail_mask[31:0];
        RING_REG_FAIL_HIGH: return {24'd0, fail_mask[39:32]};
        default:            return 32'd0;
      endcase
    endfunction

  endclass

endpackage
