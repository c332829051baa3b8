diff --git a/rtl/common/btb_pkg.sv b/rtl/common/btb_pkg.sv
index 9a46f79..b22e222 100644
--- a/rtl/common/btb_pkg.sv
+++ b/rtl/common/btb_pkg.sv
@@ -161,6 +161,7 @@ package btb_pkg;
   localparam logic [5:0] RING_REG_STATUS     = 6'h02;
   localparam logic [5:0] RING_REG_FAIL_LOW   = 6'h03;
   localparam logic [5:0] RING_REG_FAIL_HIGH  = 6'h04;
+  localparam logic [5:0] RING_REG_CONTROL    = 6'h05;
 
   // Tag folds
   function automatic logic [TAG_BITS-1:0] l1_tag(input logic [VA_BITS-1:0] va);
diff --git a/rtl/top/micro_btb.sv b/rtl/top/micro_btb.sv
index c2c0c62..2711d30 100644
--- a/rtl/top/micro_btb.sv
+++ b/rtl/top/micro_btb.sv
@@ -8,6 +8,7 @@ module micro_btb
 (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  micro_disable,
 
   input  logic [PC_BITS-1:0]    lookup_pc,
   output logic                  hit,
@@ -121,7 +122,8 @@ module micro_btb
       pending_invalidate <= '0;
       victim             <= '0;
     end else begin
-      pending_enable     <= write_target_entry & {MICRO_ENTRIES{write_valid && !write_invalidate}};
+      pending_enable     <= write_target_entry
+                            & {MICRO_ENTRIES{write_valid && !write_invalidate && !micro_disable}};
       pending_invalidate <= write_live_match & (MICRO_ENTRIES'(1) << write_index)
                             & {MICRO_ENTRIES{write_valid && write_invalidate}};
       if (write_valid && !write_invalidate && !write_same_as_pending && !write_found) begin
@@ -138,11 +140,14 @@ module micro_btb
   // Write
   // --------------------------------------------------------------------------
 
+  // The disable clears the valid bits and drops a matched write at the
+  // register inputs, so that it stays off the compare path and wins over a
+  // write made at the same edge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid <= '0;
     end else begin
-      valid <= (valid | pending_enable) & ~pending_invalidate;
+      valid <= (valid | pending_enable) & ~pending_invalidate & {MICRO_ENTRIES{!micro_disable}};
     end
   end
 
diff --git a/rtl/top/ring_node.sv b/rtl/top/ring_node.sv
index 438fb2a..9487275 100644
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // ring_node.sv
-// Register ring node with the BIST command and status
+// Register ring node with the BIST and control registers
 // ============================================================================
 
 module ring_node
@@ -21,7 +21,8 @@ module ring_node
   input  logic [2:0]                status_first_bank,
   input  logic [2:0]                status_first_sram,
   input  logic [SRAMS-1:0]          status_fail_mask,
-  input  logic [15:0]               status_drop_count
+  input  logic [15:0]               status_drop_count,
+  output logic                      micro_disable
 );
 
   localparam logic [2:0] OUTSIDE = 3'd6;
@@ -39,6 +40,7 @@ module ring_node
   logic             addressed;
   logic             reading;
   logic             command_write;
+  logic             control_write;
   logic             data_byte;
   logic [31:0]      register_word;
   logic [31:0]      read_word;
@@ -111,6 +113,7 @@ module ring_node
     if (byte_index == 3'd1) begin
       reading       <= addressed && !input_data[7];
       command_write <= addressed && input_data[7] && input_data[5:0] == RING_REG_COMMAND;
+      control_write <= addressed && input_data[7] && input_data[5:0] == RING_REG_CONTROL;
     end
   end
 
@@ -124,6 +127,7 @@ module ring_node
                                            3'b000, march, fail, aborted, answered && !aborted, busy};
       RING_REG_FAIL_LOW:  register_word = fail_wide[31:0];
       RING_REG_FAIL_HIGH: register_word = fail_wide[63:32];
+      RING_REG_CONTROL:   register_word = {31'd0, micro_disable};
       default:            register_word = 32'd0;
     endcase
   end
@@ -146,6 +150,18 @@ module ring_node
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Control register
+  // --------------------------------------------------------------------------
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      micro_disable <= 1'b0;
+    end else if (control_write && byte_index == 3'd2) begin
+      micro_disable <= input_data[0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Handshake with the core
   // --------------------------------------------------------------------------
diff --git a/rtl/top/stonefish_btb.sv b/rtl/top/stonefish_btb.sv
index 4e13365..60d72fc 100644
--- a/rtl/top/stonefish_btb.sv
+++ b/rtl/top/stonefish_btb.sv
@@ -76,6 +76,8 @@ module stonefish_btb
   logic                                       micro_write_far;
   logic [PC_BITS-1:0]                         micro_write_target;
   logic [3:0]                                 micro_write_index;
+  logic                                       micro_disable;
+  logic                                       core_micro_disable;
 
   // Lookups in flight
   logic [3:0]                                 pipe_valid;
@@ -264,9 +266,18 @@ module stonefish_btb
     .lookup_offset      (lookup_offset)
   );
 
+  // The copy has no reset. A core reset outlasts its two stages, so the copy
+  // already equals CONTROL when the reset ends.
+  sync_cell u_micro_disable_sync (
+    .clk (clk),
+    .d   (micro_disable),
+    .q   (core_micro_disable)
+  );
+
   micro_btb u_micro_btb (
     .clk              (clk),
     .rst_n            (core_rst_n),
+    .micro_disable    (core_micro_disable),
     .lookup_pc        (f0_pc),
     .hit              (micro_hit),
     .hit_index        (micro_index),
@@ -839,7 +850,8 @@ module stonefish_btb
     .status_first_bank (status_first_bank),
     .status_first_sram (status_first_sram),
     .status_fail_mask  (status_fail_mask),
-    .status_drop_count (status_drop_count)
+    .status_drop_count (status_drop_count),
+    .micro_disable     (micro_disable)
   );
 
   // ==========================================================================
diff --git a/tb/btb_model.sv b/tb/btb_model.sv
index 761ff7c..9cdc7ec 100644
--- a/tb/btb_model.sv
+++ b/tb/btb_model.sv
@@ -54,6 +54,11 @@ package btb_model;
     logic [RESULT_SLOT_BITS-1:0] slots;
   } prediction_t;
 
+  typedef struct packed {
+    longint   at_edge;
+    resolve_t resolve;
+  } micro_match_t;
+
   typedef struct packed {
     logic [L2_SET_BITS-1:0]     set;
     logic [TAG_BITS-1:0]        l1_tag;
@@ -381,6 +386,13 @@ package btb_model;
     micro_entry_t micro [MICRO_ENTRIES];
     int           micro_pointer;
 
+    // Micro-BTB writes between their match and write edges
+    micro_match_t micro_matches [$];
+    logic         pending_valid;
+    logic         pending_invalidate;
+    int           pending_index;
+    micro_entry_t pending_entry;
+
     // Change times, for the checks that tolerate update latency
     longint       now;
     longint       l1_changed [NUM_BANKS][L1_SETS];
@@ -426,6 +438,11 @@ package btb_model;
       for (int index = 0; index < MICRO_ENTRIES; index++) micro[index] = '0;
       micro_pointer = 0;
       micro_changed.delete();
+      micro_matches.delete();
+      pending_valid      = 1'b0;
+      pending_invalidate = 1'b0;
+      pending_index      = 0;
+      pending_entry      = '0;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -537,46 +554,104 @@ package btb_model;
       micro_changed[block] = now;
     endfunction
 
-    function logic apply_micro(resolve_t resolve);
+    function logic micro_writes(resolve_t resolve);
+      return resolve.taken && resolve.kind != KIND_EMPTY &&
+             (!resolve.meta.micro_hit || resolve.mispredict || region_code(resolve.pc, resolve.target) == REGION_FAR);
+    endfunction
+
+    function logic micro_invalidates(resolve_t resolve);
+      return !resolve.taken && resolve.mispredict && resolve.meta.micro_hit;
+    endfunction
+
+    // A resolve presented in cycle t is matched at edge t + 2, against the
+    // entries as they stand before that edge with the write pending from the
+    // edge before taken as made, and written at edge t + 3
+    function void micro_resolve(resolve_t resolve);
+      micro_match_t match;
+      match.at_edge = now + 2;
+      match.resolve = resolve;
+      micro_matches.push_back(match);
+    endfunction
+
+    // One clk edge. Disabled is the core copy of micro_disable as this edge
+    // samples it. While it is 1 every valid bit is cleared, the write made at
+    // this edge is lost and the write matched here does not become pending,
+    // although its match still takes the round-robin victim.
+    function void micro_edge(logic disabled);
+      resolve_t     resolve;
       int           index;
-      micro_entry_t entry;
-      logic         write;
-      write = resolve.taken && resolve.kind != KIND_EMPTY &&
-              (!resolve.meta.micro_hit || resolve.mispredict ||
-               region_code(resolve.pc, resolve.target) == REGION_FAR);
-      if (write) begin
-        entry.valid  = 1'b1;
-        entry.block  = block_of(resolve.pc);
-        entry.offset = resolve.pc[2:0];
-        entry.kind   = resolve.kind;
-        entry.target = resolve.target;
-        index = micro_owner(entry.block);
-        if (index < 0) begin
-          index = micro_pointer;
-          micro_pointer = (micro_pointer + 1) % MICRO_ENTRIES;
+      logic         next_valid;
+      logic         next_invalidate;
+      int           next_index;
+      micro_entry_t next_entry;
+      next_valid      = 1'b0;
+      next_invalidate = 1'b0;
+      next_index      = 0;
+      next_entry      = '0;
+
+      // Match
+      while (micro_matches.size() > 0 && micro_matches[0].at_edge <= now) begin
+        resolve = micro_matches.pop_front().resolve;
+        if (micro_writes(resolve)) begin
+          next_entry.valid  = 1'b1;
+          next_entry.block  = block_of(resolve.pc);
+          next_entry.offset = resolve.pc[2:0];
+          next_entry.kind   = resolve.kind;
+          next_entry.target = resolve.target;
+          // The pending write counts as made, so its entry no longer belongs to the block it replaces
+          index = micro_owner(next_entry.block);
+          if (pending_valid && !pending_invalidate && index == pending_index) index = -1;
+          if (pending_valid && !pending_invalidate && pending_entry.block == next_entry.block) index = pending_index;
+          if (index < 0) begin
+            index = micro_pointer;
+            micro_pointer = (micro_pointer + 1) % MICRO_ENTRIES;
+          end
+          next_valid      = !disabled;
+          next_invalidate = 1'b0;
+          next_index      = index;
+        end else if (micro_invalidates(resolve)) begin
+          index = int'(resolve.meta.micro_index);
+          if (micro[index].valid && micro[index].block == block_of(resolve.pc)) begin
+            next_valid       = !disabled;
+            next_invalidate  = 1'b1;
+            next_index       = index;
+            next_entry       = '0;
+            next_entry.block = block_of(resolve.pc);
+          end
         end
-        if (micro[index].valid) micro_mark(micro[index].block);
-        micro_mark(entry.block);
-        if (micro[index] == entry) return 1'b0;
-        micro[index] = entry;
-        return 1'b1;
       end
-      if (!resolve.taken && resolve.mispredict && resolve.meta.micro_hit) begin
-        index = int'(resolve.meta.micro_index);
-        if (micro[index].valid && micro[index].block == block_of(resolve.pc)) begin
-          micro_mark(micro[index].block);
+
+      // Write matched at the edge before
+      if (pending_valid && !disabled) begin
+        if (!pending_invalidate && micro[pending_index] != pending_entry) begin
+          if (micro[pending_index].valid) micro_mark(micro[pending_index].block);
+          micro_mark(pending_entry.block);
+          micro[pending_index] = pending_entry;
+        end else if (pending_invalidate && micro[pending_index].valid && micro[pending_index].block == pending_entry.block) begin
+          micro_mark(pending_entry.block);
+          micro[pending_index].valid = 1'b0;
+        end
+      end
+
+      // Clear while disabled
+      if (disabled) begin
+        for (index = 0; index < MICRO_ENTRIES; index++) begin
+          if (micro[index].valid) micro_mark(micro[index].block);
           micro[index].valid = 1'b0;
-          return 1'b1;
         end
       end
-      return 1'b0;
+
+      pending_valid      = next_valid;
+      pending_invalidate = next_invalidate;
+      pending_index      = next_index;
+      pending_entry      = next_entry;
     endfunction
 
     // A resolve trains the bank of its block and the micro-BTB
     function logic apply_resolve(resolve_t resolve);
       logic changed;
       changed = apply_update(bank_of(resolve.pc), update_of(resolve));
-      changed = apply_micro(resolve) || changed;
+      micro_resolve(resolve);
       return changed;
     endfunction
 
diff --git a/tb/stonefish_btb_tb.sv b/tb/stonefish_btb_tb.sv
index 865bfb8..44eae88 100644
--- a/tb/stonefish_btb_tb.sv
+++ b/tb/stonefish_btb_tb.sv
@@ -535,6 +535,7 @@ module stonefish_btb_tb;
 
     core_edge = core_edge + 1;
     model.now = core_edge;
+    model.micro_edge(micro_copy_sampled());
 
     // Reset as the core logic sees it, two edges after the raw sample
     core_sample[2]    = core_sample[1];
@@ -3471,6 +3472,684 @@ module stonefish_btb_tb;
     wait_core(100);
   endtask
 
+  // ==========================================================================
+  // Micro-BTB disable
+  // ==========================================================================
+
+  // CONTROL as the bench expects it, by the time of each change
+  real         control_change_time [$];
+  logic        control_change_value [$];
+
+  // F0 edges from which the micro-BTB cannot hit, to the last such edge (-1 while open)
+  longint      disabled_from [$];
+  longint      disabled_to [$];
+
+  // Entries taken by fetch, by the edge that loaded their block into F0
+  logic        entry_log_on;
+  ftq_out_t    entry_by_f0 [longint];
+  longint      monitor_edge;
+  longint      report_edge_of [FTQ_ENTRIES];
+  logic [29:0] report_block_of [FTQ_ENTRIES];
+
+  // Ring reset planned by control_ring_reset
+  logic        ring_reset_planned;
+  longint      ring_reset_copy_edge;
+
+  initial begin
+    entry_log_on         = 1'b0;
+    monitor_edge         = 0;
+    ring_reset_planned   = 1'b0;
+    ring_reset_copy_edge = -1;
+    for (int index = 0; index < FTQ_ENTRIES; index++) begin
+      report_edge_of[index]  = -100;
+      report_block_of[index] = '0;
+    end
+  end
+
+  function automatic logic control_at(real at);
+    logic value;
+    value = 1'b0;
+    foreach (control_change_time[index]) begin
+      if (control_change_time[index] < at) value = control_change_value[index];
+    end
+    return value;
+  endfunction
+
+  function automatic logic control_now();
+    if (control_change_value.size() == 0) return 1'b0;
+    return control_change_value[control_change_value.size()-1];
+  endfunction
+
+  // The core copy sampled at this clk edge is CONTROL as the first stage took it two edges earlier
+  function automatic logic micro_copy_sampled();
+    return control_at($realtime - 2.0 * period_ns);
+  endfunction
+
+  // Core edge n falls at (n - 0.5) periods
+  function automatic longint first_edge_after(real at);
+    return longint'($floor(at / period_ns + 0.5)) + 1;
+  endfunction
+
+  function automatic real edge_distance(real at);
+    real position;
+    position = at / period_ns + 0.5;
+    position = position - $floor(position);
+    return ((position < 0.5) ? position : 1.0 - position) * period_ns;
+  endfunction
+
+  function automatic logic disabled_at(longint f0_edge);
+    foreach (disabled_from[index]) begin
+      if (f0_edge >= disabled_from[index] && (disabled_to[index] < 0 || f0_edge <= disabled_to[index])) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // A change of CONTROL at the given time, which the core copy takes at copy_edge
+  function automatic void control_changed(real change, logic value, longint copy_edge);
+    logic previous;
+    previous = control_now();
+    control_change_time.push_back(change);
+    control_change_value.push_back(value);
+    if (value && !previous) begin
+      disabled_from.push_back(copy_edge + 1);
+      disabled_to.push_back(-1);
+    end
+    if (!value && previous) disabled_to[disabled_to.size()-1] = copy_edge + 1;
+    if (debug) $display("[%0d] CONTROL %0d at %0.3f ns, core copy at edge %0d", core_edge, value, change, copy_edge);
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Monitor of entries by F0 edge
+  // ------------------------------------------------------------------------
+
+  // A block loaded into F0 at edge e is reported in the cycle ending at e + 7
+  always @(posedge clk) begin
+    ftq_out_t   entry;
+    dp_report_t report;
+    longint     f0_edge;
+    monitor_edge = monitor_edge + 1;
+    entry  = ftq_data;
+    report = dp_report;
+    if (ftq_valid === 1'b1 && ftq_ready === 1'b1 && !$isunknown(entry.index) && entry.index < FTQ_ENTRIES) begin
+      if (report_block_of[entry.index] == entry.start[32:3] && report_edge_of[entry.index] > 0) begin
+        f0_edge = report_edge_of[entry.index] - 7;
+        if (entry_log_on) entry_by_f0[f0_edge] = entry;
+        if (disabled_at(f0_edge) && (entry.meta.micro_hit || entry.source == SOURCE_MICRO))
+          fail($sformatf("entry %0d start %h loaded into F0 at edge %0d with micro_disable set: micro hit %0d source %0d",
+                         entry.index, entry.start, f0_edge, entry.meta.micro_hit, entry.source));
+      end
+    end
+    if (report.valid === 1'b1 && !$isunknown(report.index) && report.index < FTQ_ENTRIES) begin
+      report_edge_of[report.index]  = monitor_edge;
+      report_block_of[report.index] = report.block;
+    end
+  end
+
+  function automatic void check_f0(longint f0_edge, pc_t start, logic micro_hit, string what);
+    if (!entry_by_f0.exists(f0_edge)) begin
+      fail($sformatf("%s: no entry of the block loaded into F0 at edge %0d", what, f0_edge));
+      return;
+    end
+    if (entry_by_f0[f0_edge].start != start)
+      fail($sformatf("%s: F0 at edge %0d held %h, expected %h", what, f0_edge, entry_by_f0[f0_edge].start, start));
+    if (entry_by_f0[f0_edge].meta.micro_hit != micro_hit)
+      fail($sformatf("%s: block %h loaded into F0 at edge %0d has micro hit %0d, expected %0d", what, start, f0_edge,
+                     entry_by_f0[f0_edge].meta.micro_hit, micro_hit));
+  endfunction
+
+  function automatic void check_micro_index(longint f0_edge, int index, string what);
+    if (entry_by_f0.exists(f0_edge) && int'(entry_by_f0[f0_edge].meta.micro_index) != index)
+      fail($sformatf("%s: micro-BTB entry %0d hit at F0 edge %0d, expected entry %0d", what,
+                     entry_by_f0[f0_edge].meta.micro_index, f0_edge, index));
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Ring access with a known change time
+  // ------------------------------------------------------------------------
+
+  // Posts one frame to this node. Byte 0 is sampled at the ring edge after
+  // this one and byte 2 two edges later, so a CONTROL write changes the
+  // register at the fourth ring edge from here. A change within 100 ps of a
+  // core edge would leave the synchronizer free to take it at either of two
+  // edges, so such a ring edge is skipped.
+  task automatic control_post(logic write, logic [5:0] register, logic [31:0] data, output longint count,
+                              output longint copy_edge);
+    real change;
+    while (ring_queue.size() > 0) @(negedge ring_clk);
+    repeat (4) @(negedge ring_clk);
+    do begin
+      @(posedge ring_clk);
+      change = $realtime + 4.0 * RING_PERIOD_NS;
+    end while (edge_distance(change) < 0.1);
+    count     = response_count;
+    copy_edge = first_edge_after(change) + 1;
+    ring_frame(7'd0, 1'b0, write, register, data);
+    if (write && register == RING_REG_CONTROL) control_changed(change, data[0], copy_edge);
+  endtask
+
+  task automatic control_response(longint count, logic write, logic [5:0] register, logic [31:0] data,
+                                  output logic [31:0] result);
+    longint start;
+    start = ring_edge;
+    while (response_count == count && ring_edge < start + 40) @(negedge ring_clk);
+    result = response_data;
+    if (response_count == count) begin
+      fail($sformatf("no ring response to a frame for register %0d", register));
+      return;
+    end
+    if (response_register != register || response_write != write)
+      fail($sformatf("ring response names register %0d write %0d, expected %0d write %0d", response_register,
+                     response_write, register, write));
+    if (write && result != data) fail($sformatf("CONTROL write response data %h, expected %h", result, data));
+  endtask
+
+  task automatic control_set(logic value, output longint copy_edge);
+    longint      count;
+    logic [31:0] result;
+    control_post(1'b1, RING_REG_CONTROL, {31'd0, value}, count, copy_edge);
+    control_response(count, 1'b1, RING_REG_CONTROL, {31'd0, value}, result);
+  endtask
+
+  task automatic control_write(logic [31:0] data);
+    longint      count;
+    longint      copy_edge;
+    logic [31:0] result;
+    control_post(1'b1, RING_REG_CONTROL, data, count, copy_edge);
+    control_response(count, 1'b1, RING_REG_CONTROL, data, result);
+  endtask
+
+  task automatic control_expect(string what);
+    logic [31:0] value;
+    ring_read(RING_REG_CONTROL, value);
+    if (value != {31'd0, control_now()}) fail($sformatf("%s: CONTROL reads %h, expected %0d", what, value, control_now()));
+  endtask
+
+  // Ring reset alone for its minimum of four ring cycles. It returns CONTROL
+  // to 0 at the third ring edge that samples it low, and a read of CONTROL
+  // has its byte 0 sampled in the first cycle after the reset, at E + 2.
+  task automatic control_ring_reset();
+    real         start;
+    real         change;
+    longint      count;
+    logic [31:0] value;
+    while (ring_queue.size() > 0) @(negedge ring_clk);
+    repeat (4) @(negedge ring_clk);
+    do begin
+      @(posedge ring_clk);
+      start  = $realtime;
+      change = start + 3.0 * RING_PERIOD_NS;
+    end while (edge_distance(change) < 0.1);
+    ring_reset_copy_edge = first_edge_after(change) + 1;
+    control_changed(change, 1'b0, ring_reset_copy_edge);
+    ring_reset_planned = 1'b1;
+
+    #(1.0);
+    ring_rst_n = 1'b0;
+    #(4.0 * RING_PERIOD_NS);
+    ring_rst_n = 1'b1;
+
+    repeat (2) @(posedge ring_clk);
+    count = response_count;
+    ring_frame(7'd0, 1'b0, 1'b0, RING_REG_CONTROL, 32'hffffffff);
+    control_response(count, 1'b0, RING_REG_CONTROL, '0, value);
+    if (value != 0) fail($sformatf("CONTROL read in the first cycle after a ring reset: %h", value));
+    ring_reset_planned = 1'b0;
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Resolves at given cycles
+  // ------------------------------------------------------------------------
+
+  // Presents the resolves in consecutive cycles from the given one
+  task automatic resolves_from(longint cycle, resolve_t values [$]);
+    resolve_request_t request;
+    if (core_edge >= cycle - 2) fail($sformatf("resolves for cycle %0d planned too late", cycle));
+    while (core_edge < cycle - 2) @(negedge clk);
+    if (resolve_queue.size() != 0) fail("resolve queue busy at a planned resolve");
+    request.apply_model = 1'b1;
+    foreach (values[index]) begin
+      request.value = values[index];
+      resolve_queue.push_back(request);
+    end
+  endtask
+
+  function automatic resolve_t micro_write_of(pc_t pc, pc_t target);
+    return make_resolve(pc, KIND_DIRECT, 1'b1, target, 1'b0, '0);
+  endfunction
+
+  function automatic resolve_t redirect_of(pc_t address);
+    return make_resolve(address - 1'b1, KIND_COND, 1'b0, '0, 1'b1, '0);
+  endfunction
+
+  function automatic pc_t at_offset(pc_t block, int offset);
+    return {block[PC_BITS-1:3], 3'(offset)};
+  endfunction
+
+  // Predictions that fetch takes on the path, per 1,000 cycles
+  task automatic accepted_rate(longint cycles, output longint rate, output longint loose);
+    longint accepted;
+    longint loose_before;
+    accepted     = checked_exact + checked_loose;
+    loose_before = checked_loose;
+    wait_core(cycles);
+    rate  = (checked_exact + checked_loose - accepted) * 1000 / cycles;
+    loose = checked_loose - loose_before;
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Register
+  // ------------------------------------------------------------------------
+
+  task automatic test_control_register();
+    logic [31:0] patterns [10];
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] status_clear;
+    logic [5:0]  neighbours [10];
+    logic        ok;
+    ring_byte_t  cut;
+
+    patterns   = '{32'h00000001, 32'hfffffffe, 32'hffffffff, 32'h00000000, 32'h00000100, 32'h01010100,
+                   32'h80000001, 32'h55555555, 32'haaaaaaaa, 32'h00000001};
+    neighbours = '{6'h04, 6'h07, 6'h01, 6'h0d, 6'h15, 6'h25, 6'h00, 6'h06, 6'h02, 6'h3f};
+
+    // Ring reset value
+    control_expect("after the ring reset");
+
+    // Bit 0 only
+    foreach (patterns[index]) begin
+      control_write(patterns[index]);
+      control_expect($sformatf("after writing %h", patterns[index]));
+    end
+    for (int index = 0; index < 6; index++) begin
+      control_write($urandom);
+      control_expect("after a random write");
+    end
+
+    // Other addresses and reads leave CONTROL alone, and COMMAND gets values that it ignores
+    control_write(32'h1);
+    foreach (neighbours[index]) begin
+      ring_write(neighbours[index], (neighbours[index] == RING_REG_COMMAND) ? 32'h0 : 32'hfffffffe);
+      ring_access(1'b0, neighbours[index], 32'hfffffffe, value, ok);
+      if (neighbours[index] != RING_REG_STATUS && neighbours[index] != RING_REG_FAIL_HIGH && value != 0)
+        fail($sformatf("register %h reads %h with CONTROL at 1", neighbours[index], value));
+    end
+    ring_read(RING_REG_FAIL_HIGH, value);
+    if (value != 0) fail($sformatf("FAIL_HIGH reads %h with CONTROL at 1", value));
+    ring_read(RING_REG_STATUS, status);
+    control_expect("after writes and reads of other registers");
+    control_write(32'h0);
+    ring_read(RING_REG_STATUS, status_clear);
+    if (status_clear != status) fail($sformatf("STATUS reads %h with CONTROL at 1 and %h at 0", status, status_clear));
+    foreach (neighbours[index]) begin
+      ring_write(neighbours[index], (neighbours[index] == RING_REG_COMMAND) ? 32'h3 : 32'hffffffff);
+      ring_access(1'b0, neighbours[index], 32'hffffffff, value, ok);
+    end
+    control_expect("after writes of 1 to other registers");
+
+    // Frames that are not writes to this node
+    ring_frame(7'd2, 1'b0, 1'b1, RING_REG_CONTROL, 32'h1);
+    ring_frame(7'd0, 1'b1, 1'b1, RING_REG_CONTROL, 32'h1);
+    ring_access(1'b0, RING_REG_CONTROL, 32'hffffffff, value, ok);
+    if (value != 0) fail($sformatf("CONTROL reads %h after frames for other nodes and a response", value));
+
+    // A write cut short before its byte 2 by a new frame
+    control_write(32'h1);
+    while (ring_queue.size() > 0) @(negedge ring_clk);
+    repeat (4) @(negedge ring_clk);
+    cut.frame = 1'b1;
+    cut.data  = 8'h00;
+    ring_queue.push_back(cut);
+    cut.frame = 1'b0;
+    cut.data  = {1'b1, 1'b0, RING_REG_CONTROL};
+    ring_queue.push_back(cut);
+    ring_frame(7'd0, 1'b0, 1'b0, RING_REG_CONTROL, '0);
+    repeat (20) @(negedge ring_clk);
+    control_expect("after a write cut short by a new frame");
+
+    // Taken while a march keeps the command busy; the march write leaves CONTROL alone
+    control_write(32'h0);
+    model.unsettle(4000);
+    ring_write(RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH});
+    ring_read(RING_REG_STATUS, status);
+    if (!status[0]) fail("march not busy after its COMMAND write");
+    control_expect("after the COMMAND write of a march");
+    control_write(32'h1);
+    control_expect("written while a march is busy");
+    control_write(32'h0);
+    control_expect("cleared while a march is busy");
+    ring_read(RING_REG_STATUS, status);
+    if (!status[0]) fail("march finished before the CONTROL writes, so they were not made while busy");
+    while (status[0]) ring_read(RING_REG_STATUS, status);
+    expect_status_done(status, 1'b1, "march with CONTROL writes");
+    quiesce();
+    model.clear_contents();
+    model.settle();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Workload with the micro-BTB off
+  // ------------------------------------------------------------------------
+
+  // The workload's loop with its last block in a far region, so that two of
+  // its branches are far. Every prediction is checked exactly against the model.
+  task automatic test_workload_disabled();
+    longint copy_edge;
+    longint rate;
+    longint loose;
+    longint mispredicts_before;
+
+    branch_unit_on = 1'b0;
+    quiesce();
+    control_set(1'b1, copy_edge);
+    program_branches.delete();
+    build_loop(12, 40, 1'b1);
+    branch_unit_on = 1'b1;
+    redirect_to(loop_start);
+    wait_core(1500);
+
+    mispredicts_before = mispredicts;
+    accepted_rate(4000, rate, loose);
+    $display("FIGURE predictions_per_kcycle_disabled %0d", rate);
+    $display("with micro_disable set: %0d mispredicts in 4000 cycles", mispredicts - mispredicts_before);
+    if (loose != 0) fail($sformatf("%0d entries of the disabled workload not checked exactly", loose));
+    if (mispredicts == mispredicts_before) fail("far branches were not mispredicted with micro_disable set");
+
+    // Cleared, the micro-BTB fills again and the loop runs at one block per cycle
+    control_set(1'b0, copy_edge);
+    wait_core(1500);
+    accepted_rate(2000, rate, loose);
+    $display("after micro_disable is cleared: %0d predictions per 1000 cycles", rate);
+    if (rate < 1000) fail($sformatf("far loop after micro_disable is cleared: %0d predictions per 1000 cycles", rate));
+    if (loose != 0) fail($sformatf("%0d entries after micro_disable is cleared not checked exactly", loose));
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Set and clear in mid-traffic
+  // ------------------------------------------------------------------------
+
+  // One set and clear. A chain of six micro-BTB blocks runs into block x,
+  // which reaches F0 at edge k, the last edge at which a lookup can hit, on a
+  // write made at k. With far_x, x already holds a far target that the write
+  // replaces, and its L1 and L2 steps keep the micro-BTB target after the
+  // clear. The write matched at k + 1 goes to a resident block (match 0), to
+  // the block of the pending write (1) or to a new one (2). At the clear the
+  // write of c - 2 is dropped and that of c - 1 is kept. With self_redirect
+  // the kept write is itself a redirect into its block, which reaches F0 at
+  // c + 1, the last edge without a hit, and hits after its L1 override.
+  task automatic control_round(int round, logic far_x, int match, logic self_redirect);
+    pc_t      chain [6];
+    pc_t      x;
+    pc_t      y;
+    pc_t      y_new;
+    pc_t      pending_block;
+    pc_t      new_block;
+    pc_t      fresh [3];
+    pc_t      dropped;
+    pc_t      kept;
+    pc_t      kept_target;
+    pc_t      next_after_x;
+    longint   k;
+    longint   c;
+    longint   count;
+    int       base;
+    int       region;
+    int       pointer_before;
+    int       x_index;
+    int       expected_pointer;
+    int       kept_index;
+    resolve_t values [$];
+    ftq_out_t entry;
+    logic [31:0] result;
+
+    base   = (round * 16) % 64;
+    region = 160 + 4 * round;
+    for (int index = 0; index < 6; index++) chain[index] = place(index, base + index, 1, 3, region);
+    x             = place(6, base + 6, 1, 3, region);
+    y             = far_x ? place(7, base + 7, 1, 3, region + 977) : place(7, base + 7, 1, 3, region);
+    y_new         = place(0, base + 8, 1, 3, region + 977);
+    pending_block = place(1, base + 9, 1, 3, region);
+    new_block     = place(2, base + 10, 1, 3, region);
+    for (int index = 0; index < 3; index++) fresh[index] = place(3 + index, base + 11 + index, 1, 3, region);
+    dropped       = place(6, base + 14, 1, 3, region);
+    kept          = place(7, base + 15, 1, 3, region);
+    kept_target   = place(0, base + 15, 2, 3, region);
+
+    // The chain and y are trained in the micro-BTB and both levels, x and kept
+    // in both levels only (a far branch also writes the micro-BTB)
+    branch_unit_on = 1'b0;
+    quiesce();
+    for (int index = 0; index < 5; index++) train_both(at_offset(chain[index], 6), KIND_DIRECT, chain[index + 1]);
+    train_both(at_offset(chain[5], 6), KIND_DIRECT, x);
+    train_bank(at_offset(x, 5), KIND_DIRECT, 1'b1, y);
+    train_both(at_offset(y, 4), KIND_DIRECT, chain[0]);
+    if (far_x) train_both(at_offset(y_new, 4), KIND_DIRECT, chain[0]);
+    if (self_redirect) train_bank(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept);
+    else train_bank(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept_target);
+    quiesce();
+    if (far_x != (model.micro_owner(block_of(x)) >= 0)) fail($sformatf("round %0d: x held in the micro-BTB %0d", round,
+                                                                      model.micro_owner(block_of(x)) >= 0));
+    entry_log_on = 1'b1;
+    redirect_to(chain[0]);
+    wait_core(60);
+
+    // Set. F0 takes the chain from k - 6, x at k and its target at k + 1.
+    control_post(1'b1, RING_REG_CONTROL, 32'h1, count, k);
+    values.delete();
+    values.push_back(redirect_of(chain[0]));
+    resolves_from(k - 8, values);
+    next_after_x = far_x ? y_new : y;
+    values.delete();
+    values.push_back(micro_write_of(at_offset(x, 5), next_after_x));
+    values.push_back(micro_write_of(at_offset(pending_block, 3), random_target(pending_block, REGION_SAME)));
+    case (match)
+      0:       values.push_back(micro_write_of(at_offset(chain[2], 6), chain[3]));
+      1:       values.push_back(micro_write_of(at_offset(pending_block, 3), random_target(pending_block, REGION_SAME)));
+      default: values.push_back(micro_write_of(at_offset(new_block, 2), random_target(new_block, REGION_SAME)));
+    endcase
+    resolves_from(k - 3, values);
+    pointer_before   = model.micro_pointer;
+    x_index          = far_x ? model.micro_owner(block_of(x)) : pointer_before;
+    expected_pointer = pointer_before + (far_x ? 0 : 1) + 1 + ((match == 2) ? 1 : 0);
+    control_response(count, 1'b1, RING_REG_CONTROL, 32'h1, result);
+    while (core_edge < k + 40) @(negedge clk);
+
+    for (int index = 0; index < 6; index++)
+      check_f0(k - 6 + index, chain[index], 1'b1, $sformatf("round %0d, chain block %0d before the set", round, index));
+    check_f0(k, x, 1'b1, $sformatf("round %0d, block at edge k on the write made at k", round));
+    check_micro_index(k, x_index, $sformatf("round %0d, block at edge k", round));
+    if (entry_by_f0.exists(k)) begin
+      entry = entry_by_f0[k];
+      if (!entry.taken || entry.end_offset != 3'd5 || entry.taken_far != far_x)
+        fail($sformatf("round %0d: block at edge k predicted taken %0d end %0d far %0d, expected taken at 5, far %0d",
+                       round, entry.taken, entry.end_offset, entry.taken_far, far_x));
+    end
+    check_f0(k + 1, next_after_x, 1'b0, $sformatf("round %0d, first block after the set", round));
+
+    // Writes while the bit is set are dropped and each takes the victim
+    for (int index = 0; index < 3; index++) begin
+      resolve_request_t request;
+      request.value       = micro_write_of(at_offset(fresh[index], 1), random_target(fresh[index], REGION_SAME));
+      request.apply_model = 1'b1;
+      resolve_queue.push_back(request);
+      wait_core(15);
+    end
+    wait_core(40);
+    expected_pointer = (expected_pointer + 3) % MICRO_ENTRIES;
+    if (model.micro_pointer != expected_pointer)
+      fail($sformatf("round %0d: model victim pointer %0d, expected %0d", round, model.micro_pointer, expected_pointer));
+
+    // Clear. The write of c - 2 is dropped, that of c - 1 is kept.
+    control_post(1'b1, RING_REG_CONTROL, 32'h0, count, c);
+    values.delete();
+    values.push_back(micro_write_of(at_offset(dropped, 4), random_target(dropped, REGION_SAME)));
+    if (self_redirect) begin
+      values.push_back(make_resolve(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept, 1'b1, '0));
+    end else begin
+      values.push_back(micro_write_of(at_offset(kept, 5), kept_target));
+      values.push_back(redirect_of(kept));
+    end
+    resolves_from(c - 2, values);
+    kept_index = (model.micro_pointer + 1) % MICRO_ENTRIES;
+    control_response(count, 1'b1, RING_REG_CONTROL, 32'h0, result);
+    while (core_edge < c + 40) @(negedge clk);
+
+    if (self_redirect) begin
+      check_f0(c + 1, kept, 1'b0, $sformatf("round %0d, block at edge c + 1", round));
+      for (longint f0_edge = c + 2; f0_edge <= c + 6; f0_edge++) begin
+        if (entry_by_f0.exists(f0_edge))
+          fail($sformatf("round %0d: entry %h from F0 edge %0d survived the L1 override at c + 6", round,
+                         entry_by_f0[f0_edge].start, f0_edge));
+      end
+      check_f0(c + 7, kept, 1'b1, $sformatf("round %0d, block after its L1 override", round));
+      check_micro_index(c + 7, kept_index, $sformatf("round %0d, first write after the clear", round));
+    end else begin
+      check_f0(c + 2, kept, 1'b1, $sformatf("round %0d, block at edge c + 2", round));
+      check_micro_index(c + 2, kept_index, $sformatf("round %0d, first write after the clear", round));
+      check_f0(c + 3, kept_target, 1'b0, $sformatf("round %0d, target of the first hit after the clear", round));
+    end
+    entry_log_on = 1'b0;
+    entry_by_f0.delete();
+
+    // The micro-BTB came back empty, and the dropped writes left nothing
+    probe(chain[0], entry);
+    if (entry.meta.micro_hit) fail($sformatf("round %0d: entry of %h survived the clear", round, chain[0]));
+    probe(pending_block, entry);
+    if (entry.meta.micro_hit) fail($sformatf("round %0d: write dropped at k + 1 hit", round));
+    probe(dropped, entry);
+    if (entry.meta.micro_hit) fail($sformatf("round %0d: write dropped at c hit", round));
+    probe(fresh[1], entry);
+    if (entry.meta.micro_hit) fail($sformatf("round %0d: write dropped while set hit", round));
+    wait_core(20);
+  endtask
+
+  task automatic test_control_edges();
+    control_round(0, 1'b0, 0, 1'b0);
+    control_round(1, 1'b1, 1, 1'b1);
+    control_round(2, 1'b0, 2, 1'b1);
+    control_round(3, 1'b1, 0, 1'b0);
+    control_expect("after the set and clear rounds");
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Resets with the bit set
+  // ------------------------------------------------------------------------
+
+  task automatic test_control_resets();
+    longint   copy_edge;
+    longint   rate;
+    longint   loose;
+    pc_t      kept;
+    pc_t      kept_target;
+    pc_t      dropped;
+    pc_t      first_branch;
+    int       kept_index;
+    resolve_t values [$];
+    ftq_out_t entry;
+
+    kept         = place(5, 58, 1, 13, 170);
+    kept_target  = place(2, 59, 1, 13, 170);
+    dropped      = place(4, 57, 1, 13, 170);
+    first_branch = {loop_start[PC_BITS-1:3], 3'd7};
+    if (!program_branches.exists(first_branch)) fail("no branch at the end of the loop's first block");
+
+    // Set in mid-traffic
+    control_set(1'b1, copy_edge);
+    wait_core(400);
+
+    // Ring reset alone, which turns the micro-BTB back on, empty, at its clear edge
+    branch_unit_on = 1'b0;
+    train_bank(at_offset(kept, 5), KIND_DIRECT, 1'b1, kept_target);
+    redirect_to(loop_start);
+    wait_core(60);
+    entry_log_on = 1'b1;
+    fork
+      control_ring_reset();
+      begin
+        while (!ring_reset_planned) @(negedge clk);
+        values.delete();
+        values.push_back(micro_write_of(at_offset(dropped, 4), random_target(dropped, REGION_SAME)));
+        values.push_back(micro_write_of(at_offset(kept, 5), kept_target));
+        values.push_back(redirect_of(kept));
+        resolves_from(ring_reset_copy_edge - 2, values);
+        kept_index = (model.micro_pointer + 1) % MICRO_ENTRIES;
+      end
+    join
+    while (core_edge < ring_reset_copy_edge + 40) @(negedge clk);
+    check_f0(ring_reset_copy_edge + 2, kept, 1'b1, "ring reset, block at edge c + 2");
+    check_micro_index(ring_reset_copy_edge + 2, kept_index, "ring reset, first write after the clear");
+    check_f0(ring_reset_copy_edge + 3, kept_target, 1'b0, "ring reset, target of the first hit");
+    entry_log_on = 1'b0;
+    entry_by_f0.delete();
+    probe(loop_start, entry);
+    if (entry.meta.micro_hit) fail("micro-BTB entry survived a ring reset with micro_disable set");
+    probe(dropped, entry);
+    if (entry.meta.micro_hit) fail("write dropped at the ring reset's clear edge hit");
+    control_expect("after the ring reset");
+
+    // The loop fills the micro-BTB and runs at one block per cycle again
+    redirect_to(loop_start);
+    branch_unit_on = 1'b1;
+    wait_core(800);
+    accepted_rate(1000, rate, loose);
+    if (rate < 1000) fail($sformatf("loop after a ring reset cleared micro_disable: %0d per 1000 cycles", rate));
+
+    // Core reset alone, after which the bit stays set and the micro-BTB off. A
+    // redirect that writes the micro-BTB is taken in the first cycle after it.
+    control_set(1'b1, copy_edge);
+    wait_core(300);
+    branch_unit_on = 1'b0;
+    fork
+      begin
+        @(negedge clk);
+        core_reset(8);
+      end
+      begin
+        resolve_request_t request;
+        while (!core_reset_now) @(negedge clk);
+        while (!(core_high_edge >= 0 && core_edge == core_high_edge)) @(negedge clk);
+        request.value       = make_resolve(first_branch, program_branches[first_branch].kind, 1'b1,
+                                           program_branches[first_branch].target, 1'b1, '0);
+        request.apply_model = 1'b1;
+        resolve_queue.push_back(request);
+        wait_core(16);
+        if (last_restart_edge < core_release_edge || last_restart_entry.start != program_branches[first_branch].target)
+          fail("redirect in the first cycle after the core reset was not taken");
+      end
+    join
+    branch_unit_on = 1'b1;
+    wait_core(600);
+    control_expect("after a core reset");
+
+    // Cleared in traffic; entries written after the core reset's victim pointer
+    control_set(1'b0, copy_edge);
+    wait_core(800);
+    accepted_rate(1000, rate, loose);
+    if (rate < 1000) fail($sformatf("loop after micro_disable is cleared: %0d per 1000 cycles", rate));
+    if (loose != 0) fail($sformatf("%0d entries after the core reset not checked exactly", loose));
+
+    // Both resets with the bit set
+    control_set(1'b1, copy_edge);
+    wait_core(200);
+    branch_unit_on = 1'b0;
+    fork
+      control_ring_reset();
+      begin
+        @(negedge clk);
+        wait_core($urandom_range(0, 12));
+        core_reset(8);
+      end
+    join
+    wait_core_release();
+    wait_core(300);
+    control_expect("after both resets");
+    redirect_to(loop_start);
+    branch_unit_on = 1'b1;
+    wait_core(800);
+    accepted_rate(1000, rate, loose);
+    if (rate < 1000) fail($sformatf("loop after both resets: %0d per 1000 cycles", rate));
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -3578,13 +4257,13 @@ module stonefish_btb_tb;
     wait_core(300);
 
     case (test_name)
-      "workload":  test_workload();
+      "workload":  begin test_workload(); test_workload_disabled(); end
       "override":  test_override();
       "direction": test_direction();
       "update":    test_update();
-      "far":       test_far();
-      "mbist":     test_mbist();
-      "reset":     test_reset();
+      "far":       begin test_far(); test_control_edges(); end
+      "mbist":     begin test_mbist(); test_control_register(); end
+      "reset":     begin test_reset(); test_control_resets(); end
       "handshake": test_handshake();
       "replace":   test_replace();
       "sweep":     test_sweep();
