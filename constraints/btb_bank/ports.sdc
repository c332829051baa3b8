# ============================================================================
# ports.sdc
# Drivers, loads and budgets of the bank ports
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with timing_views set to 1, because the model
# writer would count the driver of the clock port into every arc.
if {![info exists timing_views] || !$timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Every pin lies on the spine-side edge, which faces the spine in R0 and in
# MY alike, so one set of budgets serves both columns. Each budget is the
# share outside the bank for the farthest pair, 230 um from F0.
set core [at_mean_arrival clk]

# Lookup broadcast from F0. The whole path to the bank's input register is
# estimated at 320 ps, so 600 ps outside leaves both sides a margin.
set lookup [get_ports {lookup_valid lookup_va* lookup_offset*}]
set_input_delay  {*}$core -max 600 $lookup
set_input_delay  {*}$core -min 0   $lookup

# Update commands from update_ctrl, broadcast like the lookup
set update_in [get_ports {update_valid update_set* update_l1_tag* update_l2_tag* update_offset* update_kind* update_taken update_region* update_target*}]
set_input_delay  {*}$core -max 600 $update_in
set_input_delay  {*}$core -min 0   $update_in
set_output_delay {*}$core -max 500 [get_ports update_drop]
set_output_delay {*}$core -min 0   [get_ports update_drop]

# L1 result: formed in the bank from the edge-3 registers and captured at the
# top in the same cycle. The spine return (230 um and the OR tree) takes about
# 300 ps of its 450 ps, and the bank keeps 472 ps for its 310 ps estimate.
set result_l1 [get_ports result_l1_*]
set_output_delay {*}$core -max 450 $result_l1
set_output_delay {*}$core -min 0   $result_l1

# L2 result, from the bank's registers
set result_l2 [get_ports result_l2_*]
set_output_delay {*}$core -max 600 $result_l2
set_output_delay {*}$core -min 0   $result_l2

# Memory test commands and the sticky fail flags
set bist_in [get_ports {bist_active bist_write bist_read bist_address* bist_data bist_expect bist_clear}]
set_input_delay  {*}$core -max 600 $bist_in
set_input_delay  {*}$core -min 0   $bist_in
set_output_delay {*}$core -max 600 [get_ports bist_fail*]
set_output_delay {*}$core -min 0   [get_ports bist_fail*]

# Reset: synchronized and registered at the top. The bank keeps more of the
# cycle than elsewhere for the buffer tree to every flop.
set_input_delay  {*}$core -max 500 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]
