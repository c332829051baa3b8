# ============================================================================
# ports.sdc
# Drivers, loads and budgets of the bank ports
# ============================================================================

# The budgets and loads below are the partition budgets of RTL freeze. They
# were derived from the routed top by the project's port budget check
# (func, slow corner, all eight copies), and the integration notes list the
# table that it writes. Every pin lies on the spine-side edge, which faces the
# spine in R0 and in MY alike, and each figure is the worst of both columns,
# so one set serves every copy.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Sign-off wants a driving cell on every input that is no pad, and the timer
# ignores an input transition where one is set. The mode files therefore keep
# the BUFx4 (input_edges driver), while the layout constraints time each input
# group's setup at its budgeted edge (input_edges budget), the slowest the
# routed top delivers with a margin. Their hold keeps the driving cell, as at
# sign-off: with the budgeted edge on both sides, 125 input paths passed hold
# in the layout and missed it by up to 18 ps at sign-off (run b15). Timing
# views are written with timing_views set to 1, because the model writer
# would count the driver of the clock port into every arc.
if {![info exists timing_views] || !$timing_views} {
  if {$input_edges eq "budget"} {
    set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -max -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  } else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  }
}

# The longest top net on a bank output, with its loads, is 29 fF.
set_load 30 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Each budget is the share outside the bank, in ps from the mean clock
# arrival at the bank's registers, and the scan budgets are shares of the
# period. Where one pattern also matches a later group's ports (lookup_va
# and lookup_valid, result_l1_slot and result_l1_slots), the later command
# binds, so the narrower group comes last.
# Written by scripts/budget_files.py from constraints/btb_bank/budgets.csv

# Input edges of the layout constraints
if {$input_edges eq "budget"} {
  set_input_transition -max 220 [get_ports {lookup_va*}]
  set_input_transition -max 160 [get_ports {lookup_valid}]
  set_input_transition -max 180 [get_ports {lookup_offset*}]
  set_input_transition -max 150 [get_ports {update_valid}]
  set_input_transition -max 180 [get_ports {update_set*}]
  set_input_transition -max 180 [get_ports {update_l1_tag*}]
  set_input_transition -max 190 [get_ports {update_l2_tag*}]
  set_input_transition -max 150 [get_ports {update_offset*}]
  set_input_transition -max 160 [get_ports {update_kind*}]
  set_input_transition -max 150 [get_ports {update_taken}]
  set_input_transition -max 150 [get_ports {update_region*}]
  set_input_transition -max 170 [get_ports {update_target*}]
  set_input_transition -max 150 [get_ports {bist_active}]
  set_input_transition -max 150 [get_ports {bist_write}]
  set_input_transition -max 150 [get_ports {bist_read}]
  set_input_transition -max 170 [get_ports {bist_address*}]
  set_input_transition -max 170 [get_ports {bist_data}]
  set_input_transition -max 150 [get_ports {bist_expect}]
  set_input_transition -max 170 [get_ports {bist_clear}]
  set_input_transition -max 160 [get_ports {rst_n}]
  set_input_transition -max 190 [get_ports {scan_en}]
  set_input_transition -max 170 [get_ports {test_mode}]
  set_input_transition -max 180 [get_ports {scan_in*}]
}

set core [at_mean_arrival clk]

# Lookup broadcast from the F0 copy
set_input_delay  {*}$core -max 630  [get_ports {lookup_va*}]
set_input_delay  {*}$core -min 0    [get_ports {lookup_va*}]
set_input_delay  {*}$core -max 570  [get_ports {lookup_valid}]
set_input_delay  {*}$core -min 0    [get_ports {lookup_valid}]
set_input_delay  {*}$core -max 640  [get_ports {lookup_offset*}]
set_input_delay  {*}$core -min 0    [get_ports {lookup_offset*}]

# Update commands from update_ctrl, broadcast like the lookup
set_input_delay  {*}$core -max 610  [get_ports {update_valid}]
set_input_delay  {*}$core -min 0    [get_ports {update_valid}]
set_input_delay  {*}$core -max 670  [get_ports {update_set*}]
set_input_delay  {*}$core -min 0    [get_ports {update_set*}]
set_input_delay  {*}$core -max 650  [get_ports {update_l1_tag*}]
set_input_delay  {*}$core -min 0    [get_ports {update_l1_tag*}]
set_input_delay  {*}$core -max 660  [get_ports {update_l2_tag*}]
set_input_delay  {*}$core -min 0    [get_ports {update_l2_tag*}]
set_input_delay  {*}$core -max 620  [get_ports {update_offset*}]
set_input_delay  {*}$core -min 0    [get_ports {update_offset*}]
set_input_delay  {*}$core -max 620  [get_ports {update_kind*}]
set_input_delay  {*}$core -min 0    [get_ports {update_kind*}]
set_input_delay  {*}$core -max 620  [get_ports {update_taken}]
set_input_delay  {*}$core -min 0    [get_ports {update_taken}]
set_input_delay  {*}$core -max 650  [get_ports {update_region*}]
set_input_delay  {*}$core -min 0    [get_ports {update_region*}]
set_input_delay  {*}$core -max 670  [get_ports {update_target*}]
set_input_delay  {*}$core -min 0    [get_ports {update_target*}]
set_output_delay {*}$core -max 570  [get_ports {update_drop}]
set_output_delay {*}$core -min -40  [get_ports {update_drop}]

# L1 result from the edge-3 registers, captured after the OR tree of the spine
set_output_delay {*}$core -max 520  [get_ports {result_l1_hit}]
set_output_delay {*}$core -min -40  [get_ports {result_l1_hit}]
set_output_delay {*}$core -max 630  [get_ports {result_l1_way}]
set_output_delay {*}$core -min -40  [get_ports {result_l1_way}]
set_output_delay {*}$core -max 590  [get_ports {result_l1_taken}]
set_output_delay {*}$core -min -40  [get_ports {result_l1_taken}]
set_output_delay {*}$core -max 630  [get_ports {result_l1_slot*}]
set_output_delay {*}$core -min -40  [get_ports {result_l1_slot*}]
set_output_delay {*}$core -max 550  [get_ports {result_l1_slots*}]
set_output_delay {*}$core -min -40  [get_ports {result_l1_slots*}]
set_output_delay {*}$core -max 530  [get_ports {result_l1_target*}]
set_output_delay {*}$core -min -40  [get_ports {result_l1_target*}]

# L2 result, from the bank's registers
set_output_delay {*}$core -max 650  [get_ports {result_l2_hit}]
set_output_delay {*}$core -min -40  [get_ports {result_l2_hit}]
set_output_delay {*}$core -max 600  [get_ports {result_l2_way*}]
set_output_delay {*}$core -min -40  [get_ports {result_l2_way*}]
set_output_delay {*}$core -max 610  [get_ports {result_l2_taken}]
set_output_delay {*}$core -min -40  [get_ports {result_l2_taken}]
set_output_delay {*}$core -max 660  [get_ports {result_l2_slot*}]
set_output_delay {*}$core -min -40  [get_ports {result_l2_slot*}]
set_output_delay {*}$core -max 700  [get_ports {result_l2_slots*}]
set_output_delay {*}$core -min -40  [get_ports {result_l2_slots*}]
set_output_delay {*}$core -max 640  [get_ports {result_l2_target*}]
set_output_delay {*}$core -min -40  [get_ports {result_l2_target*}]

# Memory test commands and the sticky fail flags
set_input_delay  {*}$core -max 600  [get_ports {bist_active}]
set_input_delay  {*}$core -min 0    [get_ports {bist_active}]
set_input_delay  {*}$core -max 610  [get_ports {bist_write}]
set_input_delay  {*}$core -min 0    [get_ports {bist_write}]
set_input_delay  {*}$core -max 610  [get_ports {bist_read}]
set_input_delay  {*}$core -min 0    [get_ports {bist_read}]
set_input_delay  {*}$core -max 630  [get_ports {bist_address*}]
set_input_delay  {*}$core -min 0    [get_ports {bist_address*}]
set_input_delay  {*}$core -max 660  [get_ports {bist_data}]
set_input_delay  {*}$core -min 0    [get_ports {bist_data}]
set_input_delay  {*}$core -max 620  [get_ports {bist_expect}]
set_input_delay  {*}$core -min 0    [get_ports {bist_expect}]
set_input_delay  {*}$core -max 600  [get_ports {bist_clear}]
set_input_delay  {*}$core -min 0    [get_ports {bist_clear}]
set_output_delay {*}$core -max 580  [get_ports {bist_fail*}]
set_output_delay {*}$core -min -40  [get_ports {bist_fail*}]

# Reset, synchronized and registered at the top
set_input_delay  {*}$core -max 490  [get_ports {rst_n}]
set_input_delay  {*}$core -min 0    [get_ports {rst_n}]

# Scan, in percent of the period, so that the budgets scale to the 10 ns of shift
set_input_delay  {*}$core -max [expr {0.641 * $clk_period}] [get_ports {scan_en}]
set_input_delay  {*}$core -min 0    [get_ports {scan_en}]
set_input_delay  {*}$core -max [expr {0.641 * $clk_period}] [get_ports {test_mode}]
set_input_delay  {*}$core -min 0    [get_ports {test_mode}]
set_input_delay  {*}$core -max [expr {0.641 * $clk_period}] [get_ports {scan_in*}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in*}]
set_output_delay {*}$core -max [expr {0.452 * $clk_period}] [get_ports {scan_out*}]
set_output_delay {*}$core -min 0    [get_ports {scan_out*}]

# End of the generated budgets

# The next file read in the session chooses its input edges afresh.
unset input_edges
