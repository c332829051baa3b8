# ============================================================================
# mbist.sdc
# Memory test mode of the top level
# ============================================================================

set sdc_dir     [file dirname [info script]]
set clk_period  952
set ring_period 4000

source /opt/signoff/sdc.tcl
source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off and the resets pass their synchronizers. The BIST select stays
# free, so that its paths into the SRAM pins of every bank are timed at speed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc
