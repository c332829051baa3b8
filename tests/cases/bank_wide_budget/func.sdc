# ============================================================================
# func.sdc
# Bank functional mode with a widened lookup budget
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

# The bank claims 552 ps of the lookup cycle for itself, which leaves the
# spine 400 ps, less than the broadcast takes to the farthest pair.
set lookup [get_ports {lookup_valid lookup_va* lookup_offset*}]
set_input_delay {*}$core -max 400 $lookup
