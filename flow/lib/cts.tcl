# ============================================================================
# cts.tcl
# Clock tree stage: tree, port budgets behind it, repair
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/tree.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook repair

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, which the tree uses; the kit's figure
# for clock wire is more than twice its resistance.
set_wire_rc -clock -layer M5

set early_pins [detach_clock_pins $early_sinks]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer \
  -sink_clustering_enable -max_skew $tree_max_skew
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Early clock pins
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set early_report [feed_early_pins $early_pins]

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_early_pins $early_report $report_dir/cts_early_pins.rpt
report_stage cts

save_stage cts
