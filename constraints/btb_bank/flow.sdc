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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# No sign-off mode switches scan_en at speed (integration notes, section 5):
# func and mbist hold it at 0 and scan_shift at 1, and there is no at-speed
# capture mode. Its setup is left out here, as in the top's layout
# constraints, so that repair spends nothing on it and the layout's summary
# gives the setup of real paths. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
