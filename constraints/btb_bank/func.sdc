# ============================================================================
# func.sdc
# Functional mode of the bank partition
# ============================================================================

set sdc_dir    [file dirname [info script]]
set clk_period 952

source /opt/signoff/sdc.tcl
source $sdc_dir/clock.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off and the test controller has released the SRAMs, so the scan
# muxes and the BIST collar stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_active]

# The collar registers bist_active before it selects the SRAM inputs, and a
# constant does not pass a flop, so the register is held as well. Its flop
# has only the inverted output, so a select of 0 is QN at 1.
set_case_analysis 1 [get_pins {u_bist.active_q$*/QN}]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Sign-off wants the BUFx4 on every input. A check of the bank's own side
# asks for the budgeted edges by setting input_edges first.
if {![info exists input_edges]} {
  set input_edges driver
}
source $sdc_dir/ports.sdc
