// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;
  import btb_pkg::*;

  `include "scan_chains.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int SHIFT_PERIOD = 10000;
  localparam int RING_OFFSET  = 3000;
  localparam int MARGIN       = 16;
  localparam int REPORT_LIMIT = 10;

`ifdef SCAN_BANK
  localparam int CHAINS = BANK_SCAN_CHAINS;
`else
  localparam int CHAINS = SCAN_CHAINS;
`endif

  // ==========================================================================
  // Clocks and test inputs
  // ==========================================================================

  // Both clocks shift at 100 MHz. The ring clock lags by 3 ns, so that a
  // chain holding flops of both clocks shows up as one flop short.
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en    = 1'b1;
  logic test_mode  = 1'b1;

  always #(SHIFT_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_OFFSET);
    forever #(SHIFT_PERIOD / 2) ring_clk = !ring_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_BANK

  // ==========================================================================
  // Bank partition
  // ==========================================================================

  logic                        lookup_valid  = 1'b0;
  logic [VA_BITS-1:SET_LSB]    lookup_va     = '0;
  logic [2:0]                  lookup_offset = '0;
  logic                        update_valid  = 1'b0;
  logic [L2_SET_BITS-1:0]      update_set    = '0;
  logic [TAG_BITS-1:0]         update_l1_tag = '0;
  logic [TAG_BITS-1:0]         update_l2_tag = '0;
  logic [2:0]                  update_offset = '0;
  logic [1:0]                  update_kind   = '0;
  logic                        update_taken  = 1'b0;
  logic [1:0]                  update_region = '0;
  logic [LOW_TARGET_BITS-1:0]  update_target = '0;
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
  logic                        bist_active  = 1'b0;
  logic                        bist_write   = 1'b0;
  logic                        bist_read    = 1'b0;
  logic [7:0]                  bist_address = '0;
  logic                        bist_data    = 1'b0;
  logic                        bist_expect  = 1'b0;
  logic                        bist_clear   = 1'b0;
  logic [SRAMS_PER_BANK-1:0]   bist_fail;

  btb_bank dut (.*);

  localparam bit RING_CHAIN [CHAINS] = '{default: 1'b0};

  function automatic string partition_of(input int chain);
    return "";
  endfunction

  function automatic int partition_chain(input int chain);
    return -1;
  endfunction

`else

  // ==========================================================================
  // Top level
  // ==========================================================================

  logic                         ftq_valid;
  logic                         ftq_ready     = 1'b0;
  logic [FTQ_DATA_BITS-1:0]     ftq_data;
  logic                         resolve_valid = 1'b0;
  logic [RESOLVE_DATA_BITS-1:0] resolve_data  = '0;
  logic [DP_REPORT_BITS-1:0]    dp_report;
  logic [DP_OVERRIDE_BITS-1:0]  dp_override   = '0;
  logic [FILL_DATA_BITS-1:0]    fill_in_data  = '0;
  logic [FILL_CTRL_BITS-1:0]    fill_in_ctrl  = '0;
  logic [FILL_DATA_BITS-1:0]    fill_out_data;
  logic [FILL_CTRL_BITS-1:0]    fill_out_ctrl;
  logic [7:0]                   ring_in_data  = '0;
  logic                         ring_in_frame = 1'b0;
  logic [7:0]                   ring_out_data;
  logic                         ring_out_frame;

  stonefish_btb dut (.*);

  // Chain 0 holds the ring domain and every other chain the core domain
  localparam bit RING_CHAIN [CHAINS] = '{0: 1'b1, default: 1'b0};

  // Bank b owns top chains TOP + b * BANK to TOP + b * BANK + BANK - 1
  function automatic string partition_of(input int chain);
    if (chain < TOP_SCAN_CHAINS) begin
      return "";
    end
    return $sformatf("u_bank%0d", (chain - TOP_SCAN_CHAINS) / BANK_SCAN_CHAINS);
  endfunction

  function automatic int partition_chain(input int chain);
    return chain < TOP_SCAN_CHAINS ? -1 : (chain - TOP_SCAN_CHAINS) % BANK_SCAN_CHAINS;
  endfunction

`endif

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Every chain takes one stream of five parts, each longer than the
  // longest chain: random bits that flush the unknown start, a single one
  // in zeros, a single zero in ones, and random bits twice, the first time
  // with both resets pulsed.
  int   longest;
  int   stream_length;
  int   reset_start;
  bit   stream [CHAINS][$];
  int   checked;
  int   mismatches;
  int   chain_mismatches [CHAINS];

  task automatic build_streams();
    int part;
    longest = 0;
    foreach (TRACED_LENGTH[chain]) begin
      longest = TRACED_LENGTH[chain] > longest ? TRACED_LENGTH[chain] : longest;
    end
    part          = longest + MARGIN;
    stream_length = 5 * part;
    reset_start   = 3 * part + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < stream_length; index++) begin
        case (index / part)
          1:       stream[chain].push_back(index == part);
          2:       stream[chain].push_back(index != 2 * part);
          default: stream[chain].push_back(1'($urandom));
        endcase
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // After shift c the chain output shows the bit driven L shifts earlier,
  // complemented where the chain inverts.
  task automatic compare(input int chain, input int shift);
    int   length;
    logic expected;
    length = TRACED_LENGTH[chain];
    if (shift < length || shift - length >= stream_length) begin
      return;
    end
    expected = stream[chain][shift - length] ^ TRACED_INVERT[chain];
    checked++;
    if (scan_out[chain] !== expected) begin
      mismatches++;
      chain_mismatches[chain]++;
      if (mismatches <= REPORT_LIMIT) begin
        $error("chain %0d: scan_out %b after shift %0d, expected %b", chain, scan_out[chain], shift, expected);
      end
    end
  endtask

  task automatic shift_domain(input bit ring, input int total);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING_CHAIN[chain] == ring) begin
        scan_in[chain] = stream[chain][0];
      end
    end
    for (int shift = 1; shift <= total; shift++) begin
      if (ring) @(negedge ring_clk);
      else      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING_CHAIN[chain] == ring) begin
          compare(chain, shift);
          scan_in[chain] = shift < stream_length ? stream[chain][shift] : 1'b0;
        end
      end
    end
  endtask

  // Both resets pulse once in the last random part. Shift must not see them.
  initial begin
    wait (reset_start > 0);
    repeat (reset_start) @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // ==========================================================================
  // Run and result
  // ==========================================================================

  initial begin
    int total;
    int inverting;

    checked    = 0;
    mismatches = 0;
    inverting  = 0;
    foreach (chain_mismatches[chain]) chain_mismatches[chain] = 0;

    if (TRACED_CHAINS != CHAINS) begin
      $fatal(1, "scan_shift: the netlist has %0d chains, the package %0d", TRACED_CHAINS, CHAINS);
    end
    // The trace fails on its own. The shift is judged only by what it sees.
    if (TRACED_ERRORS != 0) begin
      $display("scan_shift: the chain trace found %0d errors", TRACED_ERRORS);
    end
    foreach (RING_CHAIN[chain]) begin
      if (TRACED_RING[chain] != RING_CHAIN[chain]) begin
        $error("scan_shift: chain %0d is traced to %s", chain, TRACED_RING[chain] ? "ring_clk" : "clk");
        mismatches++;
      end
      if (TRACED_PART[chain] != partition_of(chain) || TRACED_PART_CHAIN[chain] != partition_chain(chain)) begin
        $error("scan_shift: chain %0d is traced through '%s' chain %0d", chain, TRACED_PART[chain],
               TRACED_PART_CHAIN[chain]);
        mismatches++;
      end
      inverting += TRACED_INVERT[chain];
    end

    build_streams();
    total = stream_length + longest;
    $display("scan_shift: %0d chains, longest %0d flops, %0d inverting, %0d shifts", CHAINS, longest, inverting,
             total);

    fork
      shift_domain(1'b0, total);
      shift_domain(1'b1, total);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_mismatches[chain] != 0) begin
        $display("scan_shift: chain %0d, %0d flops, %0d mismatches", chain, TRACED_LENGTH[chain],
                 chain_mismatches[chain]);
      end
    end
    $display("scan_shift: %0d bits compared, %0d mismatches", checked, mismatches);
    if (mismatches != 0) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
