# ============================================================================
# scan.sdc
# Scan ports of the top level
# ============================================================================

# The scan ports get a fifth of their clock's period outside, 2 ns in shift.
set scan_budget      [expr {0.2 * $clk_period}]
set ring_scan_budget [expr {0.2 * $ring_period}]

# Chain 0 holds the flops of the ring domain and shifts on ring_clk. Every
# other chain, the banks' included, shifts on clk.
set ring_chains   {0}
set scan_chains   [llength [get_ports scan_in*]]
set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in  "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

set core_scan_in [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay  {*}$core -max $scan_budget      $core_scan_in
set_input_delay  {*}$core -min 0                 $core_scan_in
set_output_delay {*}$core -max $scan_budget      [get_ports $core_scan_out]
set_output_delay {*}$core -min 0                 [get_ports $core_scan_out]

set_input_delay  {*}$ring -max $ring_scan_budget [get_ports $ring_scan_in]
set_input_delay  {*}$ring -min 0                 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0                 [get_ports $ring_scan_out]
