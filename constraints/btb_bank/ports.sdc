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

# Timing views are written with timing_views set to 1, because the model
# writer would count the driver of the clock port into every arc.
# The layout constraints set input_budgets to 1 and time each input group
# with its budgeted edge for setup, because the routed top delivers edges
# up to 175 ps where the driving cell gives about 15 ps. Hold keeps the
# driving cell, as at sign-off, whose checks want one on every input.
if {[info exists timing_views] && $timing_views} {
} elseif {[info exists input_budgets] && $input_budgets} {
  foreach {pattern edge} {
    lookup_va* 200 update_l2_tag* 170 scan_en 170 lookup_offset* 160 update_set* 160
    bist_clear 150 update_target* 150 bist_data 150 bist_address* 150 test_mode 150
    update_l1_tag* 140 lookup_valid 140 scan_in* 140 rst_n 140 update_valid 130
    bist_active 130 bist_write 130 update_taken 130 update_region* 130 update_offset* 130
    update_kind* 120 bist_expect 120 bist_read 100
  } {
    set_input_transition -max $edge [get_ports $pattern]
  }
  set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_driving_cell -max -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# The longest top net on a bank output, with its loads, is 29 fF.
set_load 30 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Each budget is the share outside the bank, in ps from the mean clock
# arrival at the bank's registers. Where one pattern also matches a later
# group's ports (lookup_va and lookup_valid, result_l1_slot and
# result_l1_slots), the later command binds, so the narrower group comes
# last.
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
set_output_delay {*}$core -min 0    [get_ports {update_drop}]

# L1 result: formed in the bank from the edge-3 registers and captured at the
# top in the same cycle, after the OR tree of the spine return.
set_output_delay {*}$core -max 520  [get_ports {result_l1_hit}]
set_output_delay {*}$core -min 0    [get_ports {result_l1_hit}]
set_output_delay {*}$core -max 630  [get_ports {result_l1_way}]
set_output_delay {*}$core -min 0    [get_ports {result_l1_way}]
set_output_delay {*}$core -max 590  [get_ports {result_l1_taken}]
set_output_delay {*}$core -min 0    [get_ports {result_l1_taken}]
set_output_delay {*}$core -max 630  [get_ports {result_l1_slot*}]
set_output_delay {*}$core -min 0    [get_ports {result_l1_slot*}]
set_output_delay {*}$core -max 550  [get_ports {result_l1_slots*}]
set_output_delay {*}$core -min 0    [get_ports {result_l1_slots*}]
set_output_delay {*}$core -max 530  [get_ports {result_l1_target*}]
set_output_delay {*}$core -min 0    [get_ports {result_l1_target*}]

# L2 result, from the bank's registers
set_output_delay {*}$core -max 650  [get_ports {result_l2_hit}]
set_output_delay {*}$core -min 0    [get_ports {result_l2_hit}]
set_output_delay {*}$core -max 600  [get_ports {result_l2_way*}]
set_output_delay {*}$core -min 0    [get_ports {result_l2_way*}]
set_output_delay {*}$core -max 610  [get_ports {result_l2_taken}]
set_output_delay {*}$core -min 0    [get_ports {result_l2_taken}]
set_output_delay {*}$core -max 660  [get_ports {result_l2_slot*}]
set_output_delay {*}$core -min 0    [get_ports {result_l2_slot*}]
set_output_delay {*}$core -max 700  [get_ports {result_l2_slots*}]
set_output_delay {*}$core -min 0    [get_ports {result_l2_slots*}]
set_output_delay {*}$core -max 640  [get_ports {result_l2_target*}]
set_output_delay {*}$core -min 0    [get_ports {result_l2_target*}]

# Memory test commands and the sticky fail flags. bist_active is held in
# func, where the check measures, and keeps the figure it had before.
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
set_output_delay {*}$core -min 0    [get_ports {bist_fail*}]

# Reset: synchronized and registered at the top
set_input_delay  {*}$core -max 490  [get_ports {rst_n}]
set_input_delay  {*}$core -min 0    [get_ports {rst_n}]
