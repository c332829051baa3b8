# ============================================================================
# timing.tcl
# Timing of a saved stage in one sign-off mode
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow_dir/$level/setup.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)

# Once the tree is built the port budgets count from the mean arrival at
# the registers, which the constraints find with this flag.
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_timing_views
read_db $build_dir/$stage.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}

if {$stage in {route final}} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

report_stage ${stage}_$mode
