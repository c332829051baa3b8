# ============================================================================
# flow.sdc
# Merged constraints of the top for synthesis and layout
# ============================================================================

set sdc_dir     [file dirname [info script]]
set clk_period  952
set ring_period 4000

source /opt/signoff/sdc.tcl
source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The memory test mode with scan_en left free, so that one session repairs
# the BIST paths and the hold of the shift paths. The resets pass their
# synchronizers, as in both functional modes.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc
