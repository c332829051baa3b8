# ============================================================================
# func.sdc
# Bank functional mode with an L2 result budget beyond the bank's paths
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

# The top is granted 850 ps for the L2 result, more than the bank's own
# register-to-pin paths leave of the cycle.
set_output_delay {*}$core -max 850 [get_ports {result_l2_slots*}]
