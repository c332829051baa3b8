# ============================================================================
# setup.tcl
# Settings of the bank partition by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze (specification, section 15.3): the
# routed cells of run b14 and the SRAMs at 62% utilization, 376 rows and
# 2,806 sites. Later growth shows as utilization.
set utilization        0.62
set die_width          151.524
set die_height         101.520
set site_name          asap7sc7p5t

set l2_master          fakeram_256x128
set l1_master          fakeram7_64x256
set l2_orients         {MY R0 MY R0}
set l1_orient          MY
set sram_gate_master   ICGx8DC_ASAP7_75t_R

# The pin sides of each L2 pair face one channel, which holds the BIST
# muxes, hold buffers and per-way compare of both ways.
set pair_channel       7.0
set back_gap           1.0
set macro_halo         1.0
set min_logic_width    16.0

set pin_layers         {M4 M6}
set pin_margin         2.0

# Pins from south to north on the spine-side edge. The L1 result leaves the
# bank without a register and is taken at the spine centre in the same
# cycle, so its pins stand in the middle of the edge, where the farthest
# bank row is no farther from the centre than the nearest; the registered
# L2 result takes the south end.
set pin_groups {
  result_l2_*
  rst_n clk
  result_l1_*
  lookup_*
  update_*
  bist_*
  scan_en test_mode scan_in* scan_out*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
set sram_m5_pitch      2.16

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_parameter BANK_SCAN_CHAINS
set scan_max_length    300
set scan_domains       {clk rest}
set scan_stripes       x
set scan_exclude       {*_sync.stage1* *_sync.stage2*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.70
set held_bands         {}
set kept_port_loads    {}
set place_options      {}

# ----------------------------------------------------------------------------
# Repair and fill
# ----------------------------------------------------------------------------

set hold_margin        10
set hold_margin_routed 5

# The flow's two corners place the input budgets' reference register at a
# compromise between the slow and the fast mean clock arrival, which lay
# 7.7 ps ahead of the slow mean that the bank edge check measures
# (update_target). Setup repair, and hold repair beside it, keep 15 ps of
# setup in hand.
set setup_margin 15

# Fill must match the implant of the cells beside it, so every threshold
# flavor has its own fill and decap cells.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffer        BUFx4_ASAP7_75t_R
set case_ports         {test_mode}
