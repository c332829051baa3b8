# ============================================================================
# ports.sdc
# Drivers, loads and budgets of the top ports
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
# Core clock
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

# North: fetch-target queue to instruction fetch
set_output_delay {*}$core -max 340 [get_ports {ftq_valid ftq_data*}]
set_output_delay {*}$core -min 0   [get_ports {ftq_valid ftq_data*}]
set_input_delay  {*}$core -max 340 [get_ports ftq_ready]
set_input_delay  {*}$core -min 0   [get_ports ftq_ready]

# South: resolve and redirect from the branch unit
set_input_delay  {*}$core -max 520 [get_ports resolve_*]
set_input_delay  {*}$core -min 0   [get_ports resolve_*]

# East: direction predictor report and override
set_output_delay {*}$core -max 430 [get_ports dp_report*]
set_output_delay {*}$core -min 0   [get_ports dp_report*]
set_input_delay  {*}$core -max 430 [get_ports dp_override*]
set_input_delay  {*}$core -min 0   [get_ports dp_override*]

# South to north: L2 fill bus
set_input_delay  {*}$core -max 480 [get_ports fill_in_*]
set_input_delay  {*}$core -min 0   [get_ports fill_in_*]
set_output_delay {*}$core -max 340 [get_ports fill_out_*]
set_output_delay {*}$core -min 0   [get_ports fill_out_*]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# West: register ring
set_input_delay  {*}$ring -max 1600 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]
