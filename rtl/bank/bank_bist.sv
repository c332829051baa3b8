// ============================================================================
// bank_bist.sv
// Memory test command register, compare and fail flags
// ============================================================================

module bank_bist
  import btb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bist_active,
  input  logic                      bist_write,
  input  logic                      bist_read,
  input  logic [7:0]                bist_address,
  input  logic                      bist_data,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  output logic [SRAMS_PER_BANK-1:0] bist_fail,

  input  entry_t [L2_WAYS-1:0]      l2_read_data,
  input  entry_t [L1_WAYS-1:0]      l1_read_data,

  output logic                      active,
  output logic                      l2_enable,
  output logic                      l1_enable,
  output logic                      write,
  output logic [7:0]                address,
  output logic                      data
);

  logic                      active_q;
  logic                      write_q;
  logic                      read_q;
  logic                      clear_q;
  logic [7:0]                address_q;
  logic                      data_q;
  logic                      expect_q;
  logic                      l1_range;

  logic                      check_l2_q;
  logic                      check_l1_q;
  logic                      check_expect_q;
  logic [SRAMS_PER_BANK-1:0] mismatch;
  logic [SRAMS_PER_BANK-1:0] check;
  logic [SRAMS_PER_BANK-1:0] fail_q;

  // Command register
  // The register comes out of reset active, because the clear sweep follows every reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b1;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
      clear_q  <= 1'b0;
    end else begin
      active_q <= bist_active;
      write_q  <= bist_write;
      read_q   <= bist_read;
      clear_q  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= bist_address;
    data_q    <= bist_data;
    expect_q  <= bist_expect;
  end

  // SRAM command, the L1 SRAM only below its word count
  assign l1_range  = (address_q[7:L1_SET_BITS] == '0);
  assign active    = active_q;
  assign l2_enable = active_q && (write_q || read_q);
  assign l1_enable = l2_enable && l1_range;
  assign write     = write_q;
  assign address   = address_q;
  assign data      = data_q;

  // Compare in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_l2_q <= 1'b0;
      check_l1_q <= 1'b0;
    end else begin
      check_l2_q <= active_q && read_q;
      check_l1_q <= active_q && read_q && l1_range;
    end
  end

  always_ff @(posedge clk) begin
    check_expect_q <= expect_q;
  end

  // Every bit of the word holds the background
  always_comb begin
    for (int way = 0; way < L2_WAYS; way++) begin
      mismatch[way] = check_expect_q ? !(&l2_read_data[way]) : (|l2_read_data[way]);
    end
    mismatch[L2_WAYS] = check_expect_q ? !(&l1_read_data) : (|l1_read_data);
  end

  assign check = {check_l1_q, {L2_WAYS{check_l2_q}}};

  // Sticky fail flags
  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | (check & mismatch);
    end
  end

  assign bist_fail = fail_q;

endmodule
