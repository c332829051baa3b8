# ============================================================================
# func.sdc
# Functional mode of the top level
# ============================================================================

set sdc_dir     [file dirname [info script]]
set clk_period  952
set ring_period 4000

source /opt/signoff/sdc.tcl
source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off, the resets pass their synchronizers, and the test controller
# has released the SRAMs of every bank.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The BIST select register drives bist_active of all eight banks. Its flop
# has only the inverted output, so bist_active at 0 is QN at 1.
set_case_analysis 1 [get_pins {u_mbist_ctrl.bist_active$*/QN}]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc
