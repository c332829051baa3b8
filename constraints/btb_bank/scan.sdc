# ============================================================================
# scan.sdc
# Scan ports of the bank
# ============================================================================

# The scan budgets are shares of the period, so that they scale to the 10 ns
# of shift. In func they come to 610 ps in and 430 ps out, the figures that
# the port budget check derived from the routed top.
set scan_in_budget  [expr {0.641 * $clk_period}]
set scan_out_budget [expr {0.452 * $clk_period}]
set scan_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core -max $scan_in_budget  $scan_in
set_input_delay  {*}$core -min 0                $scan_in
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0                [get_ports scan_out*]
