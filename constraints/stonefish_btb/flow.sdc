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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# No sign-off mode switches scan_en at speed: func and mbist hold it at 0 and
# scan_shift at 1, and there is no at-speed capture mode. Its setup into the
# banks (their own scan_en tree takes 300 ps) is left out here, so that
# repair spends nothing on it. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
