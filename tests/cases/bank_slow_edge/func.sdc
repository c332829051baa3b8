# ============================================================================
# func.sdc
# Bank functional mode with a lookup edge faster than the top's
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

# The lookup address is budgeted a 50 ps edge, faster than the spine's
# broadcast delivers to the farthest pair (89 ps from release 1.2, whose
# bank views hold the top to the budgeted edges; 163 ps before).
set_input_transition 50 [get_ports {lookup_va*}]
