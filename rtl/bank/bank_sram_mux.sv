// ============================================================================
// bank_sram_mux.sv
// SRAM input select between memory test, lookup and update
// ============================================================================

module bank_sram_mux #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 128
) (
  input  logic                    scan_en,

  input  logic                    bist_active,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic                    bist_data,

  input  logic                    lookup_select,
  input  logic [ADDRESS_BITS-1:0] lookup_address,

  input  logic                    update_select,
  input  logic                    update_read,
  input  logic                    update_write,
  input  logic [ADDRESS_BITS-1:0] update_address,
  input  logic [DATA_BITS-1:0]    update_data,

  output logic                    enable,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [DATA_BITS-1:0]    write_data
);

  logic update_enable;

  // The three selects are registered and at most one is high
  assign update_enable = update_select && (update_read || update_write);

  // Held off during scan shift
  assign enable     = !scan_en && ((bist_active && bist_enable) || lookup_select || update_enable);
  assign write      = (bist_active && bist_write) || (update_select && update_write);
  assign address    = (bist_address & {ADDRESS_BITS{bist_active}})
                    | (lookup_address & {ADDRESS_BITS{lookup_select}})
                    | (update_address & {ADDRESS_BITS{update_select}});
  assign write_data = bist_active ? {DATA_BITS{bist_data}} : update_data;

endmodule
