# ============================================================================
# setup.tcl
# Settings of the top level by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name          asap7sc7p5t
set bank_master        btb_bank
set bank_halo          1.0

# The outline is fixed at RTL freeze (specification, section 15.2): two
# bank columns and the 50 um spine, four bank rows at a 107.52 um pitch,
# which leaves 6 um channels.
set die_width          353.048
set die_height         424.080
set spine_width        50.0
set bank_row_pitch     107.520

# Bank origins stand on this grid in y, which keeps the bank pins on the
# top's M4 and M6 tracks (pitches 0.048 and 0.064 um).
set bank_y_grid        0.192

# Spine bands from south to north, as shares of the die height, each
# holding the cells of the named units during global placement. The bands
# leave a lane free along each bank edge and gaps between them, for the
# glue logic, the ring node and the result OR trees, which merge each pair
# beside its banks so that only one result bus runs along the spine. The
# FTQ is some 60% of the top's cell area, and its band is sized for about
# half density.
set band_lane          6.0
set spine_bands {
  south_ports   0.000 0.060 {u_fill_pipe.stage1_* u_fill_pipe.u_stage1_gate.*}
  update        0.070 0.170 {u_update_ctrl.*}
  mbist         0.180 0.270 {u_mbist_ctrl.*}
  fetch         0.400 0.580 {u_fetch_addr.* u_lookup_pipe.* u_micro_btb.*}
  override      0.590 0.630 {u_override.*}
  ftq           0.640 0.945 {u_ftq.*}
  north_ports   0.950 1.000 {u_fill_pipe.stage2_* u_fill_pipe.u_stage2_gate.*}
}

# Pins on the edges of the spine (north and south, vertical layers) and in
# the mouths of the three channels between bank rows (east and west).
set spine_pin_layers   {M5 M7}
set channel_pin_layers {M4 M6}
set pin_margin         1.0
set mouth_margin       0.5
set north_pins         {ftq_* fill_out_ctrl* fill_out_data*}
set south_pins         {resolve_* fill_in_ctrl* fill_in_data*}

# East pins by channel mouth, south to north, each beside the band of its
# port registers: dp_report from the override, dp_override into the FTQ.
set east_mouths        {{} {dp_report*} {dp_override*}}

# The east port registers stand in small bands in the lane at the spine's
# east edge, centred on their channel mouth (index as above), because the
# channel alone is some 149 um long. Width and height in um.
set port_band_size     {4.0 8.0}
set east_port_bands {
  report_ports    1 {u_override.report_*}
  override_ports  2 {u_ftq.port_*}
}

# West pins by channel mouth, south to north. The clocks enter in the
# middle channel, and the scan ports of each bank row share the mouths
# nearest to it.
set west_clock_pins    {clk rst_n ring_clk ring_rst_n scan_en test_mode ring_in_* ring_out_*}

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
set m7_width           0.544
set m7_spacing         0.256
set m7_pitch           10.8
set m7_offset          2.0
set m8_width           2.0
set m8_spacing         1.6
set m8_pitch           12.5
set m8_offset          5.0
set m9_width           2.0
set m9_spacing         1.6
set m9_pitch           12.5
set m9_offset          5.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains are the low scan port bits; chain 0 holds the ring
# domain, as the constraints assume. Synchronizer flops stay out of the
# chains, so that no chain ends on a first stage.
set scan_chain_parameter TOP_SCAN_CHAINS
set scan_max_length    300
set scan_domains       {ring_clk 1 clk rest}
set scan_stripes       y
set scan_exclude       {*_sync.stage1* *_sync.stage2*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set held_bands         {report_ports override_ports}
set kept_port_loads    {test_mode}
set place_options      {}

# ----------------------------------------------------------------------------
# Repair and fill
# ----------------------------------------------------------------------------

set hold_margin        10
set hold_margin_routed 5

# Sign-off's extraction read the test_mode tree's slew 8% above the routed
# repair's (345 against the 320 ps limit, run t19), and that net lies under
# case analysis in the flow constraints, so the routed repair keeps 10% of
# each slew limit in hand on such nets as well. Share in percent.
set routed_slew_margin 10

# The routed repair aims at zero setup slack plus a share for fill, and the
# extraction after fill then left the gating check of the fill bus's
# stage-2 clock gate 0.6 ps short (its enable crosses the whole spine), so
# the repair aims 5 ps above zero. In ps.
set routed_setup_margin 5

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
