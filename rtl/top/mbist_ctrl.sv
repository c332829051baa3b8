// ============================================================================
// mbist_ctrl.sv
// March C- sequencer, SRAM clear sweep and core handshake
// ============================================================================

module mbist_ctrl
  import btb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_request,
  input  logic [1:0]                ring_command,
  output logic                      core_ack,
  output logic                      status_aborted,
  output logic                      status_fail,
  output logic                      status_march,
  output logic [2:0]                status_first_bank,
  output logic [2:0]                status_first_sram,
  output logic [SRAMS-1:0]          status_fail_mask,
  output logic [15:0]               status_drop_count,
  input  logic [15:0]               drop_count,
  output logic                      bist_active,
  output logic                      bist_write,
  output logic                      bist_read,
  output logic [7:0]                bist_address,
  output logic                      bist_data,
  output logic                      bist_expect,
  output logic                      bist_clear,
  input  logic [SRAMS-1:0]          bist_fail
);

  typedef enum logic [1:0] {
    ENGINE_IDLE  = 2'd0,
    ENGINE_CLEAR = 2'd1,
    ENGINE_MARCH = 2'd2,
    ENGINE_SWEEP = 2'd3
  } engine_state_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE = 2'd0,
    HANDSHAKE_TAKE = 2'd1,
    HANDSHAKE_RUN  = 2'd2,
    HANDSHAKE_ACK  = 2'd3
  } handshake_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  engine_state_t    engine;
  handshake_state_t handshake;
  logic [2:0]       element;
  logic             step;
  logic [7:0]       count;
  logic             march_sweep;
  logic             last_address;
  logic             last_step;
  logic             descending;
  logic             start_march;
  logic             march_done;

  logic             request;
  logic             armed;
  logic [1:0]       command;
  logic             take;
  logic             command_march;
  logic             finished;
  logic             answer_stale;
  logic             answer_run;
  logic             answer;
  logic             answer_march;

  logic [SRAMS-1:0] fail_sample;
  logic             collecting;
  logic             first_found;
  logic [2:0]       first_bank;
  logic [2:0]       first_sram;
  logic [2:0]       lowest_bank;
  logic [2:0]       lowest_sram;

  // --------------------------------------------------------------------------
  // March sequencer
  // --------------------------------------------------------------------------

  // Elements 0 and 5 have one operation an address (w0 and r0), elements 1 to
  // 4 a read then a write. The step bit is 0 for the read and 1 for the write,
  // so the data background follows from bit 0 of the element number alone.
  assign last_address = count == 8'hff;
  assign last_step    = step || element == LAST_ELEMENT;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign march_done   = engine == ENGINE_SWEEP && march_sweep && last_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine      <= ENGINE_SWEEP;
      element     <= 3'd0;
      step        <= 1'b1;
      count       <= 8'd0;
      march_sweep <= 1'b0;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (start_march) begin
            engine <= ENGINE_CLEAR;
          end
        end

        ENGINE_CLEAR: begin
          engine  <= ENGINE_MARCH;
          element <= 3'd0;
          step    <= 1'b1;
        end

        ENGINE_MARCH: begin
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step  <= element == 3'd0 && !last_address;
            count <= count + 8'd1;
            if (last_address) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT) begin
                engine      <= ENGINE_SWEEP;
                march_sweep <= 1'b1;
              end
            end
          end
        end

        ENGINE_SWEEP: begin
          count <= count + 8'd1;
          if (last_address) begin
            engine      <= ENGINE_IDLE;
            march_sweep <= 1'b0;
          end
        end
      endcase
    end
  end

  // Bank commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b1;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_active <= engine != ENGINE_IDLE;
      bist_write  <= engine == ENGINE_SWEEP || (engine == ENGINE_MARCH && step);
      bist_read   <= engine == ENGINE_MARCH && !step;
      bist_clear  <= engine == ENGINE_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= (engine == ENGINE_MARCH && descending) ? ~count : count;
    bist_data    <= engine == ENGINE_MARCH && element[0];
    bist_expect  <= !element[0];
  end

  // --------------------------------------------------------------------------
  // Fail collection
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    fail_sample <= bist_fail;
  end

  // Flags of the previous run are ignored until element 1, by which time the
  // clear pulse has long reached every bank.
  assign collecting = (engine == ENGINE_MARCH && element != 3'd0) || march_sweep;

  // Lowest failing bank, then lowest failing SRAM within it
  always_comb begin
    lowest_bank = 3'd0;
    lowest_sram = 3'd0;
    for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
      if (|fail_sample[bank * SRAMS_PER_BANK +: SRAMS_PER_BANK]) begin
        lowest_bank = 3'(bank);
        for (int sram = SRAMS_PER_BANK - 1; sram >= 0; sram--) begin
          if (fail_sample[bank * SRAMS_PER_BANK + sram]) begin
            lowest_sram = 3'(sram);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_CLEAR) begin
      first_found <= 1'b0;
      first_bank  <= 3'd0;
      first_sram  <= 3'd0;
    end else if (collecting && !first_found && |fail_sample) begin
      first_found <= 1'b1;
      first_bank  <= lowest_bank;
      first_sram  <= lowest_sram;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake with the ring
  // --------------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (request)
  );

  // The command is held by the ring while its request is high, so it is
  // sampled only once the synchronized request has been seen high.
  assign take = handshake == HANDSHAKE_IDLE && request && armed && engine == ENGINE_IDLE;

  always_ff @(posedge clk) begin
    if (take) begin
      command <= ring_command;
    end
  end

  assign command_march = command == RING_COMMAND_MARCH;
  assign start_march   = handshake == HANDSHAKE_TAKE && command_march;
  assign finished      = !command_march || march_done;

  // A request still high after a core reset was raised before it, so it is
  // answered as aborted and nothing is started. A request that fell during
  // the run sets armed, and its results are then never acknowledged.
  assign answer_stale = handshake == HANDSHAKE_IDLE && request && !armed && engine == ENGINE_IDLE;
  assign answer_run   = handshake == HANDSHAKE_RUN && finished && request && !armed;
  assign answer       = answer_stale || answer_run;
  assign answer_march = answer_run && command_march;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= HANDSHAKE_IDLE;
      armed     <= 1'b0;
      core_ack  <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      case (handshake)
        HANDSHAKE_IDLE: begin
          if (take) begin
            armed     <= 1'b0;
            handshake <= HANDSHAKE_TAKE;
          end else if (answer_stale) begin
            core_ack  <= 1'b1;
            handshake <= HANDSHAKE_ACK;
          end
        end

        HANDSHAKE_TAKE: begin
          handshake <= HANDSHAKE_RUN;
        end

        HANDSHAKE_RUN: begin
          if (answer_run) begin
            core_ack  <= 1'b1;
            handshake <= HANDSHAKE_ACK;
          end else if (finished) begin
            handshake <= HANDSHAKE_IDLE;
          end
        end

        HANDSHAKE_ACK: begin
          if (!request) begin
            core_ack  <= 1'b0;
            handshake <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // Status loads only while core_ack is low, and has no reset, so that it
  // holds through a core reset that cuts an acknowledge short.
  always_ff @(posedge clk) begin
    if (answer) begin
      status_aborted    <= answer_stale;
      status_march      <= answer_march;
      status_fail       <= answer_march && |fail_sample;
      status_first_bank <= answer_march ? first_bank : 3'd0;
      status_first_sram <= answer_march ? first_sram : 3'd0;
      status_fail_mask  <= answer_march ? fail_sample : '0;
      status_drop_count <= drop_count;
    end
  end

endmodule
