// ============================================================================
// sram_access.sv
// Access record and stuck-at faults of the SRAM models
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

  // --------------------------------------------------------------------------
  // Stuck-at faults
  // --------------------------------------------------------------------------

  localparam int EVERY_WORD = -1;

  typedef struct {
    int   model;
    int   address;
    int   position;
    logic value;
  } fault_t;

  string  models [$];
  fault_t faults [$];
  bit     faulty = 1'b0;

  // Escapes are dropped from the path, so that a flattened netlist's
  // instance names read like those of the RTL hierarchy.
  function automatic int enroll(string path);
    string name;
    name = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") name = {name, path.substr(index, index)};
    end
    models.push_back(name);
    return models.size() - 1;
  endfunction

  // Holds read data bit position of every model whose path ends in
  // suffix, on one word or on EVERY_WORD, and returns the models matched.
  // The suffix starts a path segment, or ends one in which a flattened
  // netlist has put a parent's name in front of it (u_u_bank6 for u_bank6).
  function automatic int add_fault(string suffix, int address, int position, logic value);
    int matched;
    matched = 0;
    foreach (models[index]) begin
      int start;
      start = models[index].len() - suffix.len();
      if (start >= 0 && models[index].substr(start, models[index].len() - 1) == suffix &&
          (start == 0 || models[index][start - 1] == "." || models[index][start - 1] == "_")) begin
        faults.push_back('{index, address, position, value});
        matched++;
      end
    end
    faulty = faults.size() != 0;
    return matched;
  endfunction

  function automatic void clear_faults();
    faults.delete();
    faulty = 1'b0;
  endfunction

  function automatic logic [255:0] read_word(int model, int address, logic [255:0] word);
    foreach (faults[index]) begin
      if (faults[index].model == model &&
          (faults[index].address == EVERY_WORD || faults[index].address == address)) begin
        word[faults[index].position] = faults[index].value;
      end
    end
    return word;
  endfunction

endpackage
