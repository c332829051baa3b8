// ============================================================================
// sram_access.sv
// Record of SRAM model accesses for testbenches
// ============================================================================

// The SRAM models note every enabled cycle here while a bench has set
// recording, and the bench takes the notes after each clock edge.
package sram_access;

  localparam int MACRO_256X128 = 0;
  localparam int MACRO_64X256  = 1;

  typedef struct {
    int           macro;
    logic         write;
    int           address;
    logic [255:0] data;
  } access_t;

  bit      recording = 1'b0;
  access_t accesses [$];

  function automatic void note(int macro, logic write, int address, logic [255:0] data);
    access_t access;
    access.macro   = macro;
    access.write   = write;
    access.address = address;
    access.data    = data;
    accesses.push_back(access);
  endfunction

endpackage
