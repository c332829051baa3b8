// ============================================================================
// ring_node.sv
// Register ring node with the BIST and control registers
// ============================================================================

module ring_node
  import btb_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic [7:0]                ring_in_data,
  input  logic                      ring_in_frame,
  output logic [7:0]                ring_out_data,
  output logic                      ring_out_frame,
  output logic                      ring_request,
  output logic [1:0]                ring_command,
  input  logic                      core_ack,
  input  logic                      status_aborted,
  input  logic                      status_fail,
  input  logic                      status_march,
  input  logic [2:0]                status_first_bank,
  input  logic [2:0]                status_first_sram,
  input  logic [SRAMS-1:0]          status_fail_mask,
  input  logic [15:0]               status_drop_count,
  output logic                      micro_disable
);

  localparam logic [2:0] OUTSIDE = 3'd6;

  logic [7:0]       input_data;
  logic             input_frame;
  logic [7:0]       output_data;
  logic             output_frame;
  logic [7:0]       next_data;

  logic [2:0]       position;
  logic [2:0]       byte_index;
  logic             request_header;
  logic             for_this_node;
  logic             addressed;
  logic             reading;
  logic             command_write;
  logic             control_write;
  logic             data_byte;
  logic [31:0]      register_word;
  logic [31:0]      read_word;

  logic             acknowledge;
  logic             busy;
  logic             valid_command;
  logic             issue;
  logic             answer;

  logic             answered;
  logic             aborted;
  logic             fail;
  logic             march;
  logic [2:0]       first_bank;
  logic [2:0]       first_sram;
  logic [SRAMS-1:0] fail_mask;
  logic [63:0]      fail_wide;
  logic [15:0]      drop_count;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // Bytes that arrive during a reset are lost: the input register holds
  // frame low and data 0 until the reset ends.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      input_data  <= 8'd0;
      input_frame <= 1'b0;
    end else begin
      input_data  <= ring_in_data;
      input_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      output_data  <= 8'd0;
      output_frame <= 1'b0;
    end else begin
      output_data  <= next_data;
      output_frame <= input_frame;
    end
  end

  assign ring_out_data  = output_data;
  assign ring_out_frame = output_frame;

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------

  // Byte position in the frame, OUTSIDE between frames
  assign byte_index = input_frame ? 3'd0 : position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= OUTSIDE;
    end else if (byte_index != OUTSIDE) begin
      position <= byte_index + 3'd1;
    end
  end

  assign request_header = !input_data[7];
  assign for_this_node  = request_header && input_data[6:0] == 7'd0;
  assign data_byte      = byte_index >= 3'd2 && byte_index <= 3'd5;

  always_ff @(posedge ring_clk) begin
    if (byte_index == 3'd0) begin
      addressed <= for_this_node;
    end
    if (byte_index == 3'd1) begin
      reading       <= addressed && !input_data[7];
      command_write <= addressed && input_data[7] && input_data[5:0] == RING_REG_COMMAND;
      control_write <= addressed && input_data[7] && input_data[5:0] == RING_REG_CONTROL;
    end
  end

  // Register read, latched whole at byte 1 so that every field of a word
  // comes from the same cycle
  assign fail_wide = 64'(fail_mask);

  always_comb begin
    case (input_data[5:0])
      RING_REG_STATUS:    register_word = {drop_count, 1'b0, first_sram, 1'b0, first_bank,
                                           3'b000, march, fail, aborted, answered && !aborted, busy};
      RING_REG_FAIL_LOW:  register_word = fail_wide[31:0];
      RING_REG_FAIL_HIGH: register_word = fail_wide[63:32];
      RING_REG_CONTROL:   register_word = {31'd0, micro_disable};
      default:            register_word = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (byte_index == 3'd1) begin
      read_word <= register_word;
    end else begin
      read_word <= read_word >> 8;
    end
  end

  // Outgoing byte
  always_comb begin
    next_data = input_data;
    if (byte_index == 3'd0 && request_header) begin
      next_data = for_this_node ? 8'h80 : {1'b0, input_data[6:0] - 7'd1};
    end else if (reading && data_byte) begin
      next_data = read_word[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      micro_disable <= 1'b0;
    end else if (control_write && byte_index == 3'd2) begin
      micro_disable <= input_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Handshake with the core
  // --------------------------------------------------------------------------

  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (acknowledge)
  );

  // The request rises only while the synchronized acknowledge is low, so an
  // acknowledge seen high with the request high is always the answer to it.
  assign busy          = ring_request || acknowledge;
  assign valid_command = input_data[1:0] == RING_COMMAND_MARCH || input_data[1:0] == RING_COMMAND_STATUS;
  assign issue         = command_write && byte_index == 3'd2 && valid_command && !busy;
  assign answer        = ring_request && acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
    end else if (issue) begin
      ring_request <= 1'b1;
    end else if (answer) begin
      ring_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (issue) begin
      ring_command <= input_data[1:0];
    end
  end

  // Results of the last command
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answered   <= 1'b0;
      aborted    <= 1'b0;
      fail       <= 1'b0;
      march      <= 1'b0;
      first_bank <= 3'd0;
      first_sram <= 3'd0;
      fail_mask  <= '0;
      drop_count <= 16'd0;
    end else if (answer) begin
      answered   <= 1'b1;
      aborted    <= status_aborted;
      fail       <= status_fail;
      march      <= status_march;
      first_bank <= status_first_bank;
      first_sram <= status_first_sram;
      fail_mask  <= status_fail_mask;
      drop_count <= status_drop_count;
    end
  end

endmodule
