// ============================================================================
// mbist_record_tb.sv
// March run over the ring, with an optional stuck SRAM bit
// ============================================================================

`timescale 1ps / 1ps

`ifndef MBIST_FAULT_BIT
`define MBIST_FAULT_BIT 37
`endif

module mbist_record_tb;
  import btb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CLK_PERIOD        = 952;
  localparam int RING_PERIOD       = 4000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SWEEP_WAIT        = 300;
  localparam int CYCLE_LIMIT       = 15000;
  localparam int RESPONSE_LIMIT    = 40;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                         clk           = 1'b0;
  logic                         rst_n         = 1'b0;
  logic                         ring_clk      = 1'b0;
  logic                         ring_rst_n    = 1'b0;
  logic                         scan_en       = 1'b0;
  logic                         test_mode     = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in       = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;
  logic                         ftq_valid;
  logic                         ftq_ready     = 1'b1;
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

  always #(CLK_PERIOD / 2) clk = !clk;

  // The ring clock starts at a random phase of the core clock
  initial begin
    #($urandom % RING_PERIOD);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  longint core_cycle = 0;

  always @(posedge clk) core_cycle++;

  // ==========================================================================
  // Fault
  // ==========================================================================

  // One read data bit of one SRAM model is held, or let go. The SRAM index
  // is that of the fail mask: 0 to 3 are the L2 ways, 4 is the L1 SRAM.
  int   fault_bank  = -1;
  int   fault_sram  = -1;
  logic fault_value = 1'b0;
  logic fault_on    = 1'b0;

  `define HOLD(path) if (fault_on) force path = fault_value; else release path;

`ifdef MBIST_NETLIST
  `define HOLD_BANK(bank) \
    case (fault_sram) \
      0: `HOLD(dut.bank.\l2_array[0].u_sram.u_macro .rd_out[`MBIST_FAULT_BIT]) \
      1: `HOLD(dut.bank.\l2_array[1].u_sram.u_macro .rd_out[`MBIST_FAULT_BIT]) \
      2: `HOLD(dut.bank.\l2_array[2].u_sram.u_macro .rd_out[`MBIST_FAULT_BIT]) \
      3: `HOLD(dut.bank.\l2_array[3].u_sram.u_macro .rd_out[`MBIST_FAULT_BIT]) \
      4: `HOLD(dut.bank.\u_l1_sram.u_macro .rd_out[`MBIST_FAULT_BIT]) \
      default: $fatal(1, "mbist_record: no SRAM %0d", fault_sram); \
    endcase
`else
  `define HOLD_BANK(bank) \
    case (fault_sram) \
      0: `HOLD(dut.bank.l2_array[0].u_sram.u_macro.rd_out[`MBIST_FAULT_BIT]) \
      1: `HOLD(dut.bank.l2_array[1].u_sram.u_macro.rd_out[`MBIST_FAULT_BIT]) \
      2: `HOLD(dut.bank.l2_array[2].u_sram.u_macro.rd_out[`MBIST_FAULT_BIT]) \
      3: `HOLD(dut.bank.l2_array[3].u_sram.u_macro.rd_out[`MBIST_FAULT_BIT]) \
      4: `HOLD(dut.bank.u_l1_sram.u_macro.rd_out[`MBIST_FAULT_BIT]) \
      default: $fatal(1, "mbist_record: no SRAM %0d", fault_sram); \
    endcase
`endif

  task automatic hold_fault(input logic on);
    fault_on = on;
    case (fault_bank)
      0: `HOLD_BANK(u_bank0)
      1: `HOLD_BANK(u_bank1)
      2: `HOLD_BANK(u_bank2)
      3: `HOLD_BANK(u_bank3)
      4: `HOLD_BANK(u_bank4)
      5: `HOLD_BANK(u_bank5)
      6: `HOLD_BANK(u_bank6)
      7: `HOLD_BANK(u_bank7)
      default: $fatal(1, "mbist_record: no bank %0d", fault_bank);
    endcase
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================

  logic [7:0] response [6];
  int         response_position = -1;
  int         response_count    = 0;

  // Response frames, recognized by the response bit in byte 0
  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1 && ring_out_data[7] === 1'b1) begin
      response[0]       <= ring_out_data;
      response_position <= 1;
    end else if (response_position > 0) begin
      response[response_position] <= ring_out_data;
      response_position <= response_position == 5 ? -1 : response_position + 1;
      if (response_position == 5) begin
        response_count <= response_count + 1;
      end
    end
  end

  task automatic ring_access(input logic write, input logic [5:0] register, input logic [31:0] data,
                             output logic [31:0] result);
    logic [7:0] frame [6];
    int         count;
    frame = '{8'h00, {write, 1'b0, register}, data[7:0], data[15:8], data[23:16], data[31:24]};
    count = response_count;
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_frame <= index == 0;
      ring_in_data  <= frame[index];
    end
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data  <= '0;
    for (int cycle = 0; cycle < RESPONSE_LIMIT && response_count == count; cycle++) begin
      @(negedge ring_clk);
    end
    if (response_count == count) begin
      $fatal(1, "mbist_record: no response to register 0x%02h", register);
    end
    if (response[1] !== {write, 1'b0, register}) begin
      $fatal(1, "mbist_record: response names 0x%02h, sent 0x%02h", response[1], {write, 1'b0, register});
    end
    result = {response[5], response[4], response[3], response[2]};
  endtask

  // ==========================================================================
  // One march run
  // ==========================================================================

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("mbist_record: %s", message);
    end
  endtask

  function automatic string sram_name(input int sram);
    return sram == L2_WAYS ? "L1" : $sformatf("L2 way %0d", sram);
  endfunction

  // Command, status polls until the run is no longer busy, and the fail mask
  task automatic march_record(input int expect_bank, input int expect_sram, output longint cycles);
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [31:0] ignored;
    logic [39:0] fail_mask;
    logic [39:0] expect_mask;
    longint      start_cycle;
    int          polls;

    start_cycle = core_cycle;
    ring_access(1'b1, RING_REG_COMMAND, {30'd0, RING_COMMAND_MARCH}, ignored);
    polls  = 0;
    status = 32'd1;
    while (status[0] === 1'b1 && core_cycle - start_cycle <= CYCLE_LIMIT) begin
      ring_access(1'b0, RING_REG_STATUS, '0, status);
      polls++;
    end
    ring_access(1'b0, RING_REG_FAIL_LOW, '0, fail_low);
    ring_access(1'b0, RING_REG_FAIL_HIGH, '0, fail_high);
    cycles    = core_cycle - start_cycle;
    fail_mask = {fail_high[7:0], fail_low};

    $display("mbist_record: march run and read back in %0d core cycles, %0d STATUS polls", cycles, polls);
    $display("mbist_record: STATUS 0x%08h  FAIL_HIGH 0x%08h  FAIL_LOW 0x%08h", status, fail_high, fail_low);
    if (status[3] === 1'b1) begin
      $display("mbist_record: named bank %0d SRAM %0d (%s)", status[10:8], status[14:12], sram_name(status[14:12]));
    end else begin
      $display("mbist_record: no failing SRAM named");
    end

    expect_mask = '0;
    if (expect_bank >= 0) begin
      expect_mask[expect_bank * SRAMS_PER_BANK + expect_sram] = 1'b1;
    end
    check(cycles <= CYCLE_LIMIT, $sformatf("%0d core cycles, limit %0d", cycles, CYCLE_LIMIT));
    check(status[2:0] === 3'b010, $sformatf("STATUS busy, done, aborted %b, expected 010", status[2:0]));
    check(status[4] === 1'b1, "STATUS does not mark a march result");
    check(status[3] === (expect_bank >= 0), $sformatf("STATUS fail %b", status[3]));
    check(fail_mask === expect_mask, $sformatf("fail mask 0x%010h, expected 0x%010h", fail_mask, expect_mask));
    check(fail_high[31:8] === '0, $sformatf("FAIL_HIGH 0x%08h has bits above the mask", fail_high));
    if (expect_bank >= 0) begin
      check(status[10:8] === 3'(expect_bank) && status[14:12] === 3'(expect_sram),
            $sformatf("named bank %0d SRAM %0d, expected bank %0d SRAM %0d", status[10:8], status[14:12],
                      expect_bank, expect_sram));
    end else begin
      check(status[14:8] === '0, $sformatf("STATUS names bank %0d SRAM %0d on a clean run", status[10:8],
                                           status[14:12]));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // One run by default, with the fault given by plusargs. With +SWEEP a
  // clean run is followed by one run for each of the 40 SRAMs in turn.
  int     expect_bank;
  int     expect_sram;
  int     runs = 1;
  longint cycles;
  longint longest = 0;

  initial begin
    void'($value$plusargs("FAULT_BANK=%d", fault_bank));
    void'($value$plusargs("FAULT_SRAM=%d", fault_sram));
    void'($value$plusargs("FAULT_VALUE=%d", fault_value));
    expect_bank = fault_bank;
    expect_sram = fault_sram;
    void'($value$plusargs("EXPECT_BANK=%d", expect_bank));
    void'($value$plusargs("EXPECT_SRAM=%d", expect_sram));
    if ($test$plusargs("SWEEP")) begin
      runs = 1 + SRAMS;
    end

`ifdef MBIST_NETLIST
    $display("mbist_record: netlist simulation");
`else
    $display("mbist_record: RTL simulation");
`endif

    // Both resets, then the clear sweep that follows the core reset
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (SWEEP_WAIT) @(posedge clk);

    for (int run = 0; run < runs; run++) begin
      if (runs > 1) begin
        fault_bank  = run == 0 ? -1 : (run - 1) / SRAMS_PER_BANK;
        fault_sram  = run == 0 ? -1 : (run - 1) % SRAMS_PER_BANK;
        expect_bank = fault_bank;
        expect_sram = fault_sram;
      end
      if (fault_bank >= 0) begin
        hold_fault(1'b1);
        $display("mbist_record: fault bank %0d SRAM %0d (%s), read bit %0d stuck at %0d", fault_bank, fault_sram,
                 sram_name(fault_sram), `MBIST_FAULT_BIT, fault_value);
      end else begin
        $display("mbist_record: no fault injected");
      end
      march_record(expect_bank, expect_sram, cycles);
      longest = cycles > longest ? cycles : longest;
      if (fault_bank >= 0) begin
        hold_fault(1'b0);
      end
    end

    if (runs > 1) begin
      $display("mbist_record: %0d runs, longest %0d core cycles", runs, longest);
    end
    if (errors != 0) begin
      $error("mbist_record: FAIL");
    end else begin
      $display("mbist_record: PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(longint'(runs) * (CYCLE_LIMIT + 4 * SWEEP_WAIT) * CLK_PERIOD);
    $fatal(1, "mbist_record: no result after %0d core cycles", core_cycle);
  end

endmodule
