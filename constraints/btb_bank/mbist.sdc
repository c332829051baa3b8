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

source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
