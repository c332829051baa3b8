# ============================================================================
# scan_shift.sdc
# Scan shift mode of the top level
# ============================================================================

set sdc_dir     [file dirname [info script]]
set clk_period  10000
set ring_period 10000

source /opt/signoff/sdc.tcl
source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes its scan input, the clock gates stay open, and
# the raw resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc
