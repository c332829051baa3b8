// ============================================================================
// bank_rmw.sv
// Read-merge-write engine for bank updates
// ============================================================================

module bank_rmw
  import btb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           bist_active,
  input  logic                           granted,

  input  logic                           command_valid,
  input  logic [TAG_BITS-1:0]            command_l1_tag,
  input  logic [TAG_BITS-1:0]            command_l2_tag,
  input  logic [2:0]                     command_offset,
  input  logic [1:0]                     command_kind,
  input  logic                           command_taken,
  input  logic [1:0]                     command_region,
  input  logic [LOW_TARGET_BITS-1:0]     command_target,
  output logic                           command_done,

  input  entry_t [L1_WAYS-1:0]           l1_entry,
  input  logic [L1_WAYS-1:0]             l1_hit,
  input  logic [L2_WAYS-1:0]             l2_valid,
  input  slot_t [L2_WAYS-1:0][SLOTS-1:0] l2_slots,
  input  logic [L2_WAYS-1:0]             l2_hit,
  input  logic                           l1_victim,
  input  logic [1:0]                     l2_victim,

  output logic                           read_request,
  output logic [SRAMS_PER_BANK-1:0]      write_request,
  output entry_t [L1_WAYS-1:0]           l1_write_data,
  output entry_t                         l2_write_data,

  output logic                           l1_touch,
  output logic                           l1_way,
  output logic                           l2_touch,
  output logic [1:0]                     l2_way
);

  // Stage flags, all low while the engine waits to read
  logic                      compare_q;
  logic                      select_q;
  logic                      merge_q;
  logic                      write_q;

  logic                      read_done;
  logic                      write_done;

  // Way choice
  logic                      l1_choice;
  logic [1:0]                l2_choice;

  // Merge registers
  entry_t [L1_WAYS-1:0]      l1_word_q;
  slot_t [SLOTS-1:0]         l1_slots_q;
  slot_t [SLOTS-1:0]         l2_slots_q;
  logic                      l1_way_q;
  logic [1:0]                l2_way_q;
  logic                      l1_hit_q;
  logic                      l2_hit_q;
  logic [SRAMS_PER_BANK-1:0] write_needed_q;

  slot_t [SLOTS-1:0]         l1_merged;
  slot_t [SLOTS-1:0]         l2_merged;
  logic                      l1_write;
  logic                      l2_write;
  logic                      merge_load;
  logic                      merge_clk;

  // Sequencing
  // A lookup or the memory test takes the SRAMs first. The memory test also sends an
  // unfinished update back to its read, so no stale word is written after the clear sweep.
  assign read_request = command_valid && !(compare_q || select_q || merge_q || write_q);
  assign read_done    = read_request && granted;
  assign write_done   = write_q && !bist_active && (granted || (write_needed_q == '0));
  assign command_done = write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      select_q  <= 1'b0;
      merge_q   <= 1'b0;
      write_q   <= 1'b0;
    end else begin
      compare_q <= read_done;
      select_q  <= compare_q && !bist_active;
      merge_q   <= select_q && !bist_active;
      write_q   <= (merge_q || (write_q && !write_done)) && !bist_active;
    end
  end

  // Hit way, else the first invalid way, else the replacement victim
  always_comb begin
    if (|l1_hit) begin
      l1_choice = l1_hit[1];
    end else if (!l1_entry[0].valid) begin
      l1_choice = 1'b0;
    end else if (!l1_entry[1].valid) begin
      l1_choice = 1'b1;
    end else begin
      l1_choice = l1_victim;
    end
  end

  always_comb begin
    if (|l2_hit) begin
      l2_choice = {l2_hit[3] || l2_hit[2], l2_hit[3] || l2_hit[1]};
    end else if (!l2_valid[0]) begin
      l2_choice = 2'd0;
    end else if (!l2_valid[1]) begin
      l2_choice = 2'd1;
    end else if (!l2_valid[2]) begin
      l2_choice = 2'd2;
    end else if (!l2_valid[3]) begin
      l2_choice = 2'd3;
    end else begin
      l2_choice = l2_victim;
    end
  end

  // Merge at both levels
  bank_merge u_l1_merge (
    .slots  (l1_slots_q),
    .hit    (l1_hit_q),
    .offset (command_offset),
    .kind   (command_kind),
    .taken  (command_taken),
    .region (command_region),
    .target (command_target),
    .merged (l1_merged),
    .write  (l1_write)
  );

  bank_merge u_l2_merge (
    .slots  (l2_slots_q),
    .hit    (l2_hit_q),
    .offset (command_offset),
    .kind   (command_kind),
    .taken  (command_taken),
    .region (command_region),
    .target (command_target),
    .merged (l2_merged),
    .write  (l2_write)
  );

  // The select step loads the words read, the merge step replaces the chosen way in place.
  // The chosen L1 way is also held on its own, so the merge does not wait for the way select.
  // The merge registers load only in the select and merge steps
  assign merge_load = select_q || merge_q;

  clock_gate u_merge_clock_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (select_q) begin
      l1_word_q  <= l1_entry;
      l1_slots_q <= l1_entry[l1_choice].slot;
      l2_slots_q <= l2_slots[l2_choice];
      l1_way_q   <= l1_choice;
      l2_way_q   <= l2_choice;
      l1_hit_q   <= |l1_hit;
      l2_hit_q   <= |l2_hit;
    end else if (merge_q) begin
      l1_word_q[l1_way_q].valid <= 1'b1;
      l1_word_q[l1_way_q].tag   <= command_l1_tag;
      l1_word_q[l1_way_q].slot  <= l1_merged;
      l2_slots_q                <= l2_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_q) begin
      write_needed_q[L2_WAYS] <= l1_write;
      for (int way = 0; way < L2_WAYS; way++) begin
        write_needed_q[way] <= l2_write && (l2_way_q == 2'(way));
      end
    end
  end

  // Write
  assign write_request = write_needed_q & {SRAMS_PER_BANK{write_q}};

  assign l1_write_data       = l1_word_q;
  assign l2_write_data.valid = 1'b1;
  assign l2_write_data.tag   = command_l2_tag;
  assign l2_write_data.slot  = l2_slots_q;

  // Replacement touch of the written ways
  assign l1_touch = write_done && write_needed_q[L2_WAYS];
  assign l2_touch = write_done && (write_needed_q[L2_WAYS-1:0] != '0);
  assign l1_way   = l1_way_q;
  assign l2_way   = l2_way_q;

endmodule
