// ============================================================================
// ftq.sv
// Fetch-target queue with direction-override processing
// ============================================================================

module ftq
  import btb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  allocate_write,
  input  logic                                  allocate_valid,
  input  logic [PC_BITS-1:0]                    allocate_start,
  input  logic                                  allocate_micro_hit,
  input  logic [3:0]                            allocate_micro_index,
  input  logic                                  allocate_l1_hit,
  input  logic                                  allocate_l1_way,
  output logic [FTQ_INDEX_BITS-1:0]             allocate_index,

  input  logic                                  update_valid,
  input  logic [FTQ_INDEX_BITS-1:0]             update_index,
  input  logic [2:0]                            update_end_offset,
  input  logic                                  update_taken,
  input  logic [1:0]                            update_kind,
  input  logic                                  update_taken_far,
  input  logic [1:0]                            update_source,
  input  logic [PC_BITS-1:0]                    update_target,
  input  logic [SLOTS-1:0][2:0]                 update_slot_offset,
  input  logic [SLOTS-1:0][1:0]                 update_slot_kind,
  input  logic [SLOTS-1:0][1:0]                 update_slot_region,
  input  logic [SLOTS-1:0][LOW_TARGET_BITS-1:0] update_slot_target,
  input  logic                                  update_l2_hit,
  input  logic [1:0]                            update_l2_way,

  input  logic                                  resolve_flush,
  input  logic                                  redirect_valid,
  output logic [FTQ_INDEX_BITS-1:0]             occupancy,

  output logic                                  ftq_valid,
  input  logic                                  ftq_ready,
  output logic [FTQ_DATA_BITS-1:0]              ftq_data,

  input  logic [DP_OVERRIDE_BITS-1:0]           dp_override,
  output logic                                  commit_valid,
  output logic [PC_BITS-1:0]                    commit_target
);

  localparam int INDEX_SPACE   = 1 << FTQ_INDEX_BITS;
  localparam int REGION_PC_LSB = REGION_LSB - OFFSET_LSB;
  localparam int BLOCK_PC_LSB  = BLOCK_LSB - OFFSET_LSB;

  typedef logic [FTQ_INDEX_BITS-1:0] index_t;

  typedef struct packed {
    logic [2:0]         end_offset;
    logic               taken;
    logic [1:0]         kind;
    logic               taken_far;
    logic [PC_BITS-1:0] target;
  } prediction_t;

  typedef struct packed {
    logic [PC_BITS-1:0]                    start;
    prediction_t                           prediction;
    logic [1:0]                            source;
    meta_t                                 meta;
    logic [SLOTS-1:0][2:0]                 slot_offset;
    logic [SLOTS-1:0][1:0]                 slot_kind;
    logic [SLOTS-1:0][1:0]                 slot_region;
    logic [SLOTS-1:0][LOW_TARGET_BITS-1:0] slot_target;
  } queue_entry_t;

  function automatic index_t wrap_increment(input index_t index);
    return index == index_t'(FTQ_ENTRIES - 1) ? '0 : index + 1'b1;
  endfunction

  // Steps forward from one index to another around the queue
  function automatic index_t distance(input index_t from, input index_t to);
    return to >= from ? to - from : index_t'(to + index_t'(FTQ_ENTRIES) - from);
  endfunction

  function automatic ftq_out_t out_record(
    input index_t             index,
    input logic [PC_BITS-1:0] start,
    input logic [2:0]         end_offset,
    input logic               taken,
    input logic [1:0]         kind,
    input logic               taken_far,
    input logic [1:0]         source,
    input meta_t              meta
  );
    ftq_out_t record;
    record.meta       = meta;
    record.restart    = 1'b0;
    record.index      = index;
    record.taken_far  = taken_far;
    record.source     = source;
    record.taken_kind = kind;
    record.taken      = taken;
    record.end_offset = end_offset;
    record.start      = start;
    return record;
  endfunction

  queue_entry_t            entry [FTQ_ENTRIES];
  logic [FTQ_ENTRIES-1:0]  live;
  index_t                  allocate_pointer;
  index_t                  read_pointer;
  logic                    restart_pending;
  logic                    out_valid;
  ftq_out_t                out_data;

  logic [FTQ_ENTRIES-1:0]  remove;
  logic [INDEX_SPACE-1:0]  live_padded;
  logic [INDEX_SPACE-1:0]  kept;

  // Override pipeline
  logic                    port_valid;
  index_t                  port_index;
  logic [SLOTS-1:0]        port_taken;
  logic                    port_target_valid;
  logic [1:0]              port_target_slot;
  logic [44:OFFSET_LSB]    port_target;
  queue_entry_t            read_entry;
  logic                    read_kept;

  logic                    decide_valid;
  index_t                  decide_index;
  logic [SLOTS-1:0]        decide_taken;
  logic                    decide_target_valid;
  logic [1:0]              decide_target_slot;
  logic [44:OFFSET_LSB]    decide_target;
  queue_entry_t            decide_entry;
  logic [REGION_BITS-1:0]  decide_region_next;
  logic [REGION_BITS-1:0]  decide_region_previous;
  logic [2:0]              current_end_offset;
  logic                    current_taken;
  logic [PC_BITS-1:0]      current_target;
  prediction_t             decide_new;
  logic [PC_BITS-1:0]      decide_next;
  logic                    decide_change;

  logic                    commit_pending;
  logic                    commit_live;
  index_t                  commit_index;
  prediction_t             commit_prediction;
  logic [PC_BITS-1:0]      commit_start;
  logic [1:0]              commit_source;
  meta_t                   commit_meta;
  logic [FTQ_ENTRIES-1:0]  commit_younger;
  logic                    commit_offered;
  logic                    commit_in_output;
  ftq_out_t                commit_record;

  // ==========================================================================
  // Removal
  // ==========================================================================

  // A redirect removes every entry. A direction override removes the entries
  // younger than its own, up to the allocation pointer. With the queue full
  // the pointer has come round to the entry itself, and all others go.
  always_comb begin
    for (int index = 0; index < FTQ_ENTRIES; index++) begin
      commit_younger[index] = index_t'(index) != commit_index
                              && (allocate_pointer == commit_index
                                  || distance(commit_index, index_t'(index))
                                     < distance(commit_index, allocate_pointer));
    end
  end

  always_comb begin
    if (redirect_valid) begin
      remove = '1;
    end else if (commit_live) begin
      remove = commit_younger;
    end else begin
      remove = '0;
    end
  end

  // Indexes above the queue size read as not live
  assign live_padded = {{(INDEX_SPACE - FTQ_ENTRIES){1'b0}}, live};
  assign kept        = {{(INDEX_SPACE - FTQ_ENTRIES){1'b0}}, live & ~remove};

  // ==========================================================================
  // Queue state
  // ==========================================================================

  assign allocate_index = allocate_pointer;
  assign occupancy      = distance(read_pointer, allocate_pointer) + index_t'(out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
    end else if (redirect_valid) begin
      allocate_pointer <= allocate_pointer;
    end else if (commit_live) begin
      allocate_pointer <= wrap_increment(commit_index);
    end else if (allocate_valid) begin
      allocate_pointer <= wrap_increment(allocate_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int index = 0; index < FTQ_ENTRIES; index++) begin
        if (remove[index] || (allocate_write && allocate_pointer == index_t'(index))) begin
          live[index] <= 1'b0;
        end else if (update_valid && update_index == index_t'(index)) begin
          live[index] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int index = 0; index < FTQ_ENTRIES; index++) begin
      if (allocate_write && allocate_pointer == index_t'(index)) begin
        entry[index].start            <= allocate_start;
        entry[index].meta.micro_hit   <= allocate_micro_hit;
        entry[index].meta.micro_index <= allocate_micro_index;
        entry[index].meta.l1_hit      <= allocate_l1_hit;
        entry[index].meta.l1_way      <= allocate_l1_way;
        entry[index].meta.dp_changed  <= 1'b0;
      end
      if (update_valid && update_index == index_t'(index)) begin
        entry[index].prediction  <= {update_end_offset, update_taken, update_kind, update_taken_far,
                                     update_target};
        entry[index].source      <= update_source;
        entry[index].meta.l2_hit <= update_l2_hit;
        entry[index].meta.l2_way <= update_l2_way;
        entry[index].slot_offset <= update_slot_offset;
        entry[index].slot_kind   <= update_slot_kind;
        entry[index].slot_region <= update_slot_region;
        entry[index].slot_target <= update_slot_target;
      end
      if (commit_live && commit_index == index_t'(index)) begin
        entry[index].prediction      <= commit_prediction;
        entry[index].meta.dp_changed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read port to fetch
  // ==========================================================================

  logic     candidate_valid;
  ftq_out_t candidate;
  index_t   read_next;
  logic     out_valid_next;
  ftq_out_t out_data_next;
  logic     restart_next;

  assign candidate_valid = read_pointer != allocate_pointer && live_padded[read_pointer];

  // An entry corrected in this cycle is taken from the commit register.
  always_comb begin
    if (commit_live && commit_index == read_pointer) begin
      candidate = commit_record;
    end else begin
      candidate = out_record(read_pointer, entry[read_pointer].start, entry[read_pointer].prediction.end_offset,
                             entry[read_pointer].prediction.taken, entry[read_pointer].prediction.kind,
                             entry[read_pointer].prediction.taken_far, entry[read_pointer].source,
                             entry[read_pointer].meta);
    end
    candidate.restart = restart_pending;
  end

  // ftq_ready only selects between values formed from registers, so that its
  // port path is one level of logic into the output register.
  always_comb begin
    read_next      = read_pointer;
    out_valid_next = out_valid;
    out_data_next  = out_data;
    restart_next   = restart_pending;
    if (resolve_flush || redirect_valid) begin
      out_valid_next = 1'b0;
      if (redirect_valid) begin
        read_next    = allocate_pointer;
        restart_next = 1'b1;
      end
    end else if (commit_live && commit_offered) begin
      out_valid_next        = 1'b1;
      out_data_next         = commit_record;
      out_data_next.restart = commit_in_output ? ftq_ready || out_data.restart : 1'b1;
      read_next             = wrap_increment(commit_index);
    end else if (!out_valid || ftq_ready) begin
      out_valid_next = candidate_valid;
      out_data_next  = candidate;
      if (candidate_valid) begin
        read_next    = wrap_increment(read_pointer);
        restart_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      out_valid    <= 1'b0;
    end else begin
      read_pointer <= read_next;
      out_valid    <= out_valid_next;
    end
  end

  // No entry exists before the first redirect, which sets restart_pending.
  always_ff @(posedge clk) begin
    restart_pending <= restart_next;
    out_data        <= out_data_next;
  end

  assign ftq_valid = out_valid;
  assign ftq_data  = out_data;

  // ==========================================================================
  // Direction override
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  dp_override_t override_in;

  assign override_in = dp_override_t'(dp_override);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= override_in.valid;
    end
  end

  always_ff @(posedge clk) begin
    port_index        <= override_in.index;
    port_taken        <= override_in.taken;
    port_target_valid <= override_in.target_valid;
    port_target_slot  <= override_in.target_slot;
    port_target       <= override_in.target;
  end

  // --------------------------------------------------------------------------
  // Entry read
  // --------------------------------------------------------------------------

  // A commit in this cycle writes the entry only at the next edge, so its
  // prediction is taken from the commit register.
  always_comb begin
    read_entry = entry[port_index];
    if (commit_live && commit_index == port_index) begin
      read_entry.prediction = commit_prediction;
    end
  end

  assign read_kept = kept[port_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= port_valid && read_kept && !resolve_flush;
    end
  end

  always_ff @(posedge clk) begin
    decide_index           <= port_index;
    decide_taken           <= port_taken;
    decide_target_valid    <= port_target_valid;
    decide_target_slot     <= port_target_slot;
    decide_target          <= port_target;
    decide_entry           <= read_entry;
    decide_region_next     <= read_entry.start[PC_BITS-1:REGION_PC_LSB] + 1'b1;
    decide_region_previous <= read_entry.start[PC_BITS-1:REGION_PC_LSB] - 1'b1;
  end

  // --------------------------------------------------------------------------
  // New prediction
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                    eligible;
  logic [SLOTS-1:0]                    first;
  logic                                earlier;
  logic [SLOTS-1:0]                    given;
  logic [1:0]                          chosen;
  logic [SLOTS-1:0][PC_BITS-1:0]       slot_full_target;
  logic [SLOTS-1:0]                    same_as_current;

  // A FAR slot can only be taken with a target of its own. Slots before the
  // start offset are skipped, because fetch enters the block after them.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      given[slot]    = decide_target_valid && decide_target_slot == 2'(slot);
      eligible[slot] = decide_taken[slot]
                       && decide_entry.slot_kind[slot] != KIND_EMPTY
                       && decide_entry.slot_offset[slot] >= decide_entry.start[2:0]
                       && (decide_entry.slot_region[slot] != REGION_FAR || given[slot]);
    end
  end

  always_comb begin
    earlier = 1'b0;
    chosen  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first[slot] = eligible[slot] && !earlier;
      if (first[slot]) begin
        chosen = 2'(slot);
      end
      earlier = earlier || eligible[slot];
    end
  end

  // Every slot's target is formed and compared with the current prediction
  // in parallel, ahead of the choice, to keep the commit decision short.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (given[slot]) begin
        slot_full_target[slot] = {decide_entry.start[PC_BITS-1:44-OFFSET_LSB+1], decide_target};
      end else if (decide_entry.slot_region[slot] == REGION_NEXT) begin
        slot_full_target[slot] = {decide_region_next, decide_entry.slot_target[slot]};
      end else if (decide_entry.slot_region[slot] == REGION_PREV) begin
        slot_full_target[slot] = {decide_region_previous, decide_entry.slot_target[slot]};
      end else begin
        slot_full_target[slot] = {decide_entry.start[PC_BITS-1:REGION_PC_LSB], decide_entry.slot_target[slot]};
      end
      same_as_current[slot] = current_taken
                              && decide_entry.slot_offset[slot] == current_end_offset
                              && slot_full_target[slot] == current_target;
    end
  end

  always_comb begin
    decide_new.end_offset = 3'd7;
    decide_new.taken      = 1'b0;
    decide_new.kind       = KIND_EMPTY;
    decide_new.taken_far  = 1'b0;
    decide_new.target     = slot_full_target[chosen];
    if (|eligible) begin
      decide_new.end_offset = decide_entry.slot_offset[chosen];
      decide_new.taken      = 1'b1;
      decide_new.kind       = decide_entry.slot_kind[chosen];
      decide_new.taken_far  = decide_entry.slot_region[chosen] == REGION_FAR;
    end
  end

  // A commit in this cycle to the same entry is the prediction to compare with.
  always_comb begin
    if (commit_live && commit_index == decide_index) begin
      current_end_offset = commit_prediction.end_offset;
      current_taken      = commit_prediction.taken;
      current_target     = commit_prediction.target;
    end else begin
      current_end_offset = decide_entry.prediction.end_offset;
      current_taken      = decide_entry.prediction.taken;
      current_target     = decide_entry.prediction.target;
    end
  end

  assign decide_change = |eligible ? !(|(first & same_as_current)) : current_taken;

  assign decide_next = decide_new.taken ? decide_new.target
                                        : {decide_entry.start[PC_BITS-1:BLOCK_PC_LSB] + 1'b1, 3'b000};

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= decide_valid && decide_change && kept[decide_index] && !resolve_flush;
    end
  end

  always_ff @(posedge clk) begin
    commit_index      <= decide_index;
    commit_prediction <= decide_new;
    commit_target     <= decide_next;
    commit_start      <= decide_entry.start;
    commit_source     <= decide_entry.source;
    commit_meta       <= decide_entry.meta;
  end

  // A mispredicting resolve in the resolve port register in the commit cycle
  // holds the override back: the override is still in flight, so it is
  // ignored (interface specification, section 5.3, rule 1).
  assign commit_live  = commit_pending && !resolve_flush;
  assign commit_valid = commit_live;

  // An entry already offered is either still in the output register or taken
  // by fetch. Either way the corrected entry goes straight to the output.
  assign commit_offered   = distance(read_pointer, commit_index) >= distance(read_pointer, allocate_pointer);
  assign commit_in_output = out_valid && out_data.index == commit_index;

  always_comb begin
    commit_record                 = out_record(commit_index, commit_start, commit_prediction.end_offset,
                                               commit_prediction.taken, commit_prediction.kind,
                                               commit_prediction.taken_far, commit_source, commit_meta);
    commit_record.meta.dp_changed = 1'b1;
  end

endmodule
