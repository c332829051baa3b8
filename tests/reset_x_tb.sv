// ============================================================================
// reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module reset_x_tb;
  import btb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CLK_PERIOD        = 952;
  localparam int RING_PERIOD       = 4000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  // At the top the core reset ends no earlier than four ring and three core
  // cycles after the ring reset falls, as a system that needs the micro-BTB
  // from the first redirect must release it. Ended sooner, the core copy of
  // CONTROL is still undefined at the first micro-BTB write, whose effect is
  // then undefined too.
  localparam int TOP_CORE_RESET_CYCLES = 21;
  localparam int RUN_CYCLES        = 700;
  localparam int SWEEP_WORDS       = 256;
  localparam int REPORT_LIMIT      = 10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk        = 1'b0;
  logic rst_n      = 1'b0;
  logic core_ready = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  int   checks;
  int   unknowns;
  int   core_cycle;
  int   high_count [string];

  // Cycles at 1 are counted too, to show that traffic reached each output
  task automatic check_known(input string name, input logic value);
    checks++;
    if (!high_count.exists(name)) begin
      high_count[name] = 0;
    end
    if (value === 1'b1) begin
      high_count[name]++;
    end
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("%s is unknown at %0t ps, cycle %0d after reset", name, $time, core_cycle);
      end
    end
  endtask

`ifdef RESET_X_BANK

  // ==========================================================================
  // Bank partition
  // ==========================================================================

  logic                        scan_en      = 1'b0;
  logic                        test_mode    = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_in      = 'x;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  logic                        lookup_valid  = 1'b0;
  logic [VA_BITS-1:SET_LSB]    lookup_va     = 'x;
  logic [2:0]                  lookup_offset = 'x;

  logic                        update_valid  = 1'b0;
  logic [L2_SET_BITS-1:0]      update_set    = 'x;
  logic [TAG_BITS-1:0]         update_l1_tag = 'x;
  logic [TAG_BITS-1:0]         update_l2_tag = 'x;
  logic [2:0]                  update_offset = 'x;
  logic [1:0]                  update_kind   = 'x;
  logic                        update_taken  = 'x;
  logic [1:0]                  update_region = 'x;
  logic [LOW_TARGET_BITS-1:0]  update_target = 'x;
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

  // The memory test holds the SRAMs from reset, as the top's controller does
  logic                        bist_active  = 1'b1;
  logic                        bist_write   = 1'b0;
  logic                        bist_read    = 1'b0;
  logic [7:0]                  bist_address = 'x;
  logic                        bist_data    = 'x;
  logic                        bist_expect  = 'x;
  logic                        bist_clear   = 1'b0;
  logic [SRAMS_PER_BANK-1:0]   bist_fail;

  btb_bank dut (.*);

  // Lookup and update traffic on a few blocks, so that lookups hit once
  // updates have written them. Every field is unknown while its valid is low.
  localparam int BLOCKS = 4;

  logic [VA_BITS-1:0] block_va [BLOCKS];

  initial begin
    foreach (block_va[index]) begin
      block_va[index] = {$urandom, $urandom} & ~((VA_BITS'(1) << SET_LSB) - 1);
    end
  end

  task automatic drive_traffic(input logic lookup, input logic update);
    logic [VA_BITS-1:0] va;
    va = block_va[$urandom % BLOCKS];
    lookup_valid  <= lookup;
    lookup_va     <= lookup ? va[VA_BITS-1:SET_LSB] : 'x;
    lookup_offset <= lookup ? 3'($urandom) : 'x;
    va = block_va[$urandom % BLOCKS];
    update_valid  <= update;
    update_set    <= update ? va[SET_LSB +: L2_SET_BITS] : 'x;
    update_l1_tag <= update ? l1_tag(va) : 'x;
    update_l2_tag <= update ? l2_tag(va) : 'x;
    update_offset <= update ? 3'($urandom) : 'x;
    update_kind   <= update ? 2'($urandom) : 'x;
    update_taken  <= update ? 1'($urandom) : 'x;
    update_region <= update ? 2'($urandom % 3) : 'x;
    update_target <= update ? LOW_TARGET_BITS'($urandom) : 'x;
  endtask

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    // Clear sweep, with traffic that the bank must hold off
    for (int word = 0; word < SWEEP_WORDS; word++) begin
      @(posedge clk);
      bist_write   <= 1'b1;
      bist_address <= 8'(word);
      bist_data    <= 1'b0;
      drive_traffic(1'($urandom), ($urandom % 8) == 0);
    end
    @(posedge clk);
    bist_write   <= 1'b0;
    bist_address <= 'x;
    bist_data    <= 'x;
    bist_active  <= 1'b0;

    forever begin
      @(posedge clk);
      drive_traffic(1'($urandom), ($urandom % 4) == 0);
    end
  end

  always @(negedge clk) begin
    if (core_ready) begin
      check_known("update_drop", update_drop);
      check_known("result_l1_hit", result_l1_hit);
      check_known("result_l2_hit", result_l2_hit);
    end
  end

`else

  // ==========================================================================
  // Top level
  // ==========================================================================

  logic                         ring_clk   = 1'b0;
  logic                         ring_rst_n = 1'b0;
  logic                         ring_ready = 1'b0;

  logic                         scan_en    = 1'b0;
  logic                         test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in    = 'x;
  logic [SCAN_CHAINS-1:0]       scan_out;

  logic                         ftq_valid;
  logic                         ftq_ready  = 1'b1;
  logic [FTQ_DATA_BITS-1:0]     ftq_data;

  logic                         resolve_valid = 1'b0;
  logic [RESOLVE_DATA_BITS-1:0] resolve_data  = 'x;

  logic [DP_REPORT_BITS-1:0]    dp_report;
  logic [DP_OVERRIDE_BITS-1:0]  dp_override   = {{(DP_OVERRIDE_BITS - 1){1'bx}}, 1'b0};

  logic [FILL_DATA_BITS-1:0]    fill_in_data  = 'x;
  logic [FILL_CTRL_BITS-1:0]    fill_in_ctrl  = {{(FILL_CTRL_BITS - 1){1'bx}}, 1'b0};
  logic [FILL_DATA_BITS-1:0]    fill_out_data;
  logic [FILL_CTRL_BITS-1:0]    fill_out_ctrl;

  logic [7:0]                   ring_in_data  = 'x;
  logic                         ring_in_frame = 1'b0;
  logic [7:0]                   ring_out_data;
  logic                         ring_out_frame;

  stonefish_btb dut (.*);

  // The ring clock starts at a random phase of the core clock
  initial begin
    int ring_phase;
    ring_phase = $urandom % CLK_PERIOD;
    $display("reset_x: ring clock starts at %0d ps", ring_phase);
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Resolve with known fields
  task automatic send_resolve(input logic [PC_BITS-1:0] pc, input logic [PC_BITS-1:0] target,
                              input logic [1:0] kind, input logic taken, input logic mispredict);
    resolve_t resolve;
    resolve            = '0;
    resolve.pc         = pc;
    resolve.target     = target;
    resolve.kind       = kind;
    resolve.taken      = taken;
    resolve.mispredict = mispredict;
    @(posedge clk);
    resolve_valid <= 1'b1;
    resolve_data  <= resolve;
    @(posedge clk);
    resolve_valid <= 1'b0;
    resolve_data  <= 'x;
  endtask

  // Core traffic: a redirect in the first cycle after reset, so that
  // lookups run through the clear sweep, then training resolves, fill
  // transfers and a fetch that stalls at random.
  initial begin
    repeat (TOP_CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    send_resolve(46'h1000, 46'h1040, KIND_DIRECT, 1'b1, 1'b1);

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      if (cycle % 64 == 20) begin
        send_resolve(46'h1008 + 46'(cycle), 46'h1200 + 46'(cycle), KIND_COND, 1'b1, 1'b0);
      end
      @(posedge clk);
      ftq_ready <= ($urandom % 4) != 0;
      if ($urandom % 8 == 0) begin
        fill_in_ctrl <= FILL_CTRL_BITS'({$urandom, 1'b1});
        fill_in_data <= {16{$urandom}};
      end else begin
        fill_in_ctrl <= {{(FILL_CTRL_BITS - 1){1'bx}}, 1'b0};
        fill_in_data <= 'x;
      end
    end
  end

  // Ring traffic: one STATUS read in the first cycle after the ring reset
  initial begin
    logic [7:0] frame [6];
    frame = '{8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_ready <= 1'b1;
    repeat (2) @(posedge ring_clk);
    foreach (frame[index]) begin
      ring_in_frame <= index == 0;
      ring_in_data  <= frame[index];
      @(posedge ring_clk);
    end
    ring_in_frame <= 1'b0;
    ring_in_data  <= 'x;
  end

  always @(negedge clk) begin
    if (core_ready) begin
      check_known("ftq_valid", ftq_valid);
      check_known("dp_report[0]", dp_report[0]);
      check_known("fill_out_ctrl[0]", fill_out_ctrl[0]);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_ready) begin
      check_known("ring_out_frame", ring_out_frame);
    end
  end

`endif

  // ==========================================================================
  // Run and result
  // ==========================================================================

  initial begin
    checks     = 0;
    unknowns   = 0;
    core_cycle = 0;
    wait (rst_n === 1'b1);
    core_ready = 1'b1;
    repeat (SWEEP_WORDS + RUN_CYCLES) begin
      @(posedge clk);
      core_cycle++;
    end
    $display("reset_x: %0d samples over %0d cycles, %0d unknown", checks, core_cycle, unknowns);
    foreach (high_count[name]) begin
      $display("reset_x: %s high in %0d samples", name, high_count[name]);
    end
    if (unknowns != 0) begin
      $error("reset_x: FAIL");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
