# ============================================================================
# func.sdc
# Bank functional mode with a reset budget beyond the bank's paths
# ============================================================================

set sdc_dir    constraints/btb_bank
set clk_period 952

source /opt/signoff/sdc.tcl
source constraints/btb_bank/clock.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_active]
set_case_analysis 1 [get_pins {u_bist.active_q$*/QN}]

if {![info exists input_edges]} {
  set input_edges driver
}
source constraints/btb_bank/ports.sdc

# The top is granted 600 ps for the reset, more than the bank's reset tree
# leaves of the cycle at its budgeted edge.
set_input_delay {*}$core -max 600 [get_ports rst_n]
