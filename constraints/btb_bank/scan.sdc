# ============================================================================
# scan.sdc
# Scan ports of the bank
# ============================================================================

# The scan ports get a fifth of the period outside, which is 2 ns in shift.
set scan_budget [expr {0.2 * $clk_period}]
set scan_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core -max $scan_budget $scan_in
set_input_delay  {*}$core -min 0            $scan_in
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0            [get_ports scan_out*]
