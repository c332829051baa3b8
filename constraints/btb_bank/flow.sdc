# ============================================================================
# flow.sdc
# Merged constraints of the bank for synthesis and layout
# ============================================================================

set sdc_dir    [file dirname [info script]]
set clk_period 952

source /opt/signoff/sdc.tcl
source $sdc_dir/clock.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The memory test mode with scan_en left free, so that one session repairs
# the BIST paths and the hold of the shift paths. test_mode is held at 0 as
# in both functional modes.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set input_edges budget
source $sdc_dir/ports.sdc
