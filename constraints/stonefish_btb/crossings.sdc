# ============================================================================
# crossings.sdc
# Paths between the clocks and from the resets
# ============================================================================

# ----------------------------------------------------------------------------
# Ring and core handshake
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each request and acknowledge level passes a
# two-stage synchronizer, and the command and status fields are held while
# their level is high, so every path between the clocks is bounded to one
# core period, which settles before the synchronized level is seen, and has
# no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asynchronous and meets its own synchronizer (in test mode also
# the bypass mux), so it is bounded to one period of its clock instead of a
# budget, and has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
