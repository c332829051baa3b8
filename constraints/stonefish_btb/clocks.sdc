# ============================================================================
# clocks.sdc
# Core and ring clocks, uncertainty and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

foreach clock {clk ring_clk} {
  set_clock_uncertainty -setup 30 [get_clocks $clock]
  set_clock_uncertainty -hold  8  [get_clocks $clock]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs stand inside the banks, so they appear here only in flat timing,
# where their typical-only views take 10%.
foreach sram {fakeram_256x128 fakeram7_64x256} {
  set views [get_lib_cells -quiet */$sram]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late  1.10 -cell_delay $views
  }
}
