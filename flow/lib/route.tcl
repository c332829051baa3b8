# ============================================================================
# route.tcl
# Routing stage: global route, repair, detailed route
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow_dir/$level/setup.tcl

load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook repair
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin [setup_margin]
repair_hold $hold_margin
detailed_placement
global_route -congestion_report_file $report_dir/route_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0
check_antennas -report_file $report_dir/route_antenna.rpt

# Extraction drops the router's patches, so the stage is saved first.
save_stage route
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route
