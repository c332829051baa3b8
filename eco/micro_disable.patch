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
