// ============================================================================
// bank_replacement.sv
// L1 LRU and L2 tree-PLRU replacement state
// ============================================================================

module bank_replacement
  import btb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [L2_SET_BITS-1:0] lookup_set,
  input  logic                   lookup_l1_touch,
  input  logic                   lookup_l1_way,
  input  logic                   lookup_l2_touch,
  input  logic [1:0]             lookup_l2_way,

  input  logic [L2_SET_BITS-1:0] update_set,
  input  logic                   update_l1_touch,
  input  logic                   update_l1_way,
  input  logic                   update_l2_touch,
  input  logic [1:0]             update_l2_way,

  input  logic [L2_SET_BITS-1:0] victim_set,
  output logic                   l1_victim,
  output logic [1:0]             l2_victim
);

  // PLRU bit 0 points to the victim pair, bit 1 into ways 0 and 1, bit 2 into ways 2 and 3.
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] touched;
    touched    = bits;
    touched[0] = !way[1];
    if (way[1]) begin
      touched[2] = !way[0];
    end else begin
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  localparam int GROUP_BITS = 2;
  localparam int GROUPS     = 1 << GROUP_BITS;

  // Sets that share one clock gate
  localparam int GATE_SET_BITS = 4;
  localparam int GATE_SETS     = 1 << GATE_SET_BITS;
  localparam int L1_GATES      = L1_SETS / GATE_SETS;
  localparam int L2_GATES      = L2_SETS / GATE_SETS;

  logic [L1_SETS-1:0]      lru_q;
  logic [L1_SETS-1:0]      lru_next;
  logic [L2_SETS-1:0][2:0] plru_q;
  logic [L2_SETS-1:0][2:0] plru_next;
  logic [2:0]              victim_bits;
  logic [GROUPS-1:0][2:0]  victim_group_q;
  logic                    victim_l1_q;
  logic                    update_l1_touch_q;
  logic                    update_l1_way_q;
  logic                    update_l2_touch_q;
  logic [1:0]              update_l2_way_q;
  logic [L2_SET_BITS-1:0]  update_set_q;
  logic [L1_GATES-1:0]     l1_gate_load;
  logic [L1_GATES-1:0]     l1_gate_clk;
  logic [L2_GATES-1:0]     l2_gate_load;
  logic [L2_GATES-1:0]     l2_gate_clk;

  // Update touches land one edge after the write, so the set decode starts from
  // registers. Lookup touches arrive registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_l1_touch_q <= 1'b0;
      update_l2_touch_q <= 1'b0;
    end else begin
      update_l1_touch_q <= update_l1_touch;
      update_l2_touch_q <= update_l2_touch;
    end
  end

  always_ff @(posedge clk) begin
    update_l1_way_q <= update_l1_way;
    update_l2_way_q <= update_l2_way;
    update_set_q    <= update_set;
  end

  // Touches
  // Both ports can touch one set at the same edge, so the update is applied after the lookup.
  always_comb begin
    for (int set = 0; set < L1_SETS; set++) begin
      lru_next[set] = lru_q[set];
      if (lookup_l1_touch && (lookup_set[L1_SET_BITS-1:0] == L1_SET_BITS'(set))) begin
        lru_next[set] = !lookup_l1_way;
      end
      if (update_l1_touch_q && (update_set_q[L1_SET_BITS-1:0] == L1_SET_BITS'(set))) begin
        lru_next[set] = !update_l1_way_q;
      end
    end
  end

  always_comb begin
    for (int set = 0; set < L2_SETS; set++) begin
      plru_next[set] = plru_q[set];
      if (lookup_l2_touch && (lookup_set == L2_SET_BITS'(set))) begin
        plru_next[set] = plru_touch(plru_next[set], lookup_l2_way);
      end
      if (update_l2_touch_q && (update_set_q == L2_SET_BITS'(set))) begin
        plru_next[set] = plru_touch(plru_next[set], update_l2_way_q);
      end
    end
  end

  // Clock gates of the set groups
  // A group is clocked when a touch names one of its sets, and in reset, so
  // that the reset reaches every group.
  for (genvar gate = 0; gate < L1_GATES; gate++) begin : l1_gate
    assign l1_gate_load[gate] = !rst_n
                             || (lookup_l1_touch && (lookup_set[L1_SET_BITS-1:GATE_SET_BITS] == (L1_SET_BITS-GATE_SET_BITS)'(gate)))
                             || (update_l1_touch_q && (update_set_q[L1_SET_BITS-1:GATE_SET_BITS] == (L1_SET_BITS-GATE_SET_BITS)'(gate)));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (l1_gate_load[gate]),
      .test_enable (scan_en),
      .gated_clk   (l1_gate_clk[gate])
    );

    always_ff @(posedge l1_gate_clk[gate]) begin
      if (!rst_n) begin
        lru_q[gate*GATE_SETS +: GATE_SETS] <= '0;
      end else begin
        lru_q[gate*GATE_SETS +: GATE_SETS] <= lru_next[gate*GATE_SETS +: GATE_SETS];
      end
    end
  end

  for (genvar gate = 0; gate < L2_GATES; gate++) begin : l2_gate
    assign l2_gate_load[gate] = !rst_n
                             || (lookup_l2_touch && (lookup_set[L2_SET_BITS-1:GATE_SET_BITS] == (L2_SET_BITS-GATE_SET_BITS)'(gate)))
                             || (update_l2_touch_q && (update_set_q[L2_SET_BITS-1:GATE_SET_BITS] == (L2_SET_BITS-GATE_SET_BITS)'(gate)));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (l2_gate_load[gate]),
      .test_enable (scan_en),
      .gated_clk   (l2_gate_clk[gate])
    );

    always_ff @(posedge l2_gate_clk[gate]) begin
      if (!rst_n) begin
        plru_q[gate*GATE_SETS +: GATE_SETS] <= '0;
      end else begin
        plru_q[gate*GATE_SETS +: GATE_SETS] <= plru_next[gate*GATE_SETS +: GATE_SETS];
      end
    end
  end

  // Victims of the set being updated
  // The L2 read is split over two cycles at the upper set bits, which the update holds steady.
  always_ff @(posedge clk) begin
    victim_l1_q <= lru_q[victim_set[L1_SET_BITS-1:0]];
    for (int group = 0; group < GROUPS; group++) begin
      victim_group_q[group] <= plru_q[{GROUP_BITS'(group), victim_set[L2_SET_BITS-GROUP_BITS-1:0]}];
    end
  end

  assign l1_victim   = victim_l1_q;
  assign victim_bits = victim_group_q[victim_set[L2_SET_BITS-1 -: GROUP_BITS]];
  assign l2_victim   = victim_bits[0] ? {1'b1, victim_bits[2]} : {1'b0, victim_bits[1]};

endmodule
