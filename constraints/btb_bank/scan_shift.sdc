# ============================================================================
# scan_shift.sdc
# Scan shift mode of the bank partition
# ============================================================================

set sdc_dir    [file dirname [info script]]
set clk_period 10000

source /opt/signoff/sdc.tcl
source $sdc_dir/clock.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Sign-off wants the BUFx4 on every input. A check of the bank's own side
# asks for the budgeted edges by setting input_edges first.
if {![info exists input_edges]} {
  set input_edges driver
}
source $sdc_dir/ports.sdc
