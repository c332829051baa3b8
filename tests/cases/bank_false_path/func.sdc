# ============================================================================
# func.sdc
# Bank functional mode with an exception inside the bank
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

# A false path between two bank registers, which flat timing of the copies
# cannot take over from the bank's own constraints.
set_false_path -from [get_pins {u_update_queue.command_q*/CLK}] -to [get_pins {u_update_queue.command_q*/D}]
