# ============================================================================
# floorplan.tcl
# Floorplan stage: netlist to floorplan with taps, grid and scan flops
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $flow_dir/$level/setup.tcl

read_views
read_verilog $build_dir/synth.v
link_design $level
read_constraints

source $flow_dir/$level/floorplan.tcl
check_pins_placed

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap $scan_exclude

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area > $report_dir/floorplan_area.rpt

save_stage floorplan
