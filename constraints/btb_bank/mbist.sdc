# ============================================================================
# mbist.sdc
# Memory test mode of the bank partition
# ============================================================================

set sdc_dir    [file dirname [info script]]
set clk_period 952

source /opt/signoff/sdc.tcl
source $sdc_dir/clock.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off, and bist_active stays free, so that the select of the BIST
# collar is timed at speed into the SRAM pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Sign-off wants the BUFx4 on every input. A check of the bank's own side
# asks for the budgeted edges by setting input_edges first.
if {![info exists input_edges]} {
  set input_edges driver
}
source $sdc_dir/ports.sdc
